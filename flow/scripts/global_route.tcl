# Global route, repair on routed estimates, antenna check
source $::env(KIT_DIR)/kit.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
read_db $out_dir/5_cts.odb
source [file join [file dirname [info script]] timing_setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]

# shift-mode hold on the AXI inputs
# Shift mode times the AXI inputs against the mean arrival of clk, which the functional mode
# replaces with that of clk_axi. At FF in run signoff-6 the clk_axi mean came 23 ps after the
# clk mean, so the same paths had +21 ps of hold in the functional mode and -2.0 ps in shift,
# and no stage repaired shift hold before routing. This session cannot time the shift check
# itself: with both corners loaded, clk_axi takes the slow corner's latency up to the divider
# at the fast corner too, and with no reconvergence credit between the two clocks a clk
# launch read -55.0 ps on the tree step's estimates where sign-off read -2.0 ps. The
# functional check is therefore held 23 ps earlier, so that repairing it repairs the shift
# check as well. It tightens hold only.
set_input_delay -min -23 {*}[at_mean_arrival clk_axi] [get_ports -filter "direction == input" s_axi_*]

# routing resources
# M2 and M3 lose the most to pin access under the cells, and M5 to M7 to the straps, so the
# router keeps back more of them than of M4.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.20

# first route
# In resistance-aware mode the router weighs each layer's resistance when it assigns layers.
# On the groute-6 tree the default mode took the parent net of four u_interp/lower_clock
# leaves 158 um round the congested M4 channel above the matrix RAMs (pin box 64 um), and the
# latest clk sink reached 375 ps on these estimates; with the flag it was 322 ps, and the
# setup slack before repair -25 ps against -77 ps. Every call sets the mode afresh, so the
# incremental routes name it too.
pin_access
global_route -resistance_aware -congestion_iterations 50 \
  -congestion_report_file $report_dir/congestion.rpt -verbose
write_db $out_dir/6_1_groute_initial.odb

