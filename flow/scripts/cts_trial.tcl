# Clock tree, SRAM clock taps, and repair with propagated clocks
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

# SRAM clock gates
# Each SRAM wrapper gates its macro's clock with an ICG. We take those gates off the tree so
# that the tree builder doesn't balance them with the flops, size them up for the macro's 25 fF
# clock pin, move them next to that pin, and tap them onto earlier tree nets once it is built.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_clk [$inst findITerm clk]
  foreach driver [[$macro_clk getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set gate [$driver getInst]
      lappend sram_gates $gate
      set pin_box [$macro_clk getBBox]
      set pin_x [$pin_box xMin]
      set pin_y [$pin_box yMin]
      $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
      $gate setLocation [expr {$pin_x - 6 * $dbu}] $pin_y
      $gate setPlacementStatus PLACED
    }
  }
}
puts "SRAM clock gates: [llength $sram_gates]"
foreach gate $sram_gates {
  [$gate findITerm CLK] disconnect
}
detailed_placement

# divider gate
# The divider's gate also comes off the tree and is tapped back once the tree is built, at the
# point where the clk_axi registers land on the mean clk arrival. Left on, the tree builder's
# latency balancing put twelve delay buffers ahead of it.
set divider_gate [$block findInst u_clock_div/u_gate]
[$divider_gate findITerm CLK] disconnect

# tree
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 50 \
  -apply_ndr root_only \
  -delay_buffer_derate 0 \
  -repair_clock_nets \
  -dont_use_dummy_load

# delay chains
# Even with a derate of 0 the tree builder balances the ungated registers against the gated
# branches with chains of delay buffers, about 90 ps of the insertion. We take them out: each
# one's loads move to its input net.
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
puts "delay buffers removed from the tree: [llength $delay_buffers]"

# SLVT clock gates
# The RTL clock gates sit three buffers below the root and carry the largest branches, so
# they take the SLVT flavour of their own size.
set slvt_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx\w+)_ASAP7_75t_L$} $master -> size]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  incr slvt_gates
}
puts "clock gates moved to SLVT: $slvt_gates"

# gate drivers
# Below each RTL clock gate the tree builder starts with one buffer that drives the rest of
# the branch. We size the gate up to ICGx5 and let it drive that net itself, which takes a
# stage off every gated branch.
set merged_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $sram_gates $inst] >= 0 \
      || $inst eq $divider_gate} {
    continue
  }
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
  $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
  incr merged_buffers
}
puts "clock gates driving their branch directly: $merged_buffers"

# distant sinks
# A register placed far from its leaf cluster ends a long wire with a slow edge, which set the
# latest arrival. Such a register moves to the nearest leaf buffer below the same clock gate.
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
set far_limit [expr {40 * $dbu}]
set moved_sinks 0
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
puts "registers moved to a nearer leaf buffer: $moved_sinks"

# Registers with no leaf of their own gate nearby get a buffer of their own, fed from the
# net ahead of their leaf buffer.
set stranded_buffers 0
if {[info exists stranded]} {
  dict for {leaf iterms} $stranded {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] \
      clkbuf_far_$stranded_buffers]
    set net [odb::dbNet_create $block clknet_far_$stranded_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    incr stranded_buffers
  }
}
puts "buffers added for distant registers: $stranded_buffers"

# root buffer at the pin
# The tree builder roots the tree at the sink centre, about 190 um from the north-centre
# clk pin, and the port's own driver then carries that wire. A buffer at the pin takes it.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clkbuf_pin_clk]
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
# The new net carries the root wire, so it takes the root's non-default rule.
set root_rule [$port_net getNonDefaultRule]
if {$root_rule eq "NULL"} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      set root_rule [$net getNonDefaultRule]
      break
    }
  }
}
if {$root_rule eq "NULL"} {
  error "no non-default rule found on the clock root"
}
$root_net setNonDefaultRule $root_rule
puts "clk_pin_root takes rule [$root_rule getName]"
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tap_gate {gate target} {
  global tap_candidates dbu
  lassign [$gate getLocation] gate_x gate_y
  set best {}
  set best_pin {}
  set best_cost 1e30
  foreach candidate $tap_candidates {
    lassign $candidate net pin location
    lassign $location x y
    set arrival [get_property $pin arrival_max_rise]
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + 0.15 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
      set best_pin $pin
    }
  }
  set clock_input [$gate findITerm CLK]
  if {[$clock_input getNet] ne "NULL"} {
    $clock_input disconnect
  }
  $clock_input connect $best
  return $best_pin
}

# late branches
# The tree builder's leaves for the clock gates reach up to four gates across the die, so the
# largest gated branches land well after the other registers. Each gate whose branch mean is
# more than 15 ps late is tapped, like the SRAM gates, onto the ungated tree net that brings
# its branch to the mean of the others.
proc register_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock == 1"] {
    dict set arrivals [[sta::sta_to_db_pin $pin] getId] [get_property $pin arrival_max_rise]
  }
  return $arrivals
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

