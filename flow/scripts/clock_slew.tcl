# Clock-network slew repair, shared by the tree step and the global route
#
# The SDC holds every pin of the clock network to 60 ps of slew at every corner
# (set_max_transition -clock_path), tree buffer inputs and clock gate pins as well as register
# clock pins. The tree builder and the tree step's own edits leave nets that break it: upper
# tree nets whose buffers lie 50 to 140 um apart, clock gates that drive their branch directly,
# and tap buffers with a long single wire to a clock gate.
#
# A net whose slowest pin, driver or load, reads over the target on the parasitics loaded now
# is repaired in this order, one step a net and pass:
#   1. its driver is upsized: a tree buffer to BUFx24, a clock gate to ICGx8DC (both SLVT);
#   2. a net with several loads gets a copy of its driver, fed from the same input nets, and the
#      half of its loads farther from the driver moves to it, so that no load gains a stage (not
#      the divider's gate, whose output is clk_axi's source). The copy stands halfway between
#      the driver and the centroid of that half, since its input hangs on the net that feeds the
#      driver: at the centroid, as in run signoff-11, the copies moved their slew onto those
#      nets (the CLK pins of three clock-gate copies read 80 to 98 ps), and the next pass then
#      copied the driver above;
#   3. a net with one load gets a BUFx12 halfway between driver and load, and the net of the
#      buffer at the clk pin a BUFx24 halfway between it and its loads, for all of them.
# Each pass works on the slews of the last estimate; the caller estimates again between passes.
# Clock buffers left without loads (after a gate moved to another tap) are removed first.

proc clock_slew_endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]}]
}

# Nets of the clock network, traced from the clk port through every cell that is not a
# register, a latch or a macro, and through a clock gate's CLK pin only.
proc clock_slew_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set seen {}
  set frontier [list [[$block findBTerm clk] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [clock_slew_endpoint $inst]} continue
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc clock_slew_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock_slew: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] not in the timer"
  }
  return $pin
}

# Worst slew over the net's pins, driver and loads, in ps. The driver's own pin counts: the
# SRAM gates (ICGx5 at the macro's 25 fF clock pin) read 61.6 to 65.5 ps at their GCLK pins on
# our extraction of run signoff-11's route, where the macro pins read 47.0 to 50.3 ps.
proc clock_slew_worst {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set worst [expr {max($worst, [get_property [clock_slew_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

# Pins of the clock network over the limit, and the worst slew, on the parasitics loaded now.
proc clock_slew_summary {limit} {
  set over 0
  set worst 0.0
  foreach net [clock_slew_nets] {
    foreach iterm [$net getITerms] {
      set slew [get_property [clock_slew_pin $iterm] slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        incr over
      }
    }
  }
  return [list $over $worst]
}

proc clock_slew_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_slew_remove_idle {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set idle {}
    foreach net [clock_slew_nets] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        set loads 0
        if {$output ne "NULL"} {
          foreach load [$output getITerms] {
            if {[$load isInputSignal]} { incr loads }
          }
          incr loads [llength [$output getBTerms]]
        }
        if {!$loads} {
          lappend idle [list $inst $output]
        }
      }
    }
    if {![llength $idle]} break
    foreach entry $idle {
      lassign $entry inst output
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
  return $removed
}

# One pass. With steps "upsize", a net whose driver is already the largest is left as it is.
# Returns the number of nets changed.
proc repair_clock_slew_pass {target label {steps all}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {![info exists ::clock_slew_count]} {
    set ::clock_slew_count 0
  }
  set removed [clock_slew_remove_idle]
  set upsized 0
  set cloned 0
  set repeated 0
  set violators {}
  foreach net [clock_slew_nets] {
    set worst [clock_slew_worst $net]
    if {$worst > $target} {
      lappend violators [list $net $worst]
    }
  }
  foreach entry $violators {
    lassign $entry net worst
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && $master ne "BUFx24_ASAP7_75t_SL"} {
      $inst swapMaster [$db findMaster BUFx24_ASAP7_75t_SL]
      incr upsized
      puts [format "clock slew (%s): %s %.1f ps, %s %s to BUFx24" $label [$net getName] $worst [$inst getName] $master]
      continue
    }
    if {[string match ICG* $master] && $master ne "ICGx8DC_ASAP7_75t_SL"} {
      $inst swapMaster [$db findMaster ICGx8DC_ASAP7_75t_SL]
      incr upsized
      puts [format "clock slew (%s): %s %.1f ps, %s %s to ICGx8DC" $label [$net getName] $worst [$inst getName] $master]
      continue
    }
    if {$steps eq "upsize"} continue
    # The divider's gate is the source of clk_axi: a copy would carry clk.
    if {![regexp {^(BUF|ICG)} $master] || [$inst getName] eq "u_clock_div/u_gate"} continue
    lassign [clock_slew_center $driver] driver_x driver_y
    set name clkbuf_slew_$::clock_slew_count
    incr ::clock_slew_count
    # A copy of the buffer at the clk pin would hang on the port's own net.
    set from_port 0
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
        set from_port 1
      }
    }
    if {[llength $loads] == 1 || $from_port} {
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign [clock_slew_center $load] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $loads]}]
      set y [expr {$sum_y / [llength $loads]}]
      set cell [expr {$from_port ? "BUFx24_ASAP7_75t_SL" : "BUFx12_ASAP7_75t_SL"}]
      set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
      set new_net [odb::dbNet_create $block clknet_slew_$::clock_slew_count]
      $new_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $new_net setNonDefaultRule [$net getNonDefaultRule]
      }
      foreach load $loads {
        $load disconnect
        $load connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
      $buffer setPlacementStatus PLACED
      incr repeated
      puts [format "clock slew (%s): %s %.1f ps, %d loads behind %s halfway" $label [$net getName] $worst \
        [llength $loads] $name]
      continue
    }
    # split along the longer side of the loads' box; the half farther from the driver moves
    set points [lmap iterm $loads {concat [clock_slew_center $iterm] [list $iterm]}]
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set low [lrange $points 0 [expr {$half - 1}]]
    set high [lrange $points $half end]
    set driver_position [expr {$axis == 0 ? $driver_x : $driver_y}]
    set low_center [expr {[tcl::mathop::+ {*}[lmap point $low {lindex $point $axis}]] / double([llength $low])}]
    set high_center [expr {[tcl::mathop::+ {*}[lmap point $high {lindex $point $axis}]] / double([llength $high])}]
    set far [expr {abs($high_center - $driver_position) >= abs($low_center - $driver_position) ? $high : $low}]
    set sum_x 0
    set sum_y 0
    foreach point $far {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    if {[string match ICG* $master]} {
      set name "[$inst getName]_slew$::clock_slew_count"
    }
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set new_net [odb::dbNet_create $block clknet_slew_$::clock_slew_count]
    $new_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $new_net setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
    foreach point $far {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $new_net
    }
    set x [expr {($sum_x / [llength $far] + $driver_x) / 2}]
    set y [expr {($sum_y / [llength $far] + $driver_y) / 2}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr cloned
    puts [format "clock slew (%s): %s %.1f ps, %d of %d loads to %s" $label [$net getName] $worst \
      [llength $far] [llength $loads] $name]
  }
  puts [format "clock slew (%s): %d nets over %.0f ps; %d drivers upsized, %d copied, %d repeaters; %d idle buffers removed" \
    $label [llength $violators] $target $upsized $cloned $repeated $removed]
  return [expr {$upsized + $cloned + $repeated}]
}
