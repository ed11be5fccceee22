# Power grid on M1 to M7, fed at the M7 strap ends on the north and south edges
set out_dir $::env(OUT_DIR)
read_db $out_dir/2_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizing
# We size for 80 mA, the top of the block's 60 to 80 mA at 0.7 V, against 21 mV (3%) on
# each net. Fed only at the north and south ends, the vertical straps carry the current of a
# uniformly loaded sheet, so the drop at mid-height is I * H * rho / (8 * W * f), with f the
# fraction of the width that one net's vertical straps cover. At 0.4 ohm per square this is
# 2.7 mV / f at our 1.5:1 outline, and f = 0.22 (M7 0.544 um about every 4.1 um on its grid,
# M5 0.504 um every 5.4 um) leaves 12 mV. Rails to the M5 straps and the via stacks add about
# 2 mV, and the rest stays as margin. That keeps about 70% of the M7 and 80% of the M5 tracks
# for signals, over the macros too.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 2.196 -pitch 5.4 -offset 1.35 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 1.0 -snap_to_grid \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, and the rule deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM supply pins
# The macros' VDD and VSS pins are M4 bars across their full width, and the core M5 straps
# cross them.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_db $out_dir/3_pdn.odb
