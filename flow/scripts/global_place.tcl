# Taps and global placement
source $::env(KIT_DIR)/kit.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/4_1_scan.odb
source [file join [file dirname [info script]] timing_setup.tcl]
read_sdc $::env(SDC_FUNC)

# taps
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell
global_connect

# placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $out_dir/4_2_global.odb
