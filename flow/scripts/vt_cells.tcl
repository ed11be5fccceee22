# Threshold-voltage swaps that keep the routed wires, for the ECO stage

proc vt_flavour {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name - flavour]} {
    return $flavour
  }
  return ""
}

# Cells that must keep their master: the clock network (buffers and gates), the macros and the
# physical-only cells, and anything without the other flavours. Hold cells may only get slower.
proc vt_swappable {inst {hold_cells 0}} {
  if {[dict exists $::vt_fixed [$inst getName]]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set fixed [expr {$hold_cells ? {^(ICG|TAPCELL|FILLER|DECAP)} : {^(ICG|HB|TAPCELL|FILLER|DECAP)}}]
  return [expr {![regexp $fixed [$master getName]] && [vt_flavour [$master getName]] ne ""}]
}

proc vt_swap {inst flavour} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$flavour" target
  set master [[ord::get_db] findMaster $target]
  if {$master eq "NULL"} {
    return 0
  }
  if {![$inst swapMaster $master]} {
    error "VT ECO: swap of [$inst getName] to $target failed"
  }
  return 1
}

# the instances of the output pins on the data part of a path (launch register included)
proc vt_path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && $inst ne ""} {
      lappend insts $inst
    }
  }
  return $insts
}

# the instances of several paths, each once, in path order; read before any swap
proc vt_paths_insts {path_ends} {
  set insts {}
  foreach path_end $path_ends {
    foreach inst [vt_path_insts $path_end] {
      dict set insts $inst 1
    }
  }
  return [dict keys $insts]
}

# hold slack of one endpoint, a pin or an output port
proc endpoint_hold {name corner} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay min -corner $corner -to $name \
      -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}

# The data cells of a failing hold path from its end back, then the capturing register: an
# RVT register asks for less hold time on a falling input at low slew (3 ps at FF).
proc vt_hold_candidates {path_end} {
  set insts [lreverse [vt_path_insts $path_end]]
  set pin [[$path_end path] pin]
  if {![sta::Pin_is_top_level_port $pin]} {
    set capture [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$capture ne "NULL" && $capture ne ""} {
      lappend insts $capture
    }
  }
  return $insts
}

# LVT to RVT on one cell, kept where the endpoint's hold gains and setup stays at the floor
proc vt_hold_swap {inst endpoint corner setup_floor} {
  if {![vt_swappable $inst 1] || [vt_flavour [[$inst getMaster] getName]] ne "L"} {
    return 0
  }
  set before [endpoint_hold $endpoint $corner]
  vt_swap $inst R
  if {[endpoint_hold $endpoint $corner] <= $before
      || [sta::worst_slack -max -corner slow] < $setup_floor} {
    vt_swap $inst L
    return 0
  }
  return 1
}