# Only gates fed from the ungated tree qualify, which leaves out the gates behind the divider.
proc clock_driver_pin {gate} {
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

set tap_candidates {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [clock_source $inst] eq ""} {
    lappend tap_candidates [list [[$inst findITerm Y] getNet] [get_pins [$inst getName]/Y] [$inst getLocation]]
  }
}
set gate_branches {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $sram_gates $inst] < 0 \
      && $inst ne $divider_gate} {
    dict set gate_branches $inst [branch_registers [[$inst findITerm GCLK] getNet]]
  }
}
for {set round 0} {$round < 3} {incr round} {
  set arrivals [register_arrivals]
  set all_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set retapped 0
  dict for {gate registers} $gate_branches {
    set registers [lmap id $registers {expr {[dict exists $arrivals $id] ? $id : [continue]}}]
    set driver [clock_driver_pin $gate]
    if {![llength $registers] || $driver eq ""} continue
    set branch_mean [expr {[tcl::mathop::+ {*}[lmap id $registers {dict get $arrivals $id}]] / [llength $registers]}]
    if {$branch_mean - $all_mean < 15.0} continue
    set target [expr {[get_property $driver arrival_max_rise] - ($branch_mean - $all_mean)}]
    tap_gate $gate $target
    incr retapped
  }
  puts [format "round %d: register mean %.1f ps, %d clock gates tapped earlier" $round $all_mean $retapped]
  estimate_parasitics -placement
}

# mean flop arrival
set flop_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock == 1"] {
  lappend flop_arrivals [get_property $pin arrival_max_rise]
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "flop clock arrival at slow: mean %.1f ps over %d pins" $flop_mean [llength $flop_arrivals]]

# SRAM taps
# The plan puts the macro clock pins 50 ps ahead of the flops at the slow corner, which removes
# most hold buffers on the macro inputs. Each gate joins the tree net, near it, whose arrival
# plus the gate's measured delay lands closest to that target. The gate's delay is measured
# after each try, so three rounds settle it.
set macro_target [expr {$flop_mean - 50.0}]
# Only buffers of the ungated tree may take a tap. A buffer below an RTL clock gate would
# stop the macro clock whenever that gate is off.
set tap_candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf* $name] || [clock_source $inst] ne ""} {
    continue
  }
  lappend tap_candidates [list [[$inst findITerm Y] getNet] [get_pins $name/Y] [$inst getLocation]]
}
puts "tree buffers: [llength $tap_candidates], macro clock target [format %.1f $macro_target] ps"

proc mean_arrival {clock_name} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock_name -edge_triggered] -filter "is_clock == 1"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# A tap's wire to the gate changes the gate's own delay, so a model of the gate's delay swings
# between a near, late net and a far, early one. Each gate therefore tries the six nets that a
# 55 ps gate model ranks best, measures the macro clock pin on each, and keeps the closest.
proc ranked_taps {gate target count} {
  global tap_candidates dbu
  lassign [$gate getLocation] gate_x gate_y
  set ranked {}
  foreach candidate $tap_candidates {
    lassign $candidate net pin location
    lassign $location x y
    set arrival [get_property $pin arrival_max_rise]
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    lappend ranked [list [expr {abs($arrival - $target) + 0.15 * $distance}] $net]
  }
  return [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
}
foreach gate $sram_gates {
  set name [$gate getName]
  set clock_input [$gate findITerm CLK]
  set best_net {}
  set best_error 1e30
  foreach ranked [ranked_taps $gate [expr {$macro_target - 55.0}] 6] {
    set net [lindex $ranked 1]
    if {[$clock_input getNet] ne "NULL"} {
      $clock_input disconnect
    }
    $clock_input connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/GCLK] arrival_max_rise]
    if {abs($arrival - $macro_target) < $best_error} {
      set best_error [expr {abs($arrival - $macro_target)}]
      set best_net $net
    }
  }
  $clock_input disconnect
  $clock_input connect $best_net
  estimate_parasitics -placement
  puts [format "%s on %s, macro clock at %.1f ps (target %.1f ps)" $name [$best_net getName] \
    [get_property [get_pins $name/GCLK] arrival_max_rise] $macro_target]
}

# divider tap
# The clk_axi tree hangs below the divider's gate, so the gate's tap is chosen from the
# measured depth of that tree and the gate's own delay.
[$divider_gate findITerm CLK] connect [[$block findBTerm clk] getNet]
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set gate_input [get_property [get_pins u_clock_div/u_gate/CLK] arrival_max_rise]
  set gate_output [get_property [get_pins u_clock_div/u_gate/GCLK] arrival_max_rise]
  set axi_mean [mean_arrival clk_axi]
  set target [expr {$flop_mean - ($axi_mean - $gate_output) - ($gate_output - $gate_input)}]
  puts [format "round %d: clk_axi registers at %.1f ps, divider gate tap target %.1f ps" \
    $round $axi_mean $target]
  tap_gate $divider_gate $target
  estimate_parasitics -placement
}
puts [format "clk_axi registers at %.1f ps on %s" [mean_arrival clk_axi] \
  [[[$divider_gate findITerm CLK] getNet] getName]]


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

write_db $out_dir/5_1_tree.odb

# repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
# The kit's list bars the HB delay cells with the other weak xp cells. Hold repair may use
# them: one HB cell replaces several BUFx2 on the short scan paths between clock branches.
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
