# ECO rounds on the routed database: repair on extracted parasitics, then detailed route again
source $::env(KIT_DIR)/kit.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
read_db $out_dir/6_2_repaired.odb
source $kit_layers
source [file join [file dirname [info script]] timing_setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# the same routing resources and mode as the global route stage
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.20

# extraction
# extract_parasitics rewrites the wires of every net it extracts: read back by the router, the
# routed block then showed 2.6 million violations in the first pass, against 431 as the route
# stage wrote it. So a separate session extracts each database from disk, and this one only
# reads the result. The placement estimate before that gives the resizer a source for the nets
# it changes and drops the estimates left from the last round. Global-route estimates stop
# repair_design here (RSZ-0074), as the routes loaded from guides miss pins.
proc extract_corners {odb spef} {
  set script "source $::env(KIT_DIR)/kit.tcl
read_db $odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \$kit_rcx_rules
write_spef $spef"
  puts [exec [info nameofexecutable] -no_splash -threads $::env(THREADS) -exit << $script 2>@1]
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc timing_summary {} {
  set summary {}
  foreach corner {slow fast} {
    foreach check {-max -min} {
      lappend summary [sta::worst_slack $check -corner $corner] \
        [sta::total_negative_slack $check -corner $corner]
    }
  }
  return [lappend summary [sta::max_slew_violation_count]]
}

proc report_timing_summary {label summary} {
  foreach corner {slow fast} {setup setup_tns hold hold_tns} [lrange $summary 0 7] {
    puts [format "%s, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
      $label $corner $setup $setup_tns $hold $hold_tns]
  }
  puts "$label: [lindex $summary 8] pins over the slew limit"
}

# Worst setup and hold slack over both corners, each counted only while negative.
proc violation {summary} {
  lassign $summary slow_setup - slow_hold - fast_setup - fast_hold -
  return [list [expr {min(0.0, $slow_setup, $fast_setup)}] [expr {min(0.0, $slow_hold, $fast_hold)}]]
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set net_pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend net_pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]\
        [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $net_pins]
  }
  return $pins
}

proc set_clock_dont_touch {value} {
  dict for {name net} $::clock_nets {
    $net setDoNotTouch $value
  }
  foreach inst $::clock_buffers {
    $inst setDoNotTouch $value
  }
}

# Guides are kept only on the nets to be routed.
proc keep_guides {nets guide_file} {
  read_guides $guide_file
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $nets [$net getName]]} {
      $net clearGuides
    }
  }
}

# pins that a routed wire meets away from their access points
# In its first pass over a routed block the router takes, in each worker's box, every pin that a
# wire ends or has a via on inside the box, and stops on DRT-1231 when none of that pin's access
# points lies in the box. SDFHx1 has its D, SI and SE pins on M2, and the route stage ended many
# wires on the 1 um SE bar, often at a gcell line where it had split them (net13540 at
# former_matrix_write_data[50]_reg/SE, 1 um from its access point). Worker edges lie on gcell
# lines, so a net is routed again when a gcell line separates such a contact from every known
# access point of its pin.
proc gcell_between {from to origin step} {
  if {$from < $to} {
    return [expr {$origin - (($origin - $from) / $step) * $step < $to}]
  }
  if {$from > $to} {
    return [expr {$origin + (($from - $origin) / $step) * $step > $to}]
  }
  return 0
}

proc pin_boxes {inst mterm} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  set routed 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      switch [$inst getOrient] {
        R0 {}
        MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
        MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
        R180 {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default {error "pin_boxes: orientation [$inst getOrient] of [$inst getName]"}
      }
      lappend boxes [list [$layer getName] $x0 $y0 $x1 $y1]
      if {[$layer getRoutingLevel] > 1} {
        set routed 1
      }
    }
  }
  # A pin on M1 alone is met only by vias, which sit on its access points.
  if {!$routed} {
    return {}
  }
  return $boxes
}

# A cell pin's preferred access point is stored relative to the placed origin of the cell. Only
# that one is checked, so a wire on another of its access points can be routed again for nothing.
proc access_points {iterm} {
  set points {}
  foreach ap [$iterm getPrefAccessPoints] {
    lappend points [$ap getPoint]
  }
  return $points
}

