# Clock tree: root at the clk pin, trunk, gated branches, SRAM and divider taps
source $::env(KIT_DIR)/kit.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
read_db $out_dir/4_place.odb
source [file join [file dirname [info script]] timing_setup.tcl]
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {test_mode scan_en}]
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# clock wire estimate
# Clock nets route on M4 to M7 (the kit's clock layers), mostly M4 and M5. On the global route
# of cts-1 the leaf nets had 1.7 to 2.4 times the wire capacitance of their placement estimate
# and the trunk nets 1.35 times, and the latest register arrived 130 ps later, as it did after
# detailed routing. The estimate therefore takes M4 and M5 with a routing factor of 1.6 on
# length, and the tree builder sizes its leaves on the same figures.
set clock_factor 1.6
set clock_r [expr {$clock_factor * (2.03083E-02 + 1.93005E-02) / 2}]
set clock_c [expr {$clock_factor * (1.89434E-01 + 1.71593E-01) / 2}]
set_wire_rc -clock -resistance $clock_r -capacitance $clock_c

# SRAM clock gates
# Each SRAM wrapper gates its macro's clock with an ICG. Those gates come off the tree, so that
# the builder doesn't balance them with the flops, are sized for the macro's 25 fF clock pin,
# placed next to it, and tapped onto the ungated tree once it is built.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_clk [$inst findITerm clk]
  foreach driver [[$macro_clk getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set gate [$driver getInst]
      lappend sram_gates $gate
      set pin_box [$macro_clk getBBox]
      $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
      $gate setLocation [expr {[$pin_box xMin] - 6 * $dbu}] [$pin_box yMin]
      $gate setPlacementStatus PLACED
    }
  }
}
foreach gate $sram_gates {
  [$gate findITerm CLK] disconnect
}
puts "SRAM clock gates: [llength $sram_gates]"

# divider gate
# Left on the tree, the divider's gate got twelve delay buffers from the builder's latency
# balancing. It is tapped back after the tree is built, where the clk_axi registers land on the
# mean clk arrival.
set divider_gate [$block findInst u_clock_div/u_gate]
[$divider_gate findITerm CLK] disconnect
detailed_placement

# tree
# Register leaves are kept small because their routed length, not the buffer, set the latest
# arrivals and the slew on cts-1. The upper half of the levels, the trunk, takes the
# double-spacing rule. A macro clustering of one, meant to give each clock gate a leaf of its
# own, crashed the builder while it wrote its nets.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 \
  -apply_ndr half \
  -delay_buffer_derate 0 \
  -repair_clock_nets \
  -dont_use_dummy_load

# delay chains
# Even with a derate of 0 the builder balances ungated registers against gated branches with
# chains of delay buffers, about 90 ps of the insertion on cts-1. Each one's loads move to its
# input net.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers $inst
  }
}
foreach inst $delay_buffers {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
puts "delay buffers removed: [llength $delay_buffers]"

# gated branches
# Every RTL clock gate is sized to ICGx5 in SLVT and drives its branch directly, in place of
# the single buffer that the builder puts below it.
set merged_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $sram_gates $inst] >= 0 \
      || $inst eq $divider_gate} {
    continue
  }
  $inst swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
  set gate_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match clkbuf* [$buffer getName]]} continue
  set buffer_net [[$buffer findITerm Y] getNet]
  foreach iterm [$buffer_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $gate_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
  incr merged_buffers
}
$divider_gate swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
puts "clock gates driving their branch directly: $merged_buffers"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The first non-buffer driver above a tree buffer, or "" when only buffers lie between it and
# the clk port (the ungated tree).
proc clock_source {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
}

