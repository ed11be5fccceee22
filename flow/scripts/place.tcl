# Port buffers, repair at both corners and detailed placement
source $::env(KIT_DIR)/kit.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
read_db $out_dir/4_3_stitched.odb
source [file join [file dirname [info script]] timing_setup.tcl]
read_sdc $::env(SDC_FUNC)

# The functional mode holds test_mode and scan_en at 0, and repair leaves a constant net
# alone, so scan_en would reach its 11,000 scan flops unbuffered. We free both here so that
# port buffering and repair reach them; the mode constraints hold them again at sign-off.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# repair
repair_design
repair_timing -setup -repair_tns 100

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $out_dir/4_place.odb
write_def $out_dir/placed.def

# reports, with the functional mode restored
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/place_setup.txt
report_checks -path_delay max -corner slow -group_path_count 200 -format end > $report_dir/place_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
report_cell_usage -file $report_dir/place_cells.txt