proc wire_contacts {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set contacts {}
  set x 0
  set y 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend contacts [list $layer $x $y 0]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend contacts [list $bottom $x $y 1] [list $top $x $y 1]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  return $contacts
}

proc access_hazards {skip} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  lassign [$grid getGridX] origin_x next_x
  lassign [$grid getGridY] origin_y next_y
  set step_x [expr {$next_x - $origin_x}]
  set step_y [expr {$next_y - $origin_y}]
  set hazards {}
  set contacts_on_pins 0
  set contacts_at_points 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set boxes [pin_boxes [$iterm getInst] [$iterm getMTerm]]
      if {[llength $boxes]} {
        lappend pins $iterm $boxes
      }
    }
    if {![llength $pins]} {
      continue
    }
    set contacts [wire_contacts $wire]
    foreach {iterm boxes} $pins {
      set inst [$iterm getInst]
      lassign [$inst getLocation] inst_x inst_y
      set points {}
      foreach point [access_points $iterm] {
        lassign $point x y
        lappend points [list [expr {$x + $inst_x}] [expr {$y + $inst_y}]]
      }
      # Macro pins have no preferred access point, so every corner of the pin must be in reach.
      set corners {}
      if {[llength $points] == 0} {
        foreach box $boxes {
          lassign $box - x0 y0 x1 y1
          lappend corners [list [expr {$x0 + $inst_x}] [expr {$y0 + $inst_y}]] \
            [list [expr {$x1 + $inst_x}] [expr {$y1 + $inst_y}]]
        }
      }
      # The router puts a via on an M1 pin only at an access point.
      set on_pin {}
      foreach contact $contacts {
        lassign $contact layer x y via
        set hit 0
        foreach box $boxes {
          lassign $box box_layer x0 y0 x1 y1
          if {$box_layer eq $layer && $x >= $x0 + $inst_x && $x <= $x1 + $inst_x
              && $y >= $y0 + $inst_y && $y <= $y1 + $inst_y} {
            set hit 1
            break
          }
        }
        if {$hit} {
          lappend on_pin $contact
          if {$via && $layer eq "M1"} {
            lappend points [list $x $y]
          }
        }
      }
      foreach contact $on_pin {
        lassign $contact layer x y
        incr contacts_on_pins
        set reachable 0
        foreach point $points {
          lassign $point ap_x ap_y
          if {$ap_x == $x && $ap_y == $y} {
            incr contacts_at_points
          }
          if {![gcell_between $x $ap_x $origin_x $step_x]
              && ![gcell_between $y $ap_y $origin_y $step_y]} {
            set reachable 1
            break
          }
        }
        foreach corner $corners {
          lassign $corner corner_x corner_y
          set reachable [expr {![gcell_between $x $corner_x $origin_x $step_x]
            && ![gcell_between $y $corner_y $origin_y $step_y]}]
          if {!$reachable} {
            break
          }
        }
        if {!$reachable} {
          dict set hazards [$net getName] "[$iterm getName] ($layer $x $y)"
          break
        }
      }
    }
  }
  puts "access check: $contacts_on_pins wire contacts on pins, $contacts_at_points on an access\
    point, [dict size $hazards] nets with a pin out of reach"
  return $hazards
}

# clock network
# Traced from the clock port through tree buffers and clock gates. Its nets and buffers stay as
# they are, and registers keep their cells so that no clock pin moves. Clock gates and SRAMs
# have no other cell to take. Marking those dont_touch instead would stop the resizer on their
# enable and data pins (RSZ-3006).
set clock_nets {}
set clock_buffers {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|ICG)} $master]
          || ([string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK")} {
        continue
      }
      if {![string match ICG* $master]} {
        lappend clock_buffers $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
set_dont_use [get_lib_cells */DFF*]
puts "clock network: [dict size $clock_nets] nets, [llength $clock_buffers] buffers"

extract_corners $out_dir/6_2_repaired.odb $out_dir/6_2_route.spef
set start_summary [timing_summary]
report_timing_summary "before the ECO" $start_summary
set summary $start_summary
set best_summary $start_summary
set best_round 0

# ECO_MODE vt (the default) swaps cells between LVT and SLVT on the routed wires; reroute repairs
# with sizing and buffers and routes again (ECO_REROUTE below).
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "vt"}]
if {$eco_mode eq "vt"} {
  source [file join [file dirname [info script]] eco_vt.tcl]
  exit
}
if {$eco_mode ne "reroute"} {
  error "ECO_MODE must be vt or reroute, not $eco_mode"
}