# distant registers
# A register placed far from its leaf ends a long wire with a slow edge. It moves to the
# nearest leaf below the same clock gate, or to a buffer of its own fed ahead of its leaf.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks]} {
    lappend leaf_buffers [list $inst [clock_source $inst] $sinks]
  }
}
set far_limit [expr {30 * $dbu}]
set moved_sinks 0
set stranded {}
foreach leaf $leaf_buffers {
  lassign $leaf inst source sinks
  lassign [$inst getLocation] leaf_x leaf_y
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance <= $far_limit} continue
    set best ""
    set best_distance [expr {$distance / 2}]
    foreach other $leaf_buffers {
      lassign $other other_inst other_source
      if {$other_source ne $source || $other_inst eq $inst} continue
      lassign [$other_inst getLocation] other_x other_y
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_distance < $best_distance} {
        set best $other_inst
        set best_distance $other_distance
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr moved_sinks
    } else {
      dict lappend stranded $inst $iterm
    }
  }
}
# Stranded registers of one leaf are grouped by place, and each group gets a buffer of its own
# at its centre. One buffer at the centre of all of them ended the long wires it was meant to
# cut: on route-2, clkbuf_far_5 stood between a register at x = 71 um and two at x = 179 um, and
# pixel_sof_reg saw 61.2 ps of clock slew at TT in signoff-5 (limit 60).
set group_radius [expr {15 * $dbu}]
set stranded_buffers 0
dict for {leaf iterms} $stranded {
  set groups {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] sum_x sum_y members
      set count [llength $members]
      if {abs($x - $sum_x / $count) + abs($y - $sum_y / $count) <= $group_radius} {
        lset groups $i [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [concat $members [list $iterm]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group sum_x sum_y members
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_SL] clkbuf_far_$stranded_buffers]
    set net [odb::dbNet_create $block clknet_far_$stranded_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr stranded_buffers
  }
}
puts "registers moved to a nearer leaf: $moved_sinks, buffers added for distant registers: $stranded_buffers"

# root at the pin
# The builder roots the tree at the centre of its sinks, about 190 um from the north-centre
# clk pin, and the port's driver would carry that wire. A buffer at the pin takes it, and its
# net takes the root's rule.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_rule NULL
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    set root_rule [$net getNonDefaultRule]
    break
  }
}
if {$root_rule eq "NULL"} {
  error "the tree has no net with a non-default rule"
}
set root_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clkbuf_pin_clk]
set root_net [odb::dbNet_create $block clk_pin_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$root_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMax] - 2 * $row_height}]
$root_buffer setPlacementStatus PLACED
$root_net setNonDefaultRule $root_rule
puts "clk_pin_root takes rule [$root_rule getName]"

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock-network slew
# Before the branches are balanced, the drivers of the clock nets over 60 ps on these estimates
# are upsized (clock_slew.tcl, first step only). The estimate takes 1.6 times the wire and reads
# high: at sign-off of a build of commit 5e5840a, clkbuf_leaf_38_clk_regs/A read 118.1 ps at SS
# where this estimate reads 154.0 ps, and clkbuf_leaf_35_u_interp/lower_clock/A 113.5 ps at TT
# where it reads 204.8. Copies and repeaters made on it (first trial of this stage) went on
# up the tree, since each copy's input wire lands on the net above: after four passes 43 pins
# were still over 60 ps, clknet_0_clk at 272 ps, and the register mean had moved from 363.6 to
# 416.5 ps. The global route repairs the rest on routed parasitics.
source [file join [file dirname [info script]] clock_slew.tcl]
repair_clock_slew_pass 60.0 "tree" upsize
estimate_parasitics -placement
lassign [clock_slew_summary 60.0] over worst
puts [format "clock slew (tree): %d clock-network pins over 60 ps, worst %.1f ps" $over $worst]

proc clock_arrivals {clock_name} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock_name -edge_triggered] -filter "is_clock == 1"] {
    dict set arrivals [[sta::sta_to_db_pin $pin] getId] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Ungated tree buffers, as tap candidates: output net, output pin and location.
proc tap_candidates {} {
  global block
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf* $name] && ![string match clkbuf_tap_* $name] && [clock_source $inst] eq ""} {
      lappend candidates [list [[$inst findITerm Y] getNet] [get_pins $name/Y] [$inst getLocation]]
    }
  }
  return $candidates
}

# Candidates ranked by how close their arrival lies to a target, with 0.15 ps for each um of
# tap wire.
proc ranked_taps {candidates location target max_distance} {
  global dbu
  lassign $location gate_x gate_y
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net pin candidate_location
    lassign $candidate_location x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    if {$distance > $max_distance} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend ranked [list [expr {abs($arrival - $target) + 0.15 * $distance}] $net $candidate_location]
  }
  return [lsort -real -index 0 $ranked]
}

proc branch_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found {*}[branch_registers [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend found [$iterm getId]
    }
  }
  return $found
}

proc gate_driver_pin {gate} {
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match clkbuf* [$driver getName]] || [clock_source $driver] ne ""} {
        return ""
      }
      return [get_pins [$driver getName]/Y]
    }
  }
  return ""
}

# A tapped gate gets a buffer of its own at the tap point when the tap wire is longer than
# 25 um, so that the long wire has a strong driver and the tree net keeps its slew.
# A gate leaves its tap, and a tap buffer of its own goes with it.
proc release_tap {gate} {
  set clock_input [$gate findITerm CLK]
  if {[$clock_input getNet] ne "NULL"} {
    set old_net [$clock_input getNet]
    $clock_input disconnect
    set old_driver [net_driver $old_net]
    if {$old_driver ne "NULL" && [string match clkbuf_tap_* [$old_driver getName]]} {
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $old_net
    }
  }
}

