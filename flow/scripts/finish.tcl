# Fill, final database and final timing on extracted parasitics
source $::env(KIT_DIR)/kit.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
read_db $out_dir/6_3_eco.odb

# fill
# Only the plain fillers, of every flavour, go in after routing: the decap cells carry M1 shapes that can break
# spacing to the wires already drawn. The filler next to a cell takes its implant.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# final timing
source [file join [file dirname [info script]] timing_setup.tcl]
source $::env(KIT_DIR)/kit_rvt.tcl
foreach corner {slow fast} {
  foreach lib [set kit_rvt_libs_$corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $out_dir/final.spef
read_spef -corner slow $out_dir/final.spef
read_spef -corner fast $out_dir/final.spef
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $report_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_cell_usage -file $report_dir/final_cells.txt
