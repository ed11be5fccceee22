# Placed design against the floorplan, scan and constraint targets
source $::env(KIT_DIR)/kit.tcl
set out_dir $::env(OUT_DIR)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out_dir/placed.odb"}]
read_db $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

# utilization at floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $out_dir/2_floorplan.odb
set area 0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$area / $core_area}]
if {abs($utilization - $::env(CORE_UTILIZATION)) > 0.01} {
  fail [format "utilization at floorplan %.3f, target %s" $utilization $::env(CORE_UTILIZATION)]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.01} {
  fail [format "core aspect %.3f, target %s" $aspect $::env(CORE_ASPECT)]
}

# macros
set band {}
set set_ram ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name placement status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "$name off the placement grid"
  }
  if {[regexp {^u_(stats|matrix)_ram_(\d)/} $name -> kind index]} {
    lappend band [list [$box xMin] $kind $index $inst]
  } elseif {[string match u_set_ram/* $name]} {
    set set_ram $inst
  } else {
    fail "$name is not a planned macro"
  }
}
set macros [lmap entry [concat $band [list [list 0 set 0 $set_ram]]] {lindex $entry 3}]
foreach first $macros {
  foreach second $macros {
    if {$first eq "" || $second eq "" || [$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# south band: stats pairs then matrix pairs, mirrored west macro, flush with the south edge
set band [lsort -integer -index 0 $band]
set expected {stats 0 stats 1 stats 2 stats 3 matrix 0 matrix 1 matrix 2 matrix 3 matrix 4 matrix 5}
set order {}
foreach entry $band {
  lappend order [lindex $entry 1] [lindex $entry 2]
}
if {$order ne $expected} {
  fail "band order $order"
}
set channels {}
foreach {west east} $band {
  set west_inst [lindex $west 3]
  set east_inst [lindex $east 3]
  if {[$west_inst getOrient] ne "MY" || [$east_inst getOrient] ne "R0"} {
    fail "pair [$west_inst getName] [$east_inst getName] does not face its channel"
  }
  set width [expr {[um [[$east_inst getBBox] xMin]] - [um [[$west_inst getBBox] xMax]]}]
  if {abs($width - $::env(MACRO_CHANNEL)) > 0.1} {
    fail [format "channel of %.3f um at [$west_inst getName]" $width]
  }
  lappend channels [list [[$west_inst getBBox] xMax] [[$east_inst getBBox] xMin] \
    [[$west_inst getBBox] yMin] [[$west_inst getBBox] yMax]]
}
foreach entry $band {
  if {[[[lindex $entry 3] getBBox] yMin] != [$core yMin]} {
    fail "[[lindex $entry 3] getName] not flush with the south core edge"
  }
}

# set memory: north edge, near the centre, pins facing west
if {$set_ram eq ""} {
  fail "no set memory"
} else {
  set box [$set_ram getBBox]
  if {[$core yMax] - [$box yMax] > [ord::microns_to_dbu 2.16]} {
    fail "set memory not on the north edge"
  }
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2)}]
  if {$offset > [$core dx] / 10} {
    fail "set memory [um $offset] um from the centre"
  }
}

# keep-outs
set soft {}
set hard {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft]} {
    lappend soft $entry
  } else {
    lappend hard $entry
  }
}
foreach channel $channels {
  lassign $channel x1 x2 y1 y2
  if {[list $x1 $y1 $x2 $y2] ni $soft} {
    fail "no soft blockage over the channel at [um $x1] um"
  }
}
set keepouts {}
foreach entry $band {
  set box [[lindex $entry 3] getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] + $halo}]]
}
set box [[lindex [lindex $band end] 3] getBBox]
lappend keepouts [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
if {$set_ram ne ""} {
  set box [$set_ram getBBox]
  lappend keepouts [list [$box xMin] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [$core yMax]]
}
foreach keepout $keepouts {
  if {$keepout ni $hard} {
    fail "no halo blockage at [lmap value $keepout {um $value}]"
  }
  lassign $keepout x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      fail "row [$row getName] runs into a macro or its halo"
      break
    }
  }
}

# pins by edge
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set pins [$term getBPins]
  if {![llength $pins]} {
    fail "$name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if {[string match pix_in_* $name]} {
    set side [expr {[$box xMin] == [$die xMin] ? "west" : "other"}]
    set wanted west
  } elseif {[string match pix_out_* $name]} {
    set side [expr {[$box xMax] == [$die xMax] ? "east" : "other"}]
    set wanted east
  } else {
    set side [expr {[$box yMax] == [$die yMax] ? "north" : "other"}]
    set wanted north
  }
  if {$side ne $wanted} {
    fail "$name not on the $wanted edge"
  }
  if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
    fail "$name on [$layer getName]"
  }
}

# routing layers
foreach layer {M8 M9 V7 V8} {
  if {[$tech findLayer $layer] ne "NULL"} {
    fail "technology has $layer"
  }
}
set channel [open $kit_layers]
set layer_setting [read $channel]
close $channel
if {![string match "*-signal $::env(ROUTING_LAYERS) *" $layer_setting]} {
  fail "routing layers set as [string trim $layer_setting]"
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} {
        fail "[$net getName] has a wire on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# scan
# Port buffers and repair buffers may sit in a chain, so we follow nets through buffers.
proc chain_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set master [[$term getInst] getMaster]
    if {[[$term getMTerm] getName] eq "SI"} {
      lappend loads $term
    } elseif {[string match BUF* [$master getName]]} {
      set loads [concat $loads [chain_loads [[[$term getInst] findITerm Y] getNet]]]
    }
  }
  return $loads
}

proc chain_ports {net} {
  set ports [lmap term [$net getBTerms] {$term getName}]
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      set ports [concat $ports [chain_ports [[[$term getInst] findITerm Y] getNet]]]
    }
  }
  return $ports
}

set lengths {}
set chained {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL"} {
    set next [chain_loads $net]
    if {[llength $next] != 1} break
    set inst [$next getInst]
    if {[dict exists $chained [$inst getId]]} {
      fail "scan chain $chain loops at [$inst getName]"
      break
    }
    dict set chained [$inst getId] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$length == 0 || "scan_out\[$chain\]" ni [chain_ports $net]} {
    fail "scan chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {[string match SDFH* $master]} {
    incr flops
    if {![dict exists $chained [$inst getId]]} {
      fail "$name in no scan chain"
    }
    if {[string match u_clock_div/* $name]} {
      fail "$name is a divider or synchronizer flop on scan"
    }
  } elseif {[string match DFFHQN* $master] && ![string match u_clock_div/* $name]} {
    fail "$name was not swapped to a scan flop"
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 2} {
  fail "scan chains of $shortest to $longest flops"
}

# supplies
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      fail "[$inst getName]/[[$term getMTerm] getName] unconnected"
    }
  }
}
# The grid's connection is checked by check_grid.tcl, one net a session beside this one.

# constraints of one mode
# A name that matches nothing warns while the SDC is read, and check_setup lists
# unconstrained endpoints, ports without delays, unclocked registers and loops.
# In shift mode OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# every gated register reads as unclocked there; that mode is held to its names only.
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FUNC)}]
set endpoints [expr {![info exists ::env(CHECK_ENDPOINTS)] || $::env(CHECK_ENDPOINTS)}]
source [file join [file dirname [info script]] timing_setup.tcl]
sta::redirect_string_begin
read_sdc $sdc
set log [sta::redirect_string_end]
if {$endpoints} {
  sta::redirect_string_begin
  check_setup -verbose
  append log [sta::redirect_string_end]
}
foreach line [split $log "\n"] {
  if {[regexp {Warning|WARNING|^\s+\S} $line]} {
    fail "[file tail $sdc]: [string trim $line]"
  }
}

if {[catch {check_placement} message]} {
  fail "check_placement: $message"
}

puts [format "check_floorplan: utilization %.1f%%, %d scan flops in %d chains of %d to %d, %d failures" \
  [expr {100 * $utilization}] $flops [llength $lengths] $shortest $longest $failures]
if {$failures} {
  exit 1
}