proc tap_with_buffer {gate tap_net tap_location name} {
  global block db dbu
  release_tap $gate
  set clock_input [$gate findITerm CLK]
  lassign [$gate getLocation] gate_x gate_y
  lassign $tap_location x y
  if {abs($x - $gate_x) + abs($y - $gate_y) <= 25 * $dbu} {
    $clock_input connect $tap_net
    return
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_SL] clkbuf_tap_$name]
  set net [odb::dbNet_create $block clknet_tap_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  $clock_input connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# late branches
# A gated branch whose mean lands more than 15 ps after the register mean moves its gate to the
# ungated net, within 60 um, that brings it back to the mean. Gates behind the divider stay.
# A net up to 120 um away, reached through a tap buffer (about 15 ps), is taken when it ranks
# better by 10 ps: the record gate's branch ended 48.6 ps after the port register mean at SS in
# signoff-5, tapped at the fifth level of the register tree, whose upper levels lie 90 um away.
set gate_branches {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $sram_gates $inst] < 0 \
      && $inst ne $divider_gate} {
    dict set gate_branches $inst [branch_registers [[$inst findITerm GCLK] getNet]]
  }
}
for {set round 0} {$round < 3} {incr round} {
  set arrivals [clock_arrivals clk]
  set all_mean [mean [dict values $arrivals]]
  set candidates [tap_candidates]
  set retapped 0
  dict for {gate registers} $gate_branches {
    set registers [lmap id $registers {expr {[dict exists $arrivals $id] ? $id : [continue]}}]
    set driver [gate_driver_pin $gate]
    if {![llength $registers] || $driver eq ""} continue
    set branch_mean [mean [lmap id $registers {dict get $arrivals $id}]]
    if {$branch_mean - $all_mean < 15.0} continue
    set target [expr {[get_property $driver arrival_max_rise] - ($branch_mean - $all_mean)}]
    set best [lindex [ranked_taps $candidates [$gate getLocation] $target 60] 0]
    set far [lindex [ranked_taps $candidates [$gate getLocation] [expr {$target - 15.0}] 120] 0]
    if {[llength $far] && (![llength $best] || [lindex $far 0] + 10.0 < [lindex $best 0])} {
      tap_with_buffer $gate [lindex $far 1] [lindex $far 2] late_[$gate getId]
      incr retapped
      continue
    }
    if {![llength $best]} continue
    release_tap $gate
    [$gate findITerm CLK] connect [lindex $best 1]
    incr retapped
  }
  puts [format "late branches, round %d: register mean %.1f ps, %d gates tapped earlier" $round $all_mean $retapped]
  estimate_parasitics -placement
}
set flop_mean [mean [dict values [clock_arrivals clk]]]
puts [format "clk register arrival at SS: mean %.1f ps" $flop_mean]

# SRAM taps
# The plan puts the macro clock pins 50 ps ahead of the flops at SS, which removes most hold
# buffers on the macro inputs. Each gate tries the two nets within 100 um that a 55 ps model of
# its tap buffer and gate ranks best, measures its macro clock on each, and keeps the closer.
set macro_target [expr {$flop_mean - 50.0}]
set candidates [tap_candidates]
puts [format "ungated tree buffers: %d, macro clock target %.1f ps" [llength $candidates] $macro_target]
set tap_index 0
foreach gate $sram_gates {
  set name [$gate getName]
  set best {}
  set best_error 1e30
  foreach ranked [lrange [ranked_taps $candidates [$gate getLocation] [expr {$macro_target - 55.0}] 100] 0 1] {
    lassign $ranked cost net location
    tap_with_buffer $gate $net $location $tap_index
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/GCLK] arrival_max_rise]
    if {abs($arrival - $macro_target) < $best_error} {
      set best_error [expr {abs($arrival - $macro_target)}]
      set best [list $net $location]
    }
  }
  if {![llength $best]} {
    error "no ungated tree net within 100 um of $name"
  }
  tap_with_buffer $gate {*}$best $tap_index
  incr tap_index
  estimate_parasitics -placement
  puts [format "%s on %s, macro clock at %.1f ps (target %.1f ps)" $name [[lindex $best 0] getName] \
    [get_property [get_pins $name/GCLK] arrival_max_rise] $macro_target]
}