# repair on global-route parasitics
# With global-route parasitics loaded, every cell that the resizer adds or resizes routes its
# nets again and recounts the overflow of the whole grid. Hold repair on about 3,600 endpoints
# then had not finished its first pass after 40 minutes (groute-6). So the routed parasitics
# are written out and read back as SPEF over placement estimates: unchanged nets keep their
# routed figures, and the nets that the repair changes are estimated until the incremental
# route gives them routes. The incremental route has to be open before the first change, or
# the new nets get no route.
proc load_route_parasitics {name} {
  set spef $::out_dir/$name.spef
  estimate_parasitics -global_routing -spef_file $spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

# clock-network slew on the first routes
# The tree step repairs the clock network's slew on placement estimates. The routes show the
# rest: each pass repairs the nets over 50 ps on the routed parasitics (clock_slew.tcl), 10 ps
# inside the SDC's 60 ps for what detailed routing adds, and routes the changed nets.
source [file join [file dirname [info script]] clock_slew.tcl]
set clock_slew_target 50.0
for {set pass 1} {$pass <= 3} {incr pass} {
  load_route_parasitics 6_1_groute_clock$pass
  lassign [clock_slew_summary $clock_slew_target] over worst
  puts [format "clock slew (global route, pass %d): %d clock-network pins over %.0f ps, worst %.1f ps" \
    $pass $over $clock_slew_target $worst]
  if {!$over} break
  global_route -resistance_aware -start_incremental
  set changed [repair_clock_slew_pass $clock_slew_target "global route, pass $pass"]
  detailed_placement
  global_route -resistance_aware -end_incremental
  if {!$changed} break
}

# Margins from the correlation of groute-1 (0.00 ps setup, +3.96 ps hold at 5 ps margins on
# these estimates) with route-1 on extracted parasitics (-31.1 ps and -22.4 ps): setup loses
# about 30 ps and hold about 25 ps to detailed routing. Repair aims 20 and 15 ps clear of that,
# and the ECO stage takes the rest on extracted figures.
set setup_margin 20
set hold_margin 15

# The second round sees the first round's new and resized nets on their own routes. In run
# groute-2 that route turned a repaired -6.8 ps into -43.3 ps of setup (a buffer's detoured
# net, 46 fF) and +3.2 ps into -25.4 ps of hold, and left 113 pins over the slew limit.
# Slew margin from the correlation of the same 68 pins on groute-8 (repair2 parasitics) and on
# the extraction of route-2: the routed slew is 1.2 to 1.42 times the global-route figure, and
# the pins over 320 ps after routing read 237 to 315 ps here. Repair therefore aims at 70% of
# the limit (224 ps, 320 / 1.42); on groute-8 604 pins lay between 224 and 320 ps.
set slew_margin 30

# wide fanout nets
# A buffer driving many loads over a wide box reads far less slew here than after routing,
# where its loads hang on long runs of M2 and M3. On signoff-6 the routed slew of such nets
# was up to 2.44 times this estimate, and net10314 (62 loads over 60 x 16 um, 176 ps here)
# reached 429 ps against the 320 ps limit. A net with more than 20 loads over a box of 40 um
# or more (half perimeter) that reads over 130 ps here (320 / 2.44) keeps the half of its
# loads nearer its driver, and a buffer at the centroid of the other half drives the rest.
# The buffers' own nets are checked again in the next pass.
proc split_wide_nets {min_loads min_span max_slew buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set split 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
      if {[llength [$net getBTerms]]} continue
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {$driver eq "" || [llength $loads] <= $min_loads} continue

      set points {}
      foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
      set xs [lsort -integer [lmap point $points {lindex $point 0}]]
      set ys [lsort -integer [lmap point $points {lindex $point 1}]]
      set width [expr {[lindex $xs end] - [lindex $xs 0]}]
      set height [expr {[lindex $ys end] - [lindex $ys 0]}]
      if {$width + $height < $min_span * 1000} continue

      set slew 0
      foreach iterm $loads {
        set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
      }
      if {$slew <= $max_slew} continue

      set axis [expr {$width >= $height ? 0 : 1}]
      set points [lsort -integer -index $axis $points]
      set half [expr {[llength $points] / 2}]
      set low [lrange $points 0 [expr {$half - 1}]]
      set high [lrange $points $half end]
      set driver_box [[$driver getInst] getBBox]
      set driver_position [expr {$axis == 0 ? ([$driver_box xMin] + [$driver_box xMax]) / 2
        : ([$driver_box yMin] + [$driver_box yMax]) / 2}]
      set low_center [expr {[::tcl::mathop::+ {*}[lmap point $low {lindex $point $axis}]] / double($half)}]
      set high_center [expr {[::tcl::mathop::+ {*}[lmap point $high {lindex $point $axis}]] / double([llength $high])}]
      set far [expr {abs($high_center - $driver_position) >= abs($low_center - $driver_position) ? $high : $low}]

      set pins {}
      set sum_x 0
      set sum_y 0
      foreach point $far {
        lassign $point x y iterm
        lappend pins [get_pins [$iterm getName]]
        incr sum_x $x
        incr sum_y $y
      }
      set location [list [expr {$sum_x / [llength $far] / 1000.0}] [expr {$sum_y / [llength $far] / 1000.0}]]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $pins \
        -location $location -buffer_name split_$count -net_name split_net_$count
      puts [format "split_wide_nets: pass %d, %s, %d loads over %.1f x %.1f um at %.1f ps, %d moved to split_%d" \
        $pass [$net getName] [llength $loads] [expr {$width / 1000.0}] [expr {$height / 1000.0}] $slew [llength $far] $count]
      incr count
      incr split
    }
    if {!$split} break
  }
  puts "split_wide_nets: $count nets split"
}

