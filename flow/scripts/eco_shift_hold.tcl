# Shift-mode hold of a routed database: the LVT cells that go to RVT, for the VT ECO
source $::env(KIT_DIR)/kit.tcl
source $::env(KIT_DIR)/kit_rvt.tcl
set scripts [file dirname [file normalize [info script]]]
read_db $::env(ECO_SHIFT_ODB)

# Once scan_en is a constant, OpenSTA drops the gated-clock arc of the ICG cells, whose
# condition is (ENA) + (!ENA * SE), although the test enable holds every gate open in shift.
# The sequential views are read here without that condition, so that the shift clock reaches
# the gated registers, as it does in the sign-off's shift mode.
proc open_gate_copy {lib} {
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set stream [open $lib]
  set text [read $stream]
  close $stream
  if {[regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text] == 0} {
    error "no gated-clock condition in $lib"
  }
  set copy [file join $::env(ECO_SHIFT_WORK) [file tail $lib]]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

file mkdir $::env(ECO_SHIFT_WORK)
foreach corner {slow fast} {
  set kit_libs_$corner [lmap lib [set kit_libs_$corner] {open_gate_copy $lib}]
  set kit_rvt_libs_$corner [lmap lib [set kit_rvt_libs_$corner] {open_gate_copy $lib}]
}
source [file join $scripts timing_setup.tcl]
foreach corner {slow fast} {
  foreach lib [set kit_rvt_libs_$corner] {
    read_liberty -corner $corner $lib
  }
}
source [file join $scripts vt_cells.tcl]

# The port budgets of the shift constraints hang on the register nearest the mean clock
# arrival, which the SDC picks when it is read, so the parasitics come first.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SHIFT_SPEF)
}
set ::clock_tree_built 1
read_sdc [file join $scripts .. sdc arjuno_spe_shift.sdc]
set_propagated_clock [all_clocks]
puts "shift mode, port reference: [array names ::clock_arrival::chosen]"
set margin $::env(ECO_SHIFT_MARGIN)
set vt_fixed {}

proc shift_summary {label} {
  puts [format "shift mode, %s: setup %.1f ps, hold %.1f ps slow, %.1f ps fast" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
    [sta::worst_slack -min -corner fast]]
}

shift_summary "before"
set setup_floor [expr {min(0.0, [sta::worst_slack -max -corner slow])}]
# The paths are read before any swap, since a new path search frees the ones found before.
set listed {}
foreach corner {fast slow} {
  set failing {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $margin] {
    lappend failing [get_full_name [[$path_end path] pin]] [vt_hold_candidates $path_end]
  }
  foreach {endpoint insts} $failing {
    foreach inst $insts {
      if {[endpoint_hold $endpoint $corner] >= $margin} {
        break
      }
      if {[vt_hold_swap $inst $endpoint $corner $setup_floor]} {
        lappend listed [$inst getName]
      }
    }
  }
}
shift_summary "with [llength $listed] cells to RVT"

set stream [open $::env(ECO_SHIFT_LIST) w]
foreach name $listed {
  puts $stream $name
}
close $stream