# divider tap
# The clk_axi tree hangs below the divider's gate. The first tap target comes from the depth of
# that tree and the gate's delay measured on the root net. The tap buffer and its wire then add
# delay that this leaves out, so two more rounds correct the target by the measured miss.
[$divider_gate findITerm CLK] connect $root_net
estimate_parasitics -placement
set candidates [tap_candidates]
set gate_input [get_property [get_pins u_clock_div/u_gate/CLK] arrival_max_rise]
set gate_output [get_property [get_pins u_clock_div/u_gate/GCLK] arrival_max_rise]
set axi_mean [mean [dict values [clock_arrivals clk_axi]]]
set target [expr {$flop_mean - ($axi_mean - $gate_output) - ($gate_output - $gate_input)}]
for {set round 0} {$round < 3} {incr round} {
  set best [lindex [ranked_taps $candidates [$divider_gate getLocation] $target 100] 0]
  tap_with_buffer $divider_gate [lindex $best 1] [lindex $best 2] divider
  estimate_parasitics -placement
  set axi_mean [mean [dict values [clock_arrivals clk_axi]]]
  puts [format "divider tap, round %d: target %.1f ps, clk_axi registers at %.1f ps" $round $target $axi_mean]
  set target [expr {$target - ($axi_mean - $flop_mean)}]
}
puts [format "clk_axi registers at %.1f ps" [mean [dict values [clock_arrivals clk_axi]]]]

# port registers
# Sign-off holds the registers on port paths to 45.5 ps of their mean. One that lies more than
# 20 ps off moves to the leaf net, below the same gate and within 25 um, whose registers are
# closest to that mean. A leaf takes at most 13 sinks: without that cap, 94 port registers piled
# onto one leaf of the input branch and saw 163 ps of clock slew (trial cts-4).
set arrivals [clock_arrivals clk]
proc register_master {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
set port_registers {}
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk scan_en test_mode}} {
    lappend frontier [$bterm getNet]
  }
}
set seen {}
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[register_master $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        dict set port_registers [[$inst findITerm CLK] getId] [$inst findITerm CLK]
      }
    } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
}
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend frontier [$bterm getNet]
  }
}
set seen {}
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  set inst [net_driver $net]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  if {[register_master $inst]} {
    dict set port_registers [[$inst findITerm CLK] getId] [$inst findITerm CLK]
    continue
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "CLOCK"} {
      lappend frontier [$input getNet]
    }
  }
}
foreach id [dict keys $port_registers] {
  if {![dict exists $arrivals $id]} {
    set port_registers [dict remove $port_registers $id]
  }
}
set port_mean [mean [lmap id [dict keys $port_registers] {dict get $arrivals $id}]]
set leaf_nets {}
foreach leaf $leaf_buffers {
  lassign $leaf inst source
  if {[catch {$inst getName}]} continue
  set sink_arrivals {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[dict exists $arrivals [$iterm getId]]} {
      lappend sink_arrivals [dict get $arrivals [$iterm getId]]
    }
  }
  if {[llength $sink_arrivals]} {
    lappend leaf_nets [list [[$inst findITerm Y] getNet] $source [$inst getLocation] [mean $sink_arrivals]]
  }
}
set moved_ports 0
dict for {id iterm} $port_registers {
  set arrival [dict get $arrivals $id]
  if {abs($arrival - $port_mean) <= 20.0} continue
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL"} continue
  set source [expr {[string match clkbuf* [$driver getName]] ? [clock_source $driver] : [$driver getName]}]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_error [expr {abs($arrival - $port_mean)}]
  foreach leaf $leaf_nets {
    lassign $leaf net leaf_source location leaf_mean
    if {$leaf_source ne $source} continue
    lassign $location leaf_x leaf_y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > 25 * $dbu} continue
    if {[llength [$net getITerms]] > 14} continue
    if {abs($leaf_mean - $port_mean) < $best_error} {
      set best $net
      set best_error [expr {abs($leaf_mean - $port_mean)}]
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect $best
    incr moved_ports
  }
}
estimate_parasitics -placement
puts [format "port registers: %d, mean %.1f ps, %d moved to a leaf nearer the mean" \
  [dict size $port_registers] $port_mean $moved_ports]

# Leaf buffers whose registers all moved elsewhere are removed.
set empty_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} {
    odb::dbInst_destroy $inst
    incr empty_buffers
    continue
  }
  set loads 0
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$out getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr empty_buffers
  }
}
puts "clock buffers without loads removed: $empty_buffers"

source [file join [file dirname [info script]] restitch_chains.tcl]
source [file join [file dirname [info script]] check_tree.tcl]

write_db $out_dir/5_1_tree.odb

# repair
# Hold is repaired here as well as at global route. Left to global route alone, hold repair met
# about 6,100 endpoints there and had not finished its first iteration after an hour (cts-4 and
# cts-5). Here, on the cts-5 tree, it took 12 minutes with setup repair and left +5.0 ps hold,
# -6.6 ps setup and 3,118 hold cells, and global route repairs what its routed clock wires add.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $out_dir/5_cts.odb

# reports, with the functional mode restored
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $report_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
