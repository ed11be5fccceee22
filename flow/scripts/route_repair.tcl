# Repair of the detailed router's last spacing markers at pin access vias
#
# In runs signoff-8 and signoff-9 the router ended with one or two M3 spacing markers, each
# between a scan-enable net and the M3 pad of a supply via stack (M2 rail up to the M5 strap):
# the net reached the M2 pin bar of a scan flop (SE of SDFHx1, 1.02 um along the rail edge) with
# a VIA23 under the stack's pad, 14 nm from it, where the bar runs on 0.38 um clear of the
# stack. The router held such a marker from its 21st to its 64th iteration (signoff-8).
#
# This stage moves such an access. For each marker between one signal net and one supply net,
# the signal net's VIA23 nearest the marker (within 100 nm), when it stands on an M2 pin bar of
# that net, moves with the vertical M3 wires that leave it, and the ends of the wires that meet
# them, to another M3 track over the same bar: nearest first, not under or within 90 nm of a
# supply via with an M2 or M3 pad, at most six tracks. The router's rule check (check_drc) on
# the window from 1 um round the old place to 1 um round the new one decides: a move that
# leaves any marker there is undone. Markers of any other kind, or that no move clears, are
# reported and left as they are; sign-off checks the whole block in any case.
#
# On the routed databases of signoff-9 (one marker) and signoff-8 (two markers) every marker
# was cleared: the check found a short with a neighbouring M3 wire on the first one and four
# tracks tried, and 0 markers on the track taken.

proc repair_read_markers {path} {
  set markers {}
  if {![file exists $path]} {
    error "route_repair: no marker report $path"
  }
  set f [open $path]
  set type ""
  set sources {}
  while {[gets $f line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> text]} {
      set sources [lmap word [split [string trim $text]] {regsub {^net:} $word {}}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $sources $x0 $y0 $x1 $y1 $layer]
    } elseif {[string trim $line] ne ""} {
      error "route_repair: unparsed line in $path: $line"
    }
  }
  close $f
  return $markers
}

# The wire of a net as a list of paths, each {layer type points} with points {x y ext via}
# (ext -1 for none; kind "", tech or block with the via, or rect with the patch's offsets from
# the point before it), in the order the router wrote them.
proc repair_decode {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  set last -1
  while 1 {
    set op [$decoder next]
    switch $op {
      0 {
        if {[llength $path]} { lappend paths $path }
        if {[$decoder peek] == 11} {
          error "route_repair: net [$net getName] has a non-default rule"
        }
        set path [list [$decoder getLayer] [$decoder getWireType] {}]
      }
      4 {
        lassign [$decoder getPoint] x y
        lset path 2 end+1 [list $x $y -1 "" ""]
        set last [$decoder getJunctionId]
      }
      5 {
        lassign [$decoder getPoint_ext] x y ext
        lset path 2 end+1 [list $x $y $ext "" ""]
        set last [$decoder getJunctionId]
      }
      6 {
        lset path 2 end+1 [list {*}[lrange [lindex $path 2 end] 0 2] block [$decoder getVia]]
        set last [$decoder getJunctionId]
      }
      7 {
        lset path 2 end+1 [list {*}[lrange [lindex $path 2 end] 0 2] tech [$decoder getTechVia]]
        set last [$decoder getJunctionId]
      }
      8 {
        # The decoder's getRect takes references that Tcl cannot pass: the patch's four offsets
        # are read from the wire, at the RECT entry (opcode 14 in its low five bits) after the
        # last point or via and its three operands.
        set found -1
        for {set index [expr {$last + 1}]} {$index <= $last + 3} {incr index} {
          if {([$wire getOpcode $index] & 31) == 14} {
            set found $index
            break
          }
        }
        if {$found < 0} {
          error "route_repair: net [$net getName]: no RECT entry after wire entry $last"
        }
        set offsets [lmap index [list $found [expr {$found + 1}] [expr {$found + 2}] [expr {$found + 3}]] {
          $wire getData $index
        }]
        lset path 2 end+1 [list {*}[lrange [lindex $path 2 end] 0 2] rect $offsets]
        set last [expr {$found + 3}]
      }
      12 {
        if {[llength $path]} { lappend paths $path }
        break
      }
      default {
        error "route_repair: net [$net getName] has wire opcode $op, which this step does not rewrite"
      }
    }
  }
  return $paths
}

