# Scan chains restitched by clock arrival
# Each chain keeps its flops, its length, its last flop and its ends at scan_in and scan_out. The flops are
# sorted into bands of late clock arrival, latest band first, and each band is walked as one
# sweep along the chain's strip. A scan path then never runs from an earlier to a later clock
# by more than one band, which keeps hold buffers off the SI pins.
set scan_band 10.0
set block [ord::get_db_block]

proc scan_link_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|INV|CKINVDC)\w+_ASAP7_75t_} $master]} {
    return [[$inst findITerm Y] getNet]
  }
  return NULL
}

# The next chain element on a net: an SDFH scan input or scan_out, possibly behind buffers.
proc scan_next {net chain} {
  set found {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $iterm]
        }
        continue
      }
      set output [scan_link_output $inst]
      if {$output ne "NULL"} {
        lappend frontier $output
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan chain $chain: [llength $found] next elements after net [$net getName]"
  }
  return [lindex $found 0]
}

# clock arrival at every register clock pin
set clock_arrival {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
  set iterm [sta::sta_to_db_pin $pin]
  set id [$iterm getId]
  if {![dict exists $clock_arrival $id] || [dict get $clock_arrival $id] < $arrival} {
    dict set clock_arrival $id $arrival
  }
}

set chain 0
set restitched 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  # current order
  set flops {}
  set net [$scan_in getNet]
  set head_net ""
  while 1 {
    lassign [scan_next $net $chain] kind term
    if {$kind eq "port"} {
      set tail_net $net
      set tail_port $term
      break
    }
    if {$head_net eq ""} {
      set head_net [$term getNet]
    }
    set inst [$term getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength $flops] > 100000} {
      error "scan chain $chain stops at [$inst getName]"
    }
  }
  # The tail keeps its place, because scan_out may sit behind an output buffer.
  set tail [lindex $flops end]
  set flops [lrange $flops 0 end-1]

  # bands by arrival, each swept along the strip, alternating direction
  set rows {}
  foreach inst $flops {
    set id [[$inst findITerm CLK] getId]
    if {![dict exists $clock_arrival $id]} {
      error "scan chain $chain: [$inst getName] has no clock arrival"
    }
    lassign [$inst getLocation] x y
    lappend rows [list $inst [expr {int(floor([dict get $clock_arrival $id] / $scan_band))}] $x $y]
  }
  set order {}
  set downward 1
  foreach band [lsort -integer -decreasing -unique [lmap row $rows {lindex $row 1}]] {
    set members [lsearch -all -inline -index 1 -integer $rows $band]
    set members [lsort -integer -index 2 $members]
    set members [lsort -integer -index 3 [expr {$downward ? "-decreasing" : "-increasing"}] $members]
    lappend order {*}[lmap row $members {lindex $row 0}]
    set downward [expr {!$downward}]
  }
  lappend order $tail

  # rewire
  set old_nets {}
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $qn connect $net
    }
  }

  # buffers left without loads
  foreach old $old_nets {
    while {$old ne "NULL" && ![llength [$old getBTerms]]} {
      set loads 0
      set driver ""
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$loads || $driver eq "" || [scan_link_output $driver] eq "NULL"} break
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $upstream
    }
  }
  puts "scan chain $chain: [llength $order] flops restitched"
  incr restitched [llength $order]
  incr chain
}
puts "scan chains restitched: $chain chains, $restitched flops"
