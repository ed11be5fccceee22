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
      $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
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
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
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
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
set tap_candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf* $name] || [string match *clk_axi* $name] || [string match *register_clk* $name]} {
    continue
  }
  lappend tap_candidates [list [[$inst findITerm Y] getNet] [get_pins $name/Y] [$inst getLocation]]
}
puts "tree buffers: [llength $tap_candidates], macro clock target [format %.1f $macro_target] ps"

proc tap_gate {gate target} {
  global tap_candidates dbu
  lassign [$gate getLocation] gate_x gate_y
  set best {}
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
    }
  }
  set clock_input [$gate findITerm CLK]
  if {[$clock_input getNet] ne "NULL"} {
    $clock_input disconnect
  }
  $clock_input connect $best
}

proc mean_arrival {clock_name} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock_name -edge_triggered] -filter "is_clock == 1"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

foreach gate $sram_gates {
  set gate_delay($gate) 40.0
}
for {set round 0} {$round < 3} {incr round} {
  foreach gate $sram_gates {
    tap_gate $gate [expr {$macro_target - $gate_delay($gate)}]
  }
  estimate_parasitics -placement
  foreach gate $sram_gates {
    set name [$gate getName]
    set input_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set output_arrival [get_property [get_pins $name/GCLK] arrival_max_rise]
    set gate_delay($gate) [expr {$output_arrival - $input_arrival}]
    puts [format "round %d: %s on %s, macro clock at %.1f ps (gate %.1f ps)" $round $name \
      [[[$gate findITerm CLK] getNet] getName] $output_arrival $gate_delay($gate)]
  }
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
