# Floorplan: outline from the synthesized area, rows and tracks
source $::env(KIT_DIR)/kit.tcl
set out_dir $::env(OUT_DIR)

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_verilog $out_dir/synth.v
link_design arjuno_spe

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The core is 1.5 times as wide as it is high and holds cells and macros at 54%. Its height is
# a whole number of rows, and the die margin of 2.16 um is a multiple of the row height
# (0.27 um) and of the M4 track pitch (0.048 um), so macros flush with the core's south edge
# have their M4 pins on tracks.
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set row_height 0.27
set site_width 0.054
set margin 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $aspect / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# tracks
source $kit_tracks

write_db $out_dir/1_1_outline.odb
