# Threshold-voltage ECO on the routed database, sourced by eco.tcl after the extraction
#
# The RVT, LVT and SLVT views of every ASAP7 cell have the same size and the same pin shapes;
# their abstracts differ only in the name of the implant layer. A swap between flavours
# therefore leaves every wire valid, and the extracted parasitics of the routed database stay
# those of the swapped one. The resizer's own swap (repair_timing) removed the detailed wires of
# about 300 nets round the swapped cells in a trial on route-2, so the swaps here are made by
# dbInst swapMaster, which keeps them, and timed on the extracted parasitics read before.
#
# Setup: every LVT cell on the data part of a path that misses the setup margin goes to SLVT,
# pass after pass. Hold: on a path that misses the hold margin, SLVT cells go back to LVT and
# then LVT cells (hold buffers included) go to RVT, while the worst setup slack stays at the
# margin. Shift-mode hold is timed in a session of its own (eco_shift_hold.tcl), since this
# OpenSTA crashes when a second mode is read; its RVT candidates come back here and are kept
# only where the functional setup stays at the margin. Slew: the driver of a pin over its slew
# limit goes to SLVT while hold stays met.
#
# A path found by find_timing_paths points into the timer's arrival tables, which a swap and the
# next timing update rebuild. So each list of paths is read into instances and pin names before
# the first swap that it leads to; reading a path after a swap stopped this stage on an OpenSTA
# assertion in the third setup pass of one run.

# Our extraction read hold 3.8 ps more optimistic than the sign-off's on the one endpoint that
# both saw failing (eco-4 against slack-2), so hold is fixed to 5 ps.
set vt_setup_margin 2.0
set vt_hold_margin 5.0
set vt_max_passes 40
set vt_shift_rounds 3

# RVT views, for hold only
source $::env(KIT_DIR)/kit_rvt.tcl
read_lef $kit_rvt_cell_lef
foreach corner {slow fast} {
  foreach lib [set kit_rvt_libs_$corner] {
    read_liberty -corner $corner $lib
  }
}

source [file join [file dirname [info script]] vt_cells.tcl]