# port registers
# Sign-off holds the clk registers on port paths to 45.5 ps of their mean at every corner. The
# tree step places them on placement estimates, which misjudge the gated branches: in run
# signoff-8 the u_input gate's two registers lay 100 ps early on the tree step's estimates, 75
# ps early here and 51 ps early at sign-off (SS), and in signoff-7 the same branch read 104 ps
# late on the estimates and 31 ps late here. The first round therefore balances the branches and
# registers again on the routed parasitics, 20 ps early or 12 ps late about the mean, after its
# repair, and the second round repairs on the new taps' routes. That balance comes last because
# the resizer stops on parasitics that no longer match the nets changed under it (EST-0104 in
# the first trial, after new tap buffers; in trial groute-10 also after single registers had
# moved to other leaves before the second round's repair, so the balance runs in the first
# round only). Late leaf buffers of the ungated tree are tapped again like the gates: in run
# signoff-9, u_solver/column[0]_reg, inside the window in the first round, read +20.4 ps in the
# second and +45.5 ps at sign-off (FF), with its whole leaf at +20 ps.
source [file join [file dirname [info script]] port_registers.tcl]

foreach round {1 2} {
  load_route_parasitics 6_1_groute_repair$round
  report_port_registers "repair round $round"
  report_worst_slack -max
  report_worst_slack -min
  global_route -resistance_aware -start_incremental
  if {$round == 1} {
    split_wide_nets 20 40 130 BUFx6f_ASAP7_75t_L
  }
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 20
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  if {$round == 1} {
    puts "port registers: [balance_port_registers 20.0 12.0] changes"
  }
  detailed_placement
  global_route -resistance_aware -end_incremental -congestion_report_file $report_dir/congestion_repair$round.rpt
}

# clock-network slew after the repair rounds
# The rounds' repair and the port-register balance change the clock nets again (new taps, and
# copies' loads on the nets above them). These passes check the routed parasitics again and
# repair what is over the target, as the first passes do. A pass inside the second round's repair
# session, on placement estimates for its new nets, copied four clock gates in run signoff-11
# and left 21 pins over 60 ps at the end of the stage (88.7 ps).
set closing_changes 0
for {set pass 1} {$pass <= 3} {incr pass} {
  load_route_parasitics 6_1_groute_close$pass
  lassign [clock_slew_summary $clock_slew_target] over worst
  puts [format "clock slew (global route, closing pass %d): %d clock-network pins over %.0f ps, worst %.1f ps" \
    $pass $over $clock_slew_target $worst]
  if {!$over} break
  global_route -resistance_aware -start_incremental
  set changed [repair_clock_slew_pass $clock_slew_target "global route, closing pass $pass"]
  detailed_placement
  global_route -resistance_aware -end_incremental
  incr closing_changes $changed
  if {!$changed} break
}

# setup after the closing passes
# A copied clock gate adds a load to its enable net: in run signoff-12 the three ENA pins of
# u_former/u_matrix_gate and its two copies read -43 ps of setup (a NAND2x1 at 295 ps of slew),
# with every other endpoint at +0.45 ps or more. The setup repair runs once more on the routes;
# the hold buffers stay, and hold is left to the ECO stage.
if {$closing_changes} {
  load_route_parasitics 6_1_groute_close_setup
  report_worst_slack -max
  global_route -resistance_aware -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  detailed_placement
  global_route -resistance_aware -end_incremental
}

# antennas
# The kit's technology LEF carries no antenna rules, so this only reports; it stays in the
# stage so that a kit with rules is repaired here.
check_antennas -report_file $report_dir/antenna.txt
global_connect

write_db $out_dir/6_1_groute.odb
write_guides $out_dir/6_1_groute.guide

# reports, with the functional mode restored
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -global_routing
report_port_registers "global route"
lassign [clock_slew_summary 60.0] over worst
puts [format "clock slew (global route, end): %d clock-network pins over 60 ps, worst %.1f ps" $over $worst]
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/groute_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $report_dir/groute_hold.txt
report_checks -path_delay max -corner slow -group_path_count 200 -format end > $report_dir/groute_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.txt
