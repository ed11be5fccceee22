# ECO round on the routed database: repair on extracted parasitics, then incremental routing
source $::env(KIT_DIR)/kit.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
read_db $out_dir/6_2_route.odb
source $kit_layers
# the same routing resources as the global route stage
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.20
source [file join [file dirname [info script]] timing_setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

define_process_corner -ext_model_index 0 X

proc extract_both_corners {spef} {
  extract_parasitics -ext_model_file $::kit_rcx_rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

extract_both_corners $out_dir/6_2_route.spef
puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# SRAM clock taps
# The tree step could tap an SRAM's clock gate onto a net below another clock gate, which
# clocks that macro only while the other gate is enabled. Such a gate moves to the ungated tree
# net, near it, whose arrival is closest to the one it had.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc behind_gate {net} {
  set driver [clock_driver $net]
  while {$driver ne "NULL"} {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 1
    }
    set driver [clock_driver [$input getNet]]
  }
  return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_candidates {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && ![behind_gate [[$inst findITerm Y] getNet]]} {
    lappend tap_candidates $inst
  }
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set gate [clock_driver [[$macro findITerm clk] getNet]]
  set clock_input [$gate findITerm CLK]
  if {![behind_gate [$clock_input getNet]]} {
    continue
  }
  set target [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
  lassign [$gate getLocation] gate_x gate_y
  set best NULL
  set best_cost 1e30
  foreach candidate $tap_candidates {
    lassign [$candidate getLocation] x y
    set arrival [get_property [get_pins [$candidate getName]/Y] arrival_max_rise]
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + 0.15 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  set old_net [[$clock_input getNet] getName]
  $clock_input disconnect
  $clock_input connect [[$best findITerm Y] getNet]
  puts [format "SRAM tap: %s from %s to %s (%.1f ps before)" [$gate getName] $old_net \
    [[[$best findITerm Y] getNet] getName] $target]
}

# Unchanged cells are locked while the detailed placer legalizes, so that only new and resized
# cells move and the rest of the routing stays valid.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Pin swaps, gate cloning and buffer removal would change nets of cells that the check below sees as
# unchanged, so the ECO only adds and resizes.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 2 -repair_tns 100 -max_passes 4 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 3 -max_buffer_percent 2 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# routing again
# Detailed routing over the routed wires, with the incremental guides, started at more than a
# million violations in its first pass. Every signal net is therefore routed again from the
# guides of the incremental global route, which costs a full detailed route.
set touched 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "ECO: wires of $touched nets removed"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
global_connect

detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 1 \
  -verbose 1

write_db $out_dir/6_3_eco.odb

set_case_analysis 0 [get_ports {test_mode scan_en}]
extract_both_corners $out_dir/6_3_eco.spef
puts "after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