proc nets_without_wire {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

set vt_fixed {}
foreach inst $clock_buffers {
  dict set vt_fixed [$inst getName] 1
}
set vt_unwired_before [nets_without_wire]
set vt_swaps {}

# setup
for {set pass 1} {$pass <= $vt_max_passes} {incr pass} {
  set worst [sta::worst_slack -max -corner slow]
  if {$worst >= $vt_setup_margin} {
    break
  }
  set count 0
  foreach inst [vt_paths_insts [find_timing_paths -path_delay max -corner slow \
      -group_path_count 200 -endpoint_path_count 1 -slack_max $vt_setup_margin]] {
    if {[vt_swappable $inst] && [vt_flavour [[$inst getMaster] getName]] eq "L"
        && [vt_swap $inst SL]} {
      dict set vt_swaps [$inst getName] SL
      incr count
    }
  }
  puts [format "VT ECO setup pass %d: worst %.2f ps, %d cells to SLVT" $pass $worst $count]
  if {$count == 0} {
    break
  }
}

# hold
set setup_floor [expr {min($vt_setup_margin, [sta::worst_slack -max -corner slow])}]
set hold_reverted 0
set failing {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $vt_hold_margin] {
  lappend failing [lreverse [vt_path_insts $path_end]]
}
foreach insts $failing {
  foreach inst $insts {
    if {[sta::worst_slack -min -corner fast] >= $vt_hold_margin} {
      break
    }
    if {![vt_swappable $inst] || [vt_flavour [[$inst getMaster] getName]] ne "SL"} {
      continue
    }
    vt_swap $inst L
    if {[sta::worst_slack -max -corner slow] < $setup_floor} {
      vt_swap $inst SL
    } else {
      dict set vt_swaps [$inst getName] L
      incr hold_reverted
    }
  }
}
puts [format "VT ECO hold: %d cells to LVT, worst hold %.2f ps" $hold_reverted \
  [sta::worst_slack -min -corner fast]]

# hold, LVT to RVT
set hold_to_rvt 0
set failing {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $vt_hold_margin] {
  lappend failing [get_full_name [[$path_end path] pin]] [vt_hold_candidates $path_end]
}
foreach {endpoint insts} $failing {
  foreach inst $insts {
    if {[endpoint_hold $endpoint fast] >= $vt_hold_margin} {
      break
    }
    if {[vt_hold_swap $inst $endpoint fast $setup_floor]} {
      dict set vt_swaps [$inst getName] R
      incr hold_to_rvt
    }
  }
}
puts [format "VT ECO hold: %d cells to RVT, worst hold %.2f ps" $hold_to_rvt \
  [sta::worst_slack -min -corner fast]]

# shift-mode hold, in rounds of a separate session on the database as it stands; a listed
# cell goes to RVT where the functional setup and hold stay at their floors
proc vt_to_rvt {inst hold_floor} {
  if {![vt_swappable $inst 1] || [vt_flavour [[$inst getMaster] getName]] ne "L"} {
    return 0
  }
  vt_swap $inst R
  if {[sta::worst_slack -max -corner slow] < $::setup_floor
      || [sta::worst_slack -min -corner fast] < $hold_floor} {
    vt_swap $inst L
    return 0
  }
  dict set ::vt_swaps [$inst getName] R
  return 1
}

set shift_list $out_dir/eco_shift_rvt.txt
for {set round 1} {$round <= $vt_shift_rounds} {incr round} {
  write_db $out_dir/eco_shift.odb
  file delete $shift_list
  puts [exec env ECO_SHIFT_ODB=$out_dir/eco_shift.odb ECO_SHIFT_SPEF=$out_dir/6_2_route.spef \
    ECO_SHIFT_LIST=$shift_list ECO_SHIFT_MARGIN=$vt_hold_margin ECO_SHIFT_WORK=$out_dir/eco_shift \
    [info nameofexecutable] -no_splash -threads 1 -exit \
    [file join [file dirname [info script]] eco_shift_hold.tcl] 2>@1]
  set stream [open $shift_list]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  set kept 0
  set hold_floor [expr {min($vt_hold_margin, [sta::worst_slack -min -corner fast])}]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      incr kept [vt_to_rvt $inst $hold_floor]
    }
  }
  puts "VT ECO shift hold round $round: [llength $names] cells listed, $kept to RVT"
  if {$kept == 0} {
    break
  }
}
file delete -force $out_dir/eco_shift.odb $out_dir/eco_shift

# slew
set report $report_dir/eco_slew.txt
report_check_types -max_slew -violators > $report
set slew_swaps 0
set hold_floor [expr {min($vt_hold_margin, [sta::worst_slack -min -corner fast])}]
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line - pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {$inst eq "NULL" || $inst eq "" || ![vt_swappable $inst] || [vt_flavour [[$inst getMaster] getName]] ne "L"} {
    continue
  }
  vt_swap $inst SL
  if {[sta::worst_slack -min -corner fast] < $hold_floor} {
    vt_swap $inst L
  } else {
    dict set vt_swaps [$inst getName] SL
    incr slew_swaps
  }
}
close $stream
puts "VT ECO slew: $slew_swaps drivers to SLVT"

# the swaps against the routed database, as a list for the record
set stream [open $report_dir/eco_vt_swaps.txt w]
set to_slvt 0
set to_lvt 0
set to_rvt 0
dict for {name flavour} $vt_swaps {
  set master [[[$block findInst $name] getMaster] getName]
  if {[vt_flavour $master] ne $flavour} {
    continue
  }
  puts $stream "$name $master"
  switch $flavour {
    SL {incr to_slvt}
    L {incr to_lvt}
    R {incr to_rvt}
  }
}
close $stream
puts "VT ECO: $to_slvt cells to SLVT, $to_lvt SLVT to LVT, $to_rvt LVT to RVT (net of reverted swaps)"

if {[nets_without_wire] != $vt_unwired_before} {
  error "VT ECO: nets without a wire went from $vt_unwired_before to [nets_without_wire]"
}
report_timing_summary "after the VT swaps, on the extraction of the routed database" [timing_summary]
write_db $out_dir/6_3_eco.odb

# The extraction of the written database confirms that the wires are those of the routed one.
extract_corners $out_dir/6_3_eco.odb $out_dir/6_3_eco.spef
set summary [timing_summary]
report_timing_summary "before the ECO" $start_summary
report_timing_summary "ECO result (VT swaps)" $summary
