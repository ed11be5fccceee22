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
# Synthesis leaves 5,303 buffers in the netlist, from ABC's fanout buffering and insbuf. The first
# timing-driven pass rebuffers every driver anyway; where it takes such a tree apart inside its
# loop it updates the parasitics of the merged net pin by pin, which took 755 of the stage's
# 1,273 s (run gpl-time). Without them the same pass rebuffers in 41 s (run gpl-time, variant F).
remove_buffers
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $out_dir/4_2_global.odb