# ECO_REROUTE is all (every net routed again) or changed (changed nets and those the access
# check flags; with ECO_ACCESS_CHECK=0 the changed nets alone, and the net of each DRT-1231 after
# it, up to three attempts). ECO_ROUNDS caps the rounds: one full reroute of this block takes
# about an hour.
set reroute_scope [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "all"}]
if {$reroute_scope ni {all changed}} {
  error "ECO_REROUTE must be all or changed, not $reroute_scope"
}
set default_rounds [expr {$reroute_scope eq "all" ? 1 : 3}]
set max_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : $default_rounds}]
puts "ECO: reroute scope $reroute_scope, round limit $max_rounds"
for {set round 1} {$round <= $max_rounds} {incr round} {
  set round_start [clock seconds]
  report_timing_summary "before ECO round $round" $summary
  set pins_before [net_pins]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # repair: slew, then setup by sizing, setup with buffers, and hold under a setup guard
  set_clock_dont_touch 1
  global_route -resistance_aware -start_incremental
  repair_design
  repair_timing -setup -setup_margin 2 -repair_tns 100 -max_passes 4 -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning
  repair_timing -setup -setup_margin 2 -repair_tns 100 -max_passes 4 -skip_buffer_removal \
    -skip_gate_cloning
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin 3 -setup_margin 0 -max_buffer_percent 2
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  set_clock_dont_touch 0

  # legalize new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  global_route -resistance_aware -end_incremental -congestion_report_file $report_dir/congestion_eco$round.rpt
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  # nets whose pins changed or moved
  # The incremental global route removes the wires of every net it routes again, pins changed or
  # not, so those nets are routed again too.
  set reroute {}
  dict for {name pins} [net_pins] {
    set net [$block findNet $name]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins
        || ([$net getWire] eq "NULL" && [llength $pins] + [llength [$net getBTerms]] > 1)} {
      if {[dict exists $clock_nets $name]} {
        error "ECO round $round changed clock net $name"
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1
          && [llength [$net getGuides]] == 0} {
        error "ECO round $round: net $name has no route guide"
      }
      dict set reroute $name $net
    }
  }
  if {[dict size $reroute] == 0} {
    puts "ECO round $round: no net changed"
    break
  }

  set changed_nets [dict size $reroute]
  puts "ECO round $round: $changed_nets nets changed by the repair"
  set route_args [list -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -or_seed 1 \
    -verbose 1]

  if {$reroute_scope eq "all"} {
    # every net routed again
    # Wires kept on untouched nets stop the router on DRT-1231: the route stage split wires at
    # gcell lines, some of them on the M2 bars of SDFHx1 scan-enable pins, and a worker box then
    # holds such a wire but none of the pin's access points. So every wire goes, clock nets
    # included, and the guides stay. The sign-off tool's notes give 20 minutes and slack within
    # 7 ps for this on an asap7 block. The router reads the guides from the database: those of
    # the route stage, and those of the incremental global route on the changed nets.
    set unguided 0
    set removed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      if {[llength [$net getGuides]] == 0} {
        puts "ECO round $round: net [$net getName] has no route guide"
        incr unguided
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
      dict set reroute [$net getName] $net
    }
    if {$unguided > 0} {
      error "ECO round $round: $unguided nets have no route guide"
    }
    puts "ECO round $round: wires of $removed nets removed, [dict size $reroute] nets to route"
    detailed_route {*}$route_args
  } else {
    # routing the changed nets
    # The routed database holds the route stage's guides for every net. Given those, the router
    # assigns tracks to every net again and lays them over the existing wires (2.6 million
    # violations in the first pass of one trial), so only the nets to be routed keep theirs.
    set guide_file $report_dir/eco_guides$round.txt
    write_guides $guide_file
    dict for {name net} $reroute {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lappend route_args -no_pin_access

    # Each attempt starts from pin_access, which rebuilds the router's view of the database. A second
    # detailed_route in one session counts the markers of the one before again (6 became 12 on a
    # test block), and those of an attempt cut short never clear (3,200 violations stood through
    # iterations 3 to 5 of one trial).
    for {set attempt 1} {1} {incr attempt} {
      pin_access
      if {$attempt == 1 && [info exists ::env(ECO_ACCESS_CHECK)] && !$::env(ECO_ACCESS_CHECK)} {
        # only the changed nets; a DRT-1231 below still adds its net
        keep_guides $reroute $guide_file
        puts "ECO round $round: $changed_nets changed nets to route, no access check"
      } elseif {$attempt == 1} {
        set hazards [access_hazards $reroute]
        set clock_hazards 0
        set stream [open $report_dir/eco_access$round.txt w]
        dict for {name pin} $hazards {
          puts $stream "$name $pin"
        }
        close $stream
        dict for {name pin} $hazards {
          if {[dict exists $clock_nets $name]} {
            puts "ECO round $round: clock net $name keeps its wire at $pin"
            incr clock_hazards
            continue
          }
          set net [$block findNet $name]
          if {[llength [$net getGuides]] == 0} {
            error "ECO round $round: net $name has no route guide"
          }
          odb::dbWire_destroy [$net getWire]
          dict set reroute $name $net
        }
        keep_guides $reroute $guide_file
        puts "ECO round $round: $changed_nets changed nets and\
          [expr {[dict size $hazards] - $clock_hazards}] nets with a pin off its access points to route"
      }
      if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
        break
      }
      # Any DRT-1231 left means the check above missed a case: that net is routed again too.
      if {$message ne "DRT-1231" || $attempt == 3
          || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log - pin]} {
        error $message
      }
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        error "ECO round $round: no pin $pin"
      }
      set net [$iterm getNet]
      if {[dict exists $clock_nets [$net getName]]} {
        error "ECO round $round: DRT-1231 at $pin on clock net [$net getName]"
      }
      puts "ECO round $round: DRT-1231 at $pin, net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set reroute [$net getName] $net
      keep_guides $reroute $guide_file
    }
  }
  set violations [detailed_route_num_drvs]
  puts "ECO round $round: [dict size $reroute] nets rerouted, $violations routing violations"
  if {$violations > 0} {
    error "ECO round $round: $violations routing violations left, see $report_dir/eco_drc.rpt"
  }
  if {![design_is_routed]} {
    error "ECO round $round: nets left unrouted"
  }
  write_db $out_dir/eco_round.odb

  extract_corners $out_dir/eco_round.odb $out_dir/eco_round.spef
  set summary [timing_summary]
  report_timing_summary "after ECO round $round" $summary
  puts [format "ECO round %d: %d nets rerouted in %.1f min" $round [dict size $reroute] \
    [expr {([clock seconds] - $round_start) / 60.0}]]

  # A round counts when it shrinks the worst setup or hold violation and worsens neither.
  lassign [violation $best_summary] best_setup best_hold
  lassign [violation $summary] setup hold
  if {$setup < $best_setup - 0.5 || $hold < $best_hold - 0.5
      || $setup + $hold < $best_setup + $best_hold + 1.0} {
    puts "ECO round $round: no gain, the database of round $best_round stands"
    break
  }
  file rename -force $out_dir/eco_round.odb $out_dir/eco_best.odb
  file rename -force $out_dir/eco_round.spef $out_dir/eco_best.spef
  set best_summary $summary
  set best_round $round
}

if {$best_round == 0} {
  file copy -force $out_dir/6_2_repaired.odb $out_dir/6_3_eco.odb
  file copy -force $out_dir/6_2_route.spef $out_dir/6_3_eco.spef
  # file copy keeps the routed database's date, older than this stage's stamp, so make would run
  # the stage again on its next call
  file mtime $out_dir/6_3_eco.odb [clock seconds]
  file mtime $out_dir/6_3_eco.spef [clock seconds]
} else {
  file rename -force $out_dir/eco_best.odb $out_dir/6_3_eco.odb
  file rename -force $out_dir/eco_best.spef $out_dir/6_3_eco.spef
}
# A round without gain stays on disk for reading its paths.
foreach suffix {odb spef} {
  if {[file exists $out_dir/eco_round.$suffix]} {
    file rename -force $out_dir/eco_round.$suffix $out_dir/eco_rejected.$suffix
  }
}
report_timing_summary "before the ECO" $start_summary
report_timing_summary "ECO result (round $best_round)" $best_summary
