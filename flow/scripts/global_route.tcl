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

foreach round {1 2} {
  load_route_parasitics 6_1_groute_repair$round
  report_worst_slack -max
  report_worst_slack -min
  global_route -resistance_aware -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 20
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  detailed_placement
  global_route -resistance_aware -end_incremental -congestion_report_file $report_dir/congestion_repair$round.rpt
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