proc repair_encode {net paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach path $paths {
    lassign $path layer type points
    $encoder newPath $layer $type
    foreach point $points {
      lassign $point x y ext kind via
      if {$kind eq ""} {
        if {$ext < 0} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $ext
        }
      } elseif {$kind eq "rect"} {
        $encoder addRect {*}$via
      } elseif {$kind eq "tech"} {
        $encoder addTechVia $via
      } else {
        $encoder addVia $via
      }
    }
  }
  $encoder end
}

# The points of a path as decoded: a via entry repeats the point before it; keep one entry per
# place, with the via on it, and leave out the patches.
proc repair_points {points} {
  set out {}
  foreach point $points {
    lassign $point x y ext kind via
    if {$kind eq "rect"} continue
    if {$kind ne "" && [llength $out]} {
      lset out end [list $x $y $ext $kind $via]
    } else {
      lappend out $point
    }
  }
  return $out
}

proc repair_via_layers {kind via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# The router's rule check reads the database once per session and keeps it, so each trial is
# written to disk and checked in a session of its own.
proc repair_count_markers {box} {
  set odb $::out_dir/route_repair_trial.odb
  set rpt $::report_dir/route_repair_check.rpt
  file delete $rpt
  write_db $odb
  set script "source $::env(KIT_DIR)/kit.tcl
read_db $odb
source \$kit_layers
drt::check_drc -box {$box} -output_file $rpt"
  exec [info nameofexecutable] -no_splash -threads 1 -exit << $script >/dev/null 2>@1
  file delete $odb
  if {![file exists $rpt]} {
    error "route_repair: the rule check wrote no report $rpt"
  }
  return [llength [repair_read_markers $rpt]]
}

# Move the access via of $net at ($vx, $vy) and the vertical M3 wires leaving it to track $nx.
proc repair_moved_paths {paths vx vy nx} {
  # the M3 span at x = vx joined to the via
  set low $vy
  set high $vy
  set grown 1
  while {$grown} {
    set grown 0
    foreach path $paths {
      lassign $path layer type points
      if {[$layer getName] ne "M3" || [llength $points] != 2} continue
      lassign [lindex $points 0] ax ay
      lassign [lindex $points 1] bx by
      if {$ax != $vx || $bx != $vx} continue
      set lo [expr {min($ay, $by)}]
      set hi [expr {max($ay, $by)}]
      if {$hi < $low || $lo > $high} continue
      if {$lo < $low} { set low $lo; set grown 1 }
      if {$hi > $high} { set high $hi; set grown 1 }
    }
  }
  set moved {}
  foreach path $paths {
    lassign $path layer type points
    set new_points {}
    foreach point $points {
      lassign $point x y ext kind via
      if {$x == $vx && $y >= $low && $y <= $high} {
        set x $nx
      }
      lappend new_points [list $x $y $ext $kind $via]
    }
    # every wire stays horizontal or vertical
    if {[llength $new_points] >= 2} {
      set previous ""
      foreach point $new_points {
        lassign $point x y
        if {$previous ne ""} {
          lassign $previous px py
          if {$px != $x && $py != $y} {
            return ""
          }
        }
        set previous $point
      }
    }
    lappend moved [list $layer $type $new_points]
  }
  return [list $moved $low $high]
}

proc repair_marker {marker} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $marker type sources mx0 my0 mx1 my1 layer
  set signal {}
  set supply 0
  foreach name $sources {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      return "net $name not found"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      incr supply
    } else {
      lappend signal $net
    }
  }
  if {$supply != 1 || [llength $signal] != 1} {
    return "not between one signal net and one supply net"
  }
  set net [lindex $signal 0]
  set box [lmap value [list $mx0 $my0 $mx1 $my1] {expr {round($value * $dbu)}}]
  lassign $box bx0 by0 bx1 by1

  set paths [repair_decode $net]
  # the net's VIA23 nearest the marker, within 100 nm
  set best ""
  set best_distance 101
  foreach path $paths {
    foreach point [repair_points [lindex $path 2]] {
      lassign $point x y ext kind via
      if {$kind ni {tech block} || [repair_via_layers $kind $via] ne {M2 M3}} continue
      set dx [expr {$x < $bx0 ? $bx0 - $x : ($x > $bx1 ? $x - $bx1 : 0)}]
      set dy [expr {$y < $by0 ? $by0 - $y : ($y > $by1 ? $y - $by1 : 0)}]
      if {max($dx, $dy) < $best_distance} {
        set best [list $x $y]
        set best_distance [expr {max($dx, $dy)}]
      }
    }
  }
  if {$best eq ""} {
    return "no VIA23 of [$net getName] within 100 nm"
  }
  lassign $best vx vy

  # the M2 pin bar under it
  set bar ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set placement [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "M2"} continue
        set corners {}
        foreach {gx gy} [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] {
          set point [odb::Point]
          $point setX $gx
          $point setY $gy
          $placement apply $point
          lappend corners [$point getX] [$point getY]
        }
        lassign $corners ax ay cx cy
        set px0 [expr {min($ax, $cx)}]
        set px1 [expr {max($ax, $cx)}]
        set py0 [expr {min($ay, $cy)}]
        set py1 [expr {max($ay, $cy)}]
        if {$vx >= $px0 && $vx <= $px1 && $vy >= $py0 && $vy <= $py1} {
          set bar [list $px0 $py0 $px1 $py1 [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  if {$bar eq ""} {
    return "the VIA23 of [$net getName] at ([expr {$vx / double($dbu)}], [expr {$vy / double($dbu)}]) is not on an M2 pin bar"
  }
  lassign $bar px0 py0 px1 py1 pin

  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
  lassign [$grid getGridPatternX 0] origin count step
  set candidates {}
  for {set x [expr {$origin + (($px0 + 18 - $origin + $step - 1) / $step) * $step}]} {$x <= $px1 - 18} {incr x $step} {
    if {$x != $vx} {
      lappend candidates [list [expr {abs($x - $vx)}] $x]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  # tracks under a supply via with an M2 or M3 pad over the bar, or within 90 nm of one, are
  # left out
  set keep_out {}
  foreach supply_name {VDD VSS} {
    foreach swire [[$block findNet $supply_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getBottomLayer] getName] ni {M2 M3}} continue
        if {[$wire xMax] < $px0 - 200 || [$wire xMin] > $px1 + 200} continue
        if {[$wire yMax] < $py0 - 100 || [$wire yMin] > $py1 + 100} continue
        lappend keep_out [list [expr {[$wire xMin] - 90}] [expr {[$wire xMax] + 90}]]
      }
    }
  }
  set clear {}
  foreach candidate $candidates {
    set x [lindex $candidate 1]
    set blocked 0
    foreach range $keep_out {
      if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend clear $candidate
    }
  }
  set candidates [lrange $clear 0 5]

  set before [repair_count_markers [list [expr {$bx0 - 1000}] [expr {$by0 - 1000}] [expr {$bx1 + 1000}] [expr {$by1 + 1000}]]]
  foreach candidate $candidates {
    set nx [lindex $candidate 1]
    set result [repair_moved_paths $paths $vx $vy $nx]
    if {$result eq ""} continue
    lassign $result moved low high
    repair_encode $net $moved
    set window [list [expr {min($vx, $nx) - 1000}] [expr {$low - 1000}] [expr {max($vx, $nx) + 1000}] [expr {$high + 1000}]]
    set after [repair_count_markers $window]
    puts [format "route_repair: %s at x %.3f um: %d markers in the window" $pin [expr {$nx / double($dbu)}] $after]
    if {$after > 0} {
      set f [open $::report_dir/route_repair_check.rpt]
      puts [string trim [read $f]]
      close $f
    }
    if {$after == 0} {
      return [format "repaired: the access of %s to %s moved from x %.3f to %.3f um (M3 from y %.3f to %.3f um); %d markers within 1 um of the marker before, 0 in the window after" \
        [$net getName] $pin [expr {$vx / double($dbu)}] [expr {$nx / double($dbu)}] \
        [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] $before]
    }
    repair_encode $net $paths
  }
  return "no track over $pin clears the window of [$net getName]"
}

proc repair_route_markers {report} {
  set markers [repair_read_markers $report]
  set repaired 0
  set lines {}
  foreach marker $markers {
    lassign $marker type sources x0 y0 x1 y1 layer
    set outcome [repair_marker $marker]
    if {[string match repaired:* $outcome]} {
      incr repaired
    }
    lappend lines "$type, $sources, ($x0, $y0) - ($x1, $y1) on $layer: $outcome"
  }
  return [list [llength $markers] $repaired $lines]
}

# main
source $::env(KIT_DIR)/kit.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
read_db $out_dir/6_2_route.odb
source $kit_layers
lassign [repair_route_markers $report_dir/route_drc.rpt] count repaired lines
set report [open $report_dir/route_repair.txt w]
puts $report "router markers: $count, repaired: $repaired, left: [expr {$count - $repaired}]"
foreach line $lines {
  puts $report $line
}
close $report
puts "route_repair: router markers $count, repaired $repaired"
foreach line $lines {
  puts "route_repair: $line"
}
write_db $out_dir/6_2_repaired.odb
