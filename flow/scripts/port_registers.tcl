# Port registers on global-route parasitics

proc port_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc port_register_master {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The first non-buffer driver above a tree buffer, or "" for the ungated tree.
proc port_clock_source {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set driver [port_net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
}

# Clock pins of the clk registers whose D or SI input is reached from an input port, or whose
# output reaches an output port, through logic alone. The clock, scan enable, test mode and
# resets start no path here, and clk_axi registers are measured against their own clock.
proc port_register_pins {} {
  set block [ord::get_db_block]
  set clk_axi {}
  foreach pin [get_pins -of_objects [all_registers -clock clk_axi -edge_triggered] -filter "is_clock == 1"] {
    dict set clk_axi [[sta::sta_to_db_pin $pin] getId] 1
  }
  set found {}

  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk scan_en test_mode rst_n axi_rst_n}} {
      lappend frontier [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[port_register_master $inst]} {
        if {[[$iterm getMTerm] getName] in {D SI}} {
          dict set found [[$inst findITerm CLK] getId] [$inst findITerm CLK]
        }
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }

  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend frontier [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set inst [port_net_driver $net]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[port_register_master $inst]} {
      dict set found [[$inst findITerm CLK] getId] [$inst findITerm CLK]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "CLOCK"} {
        lappend frontier [$input getNet]
      }
    }
  }

  foreach id [dict keys $found] {
    if {[dict exists $clk_axi $id]} {
      set found [dict remove $found $id]
    }
  }
  return [dict values $found]
}

proc port_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc port_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers below a clock gate, through its buffers.
proc port_branch_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[port_branch_registers [[$inst findITerm Y] getNet]]
    } elseif {[port_register_master $inst]} {
      lappend found [$iterm getId]
    }
  }
  return $found
}

# Port register skew on the loaded parasitics: count, mean, and the earliest and latest pin.
proc report_port_registers {label} {
  set arrivals {}
  foreach iterm [port_register_pins] {
    lappend arrivals [list [port_arrival $iterm] [[$iterm getInst] getName]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set mean [port_mean [lmap entry $arrivals {lindex $entry 0}]]
  lassign [lindex $arrivals 0] early early_name
  lassign [lindex $arrivals end] late late_name
  puts [format "port registers, %s: %d at a mean of %.1f ps, earliest %s %+.1f ps, latest %s %+.1f ps" \
    $label [llength $arrivals] $mean $early_name [expr {$early - $mean}] $late_name [expr {$late - $mean}]]
}

# Branches first, then single registers. A clock gate whose port registers lie more than
# $limit ps off the port register mean on average moves to the ungated tree net, within 60 um,
# whose arrival brings them back, with a buffer of its own at the tap beyond 25 um. A tap buffer
# and its wire add about 30 ps: on the first trial of this pass both u_former gates, tapped
# through one onto a net 57 ps after their old tap, came 90 ps later. A leaf buffer of the
# ungated tree whose port registers lie more than $late_limit ps late on average moves the same
# way, onto a net above the leaves. A register still more than $limit ps early, or more than
# $late_limit ps late, moves to a leaf of the same source, within 25 um and with at most 12
# other registers, whose registers lie at least 5 ps nearer the mean. With $with_gates 0 only
# single registers move. Returns the number of changes.
#
# The leaf branches come from u_solver/column[0]_reg, the late register of run signoff-9 (+45.3
# ps at sign-off, SS). On that run's global route its leaf buffer clkbuf_leaf_41_clk_regs drove
# twelve registers at a mean of +20.0 ps, its output itself at +18.4 ps, where the leaves
# within 10 um lay 36 to 39 ps early; no other leaf of the ungated tree within 25 um lay nearer
# the mean, so the single-register move found none. A buffer of its own for that register,
# 21.6 um from the leaf buffer (trial groute-10), took it from +14.5 ps in the first round to
# +33.3 ps in the second when placed beside the register, and to +29.5 ps when placed beside
# the leaf buffer on the same input net.
#
# Late registers have the lower limit because these estimates read them early. On run
# signoff-9's global route (second round's parasitics) and on its final extraction, both read
# here at SS against the mean of the 349, the eight latest registers moved 6 to 16 ps later
# from the one to the other (u_solver/column[0]_reg +20.4 to +32.7 ps,
# u_interp/fill_lower[500]_reg +15.2 to +31.6 ps), the twelve earliest 0.3 to 3.4 ps later; and
# sign-off read u_solver/column[0]_reg at +45.3 ps at SS and +45.5 ps at FF (limit 45.45). A
# register at +12 ps here ends near +28 ps on the extraction.
proc balance_port_registers {limit late_limit {with_gates 1}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set port_pins [port_register_pins]
  set arrivals {}
  foreach iterm $port_pins {
    dict set arrivals [$iterm getId] [port_arrival $iterm]
  }
  set mean [port_mean [dict values $arrivals]]

  set gates {}
  set leaf_branches {}
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
      set macro 0
      foreach iterm [$output getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set macro 1
        }
      }
      if {!$macro && [$inst getName] ne "u_clock_div/u_gate"} {
        lappend gates [list $inst CLK GCLK gate]
      }
    } elseif {[string match clkbuf* [$inst getName]] && ![string match clkbuf_tap_* [$inst getName]] \
        && [port_clock_source $inst] eq ""} {
      lappend candidates [list [[$inst findITerm Y] getNet] [get_pins [$inst getName]/Y] [$inst getLocation]]
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaf_branches [list $inst A Y leaf]
      }
    }
  }
  lappend gates {*}$leaf_branches

  set changes 0
  set settled {}
  if {!$with_gates} {
    set gates {}
  }
  foreach entry $gates {
    lassign $entry gate input_pin output_pin kind
    set branch {}
    foreach id [port_branch_registers [[$gate findITerm $output_pin] getNet]] {
      if {[dict exists $arrivals $id]} {
        lappend branch $id
      }
    }
    if {![llength $branch]} continue
    set error [expr {[port_mean [lmap id $branch {dict get $arrivals $id}]] - $mean}]
    if {$kind eq "gate" && abs($error) <= $limit} continue
    if {$kind eq "leaf" && $error <= $late_limit} continue

    set clock_input [$gate findITerm $input_pin]
    set own_net [[$gate findITerm $output_pin] getNet]
    set target [expr {[port_arrival $clock_input] - $error}]
    set current [$clock_input getNet]
    set current_driver [port_net_driver $current]
    if {$current_driver ne "NULL" && [string match clkbuf_tap_* [$current_driver getName]]} {
      set current [[$current_driver findITerm A] getNet]
    }
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_cost [expr {abs($error) - 10.0}]
    foreach candidate $candidates {
      lassign $candidate net pin location
      if {$net eq $current || $net eq $own_net} continue
      if {$kind eq "leaf" && [string match clkbuf_leaf_* [[port_net_driver $net] getName]]} continue
      lassign $location x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      if {$distance > 60} continue
      set tap_delay [expr {$distance > 25 ? 30.0 : 0.0}]
      set cost [expr {abs([get_property $pin arrival_max_rise] + $tap_delay - $target) + 0.15 * $distance}]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      puts [format "port registers: %s %s off by %+.1f ps, no better tap within 60 um" $kind [$gate getName] $error]
      continue
    }

    lassign $best net pin location
    set old_net [$clock_input getNet]
    $clock_input disconnect
    set old_driver [port_net_driver $old_net]
    if {$old_driver ne "NULL" && [string match clkbuf_tap_* [$old_driver getName]] \
        && [llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $old_net
    }
    lassign $location x y
    if {abs($x - $gate_x) + abs($y - $gate_y) <= 25 * $dbu} {
      $clock_input connect $net
    } else {
      set name port_[$gate getId]_[$net getId]
      set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_SL] clkbuf_tap_$name]
      set tap_net [odb::dbNet_create $block clknet_tap_$name]
      $tap_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $tap_net
      $clock_input connect $tap_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    puts [format "port registers: %s %s off by %+.1f ps, tapped on %s (%.1f ps, target %.1f ps)" \
      $kind [$gate getName] $error [$net getName] [get_property $pin arrival_max_rise] $target]
    foreach id $branch {
      dict set settled $id 1
    }
    incr changes
  }

  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set sink_arrivals {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr sinks
      if {[port_register_master [$iterm getInst]]} {
        lappend sink_arrivals [port_arrival $iterm]
      }
    }
    if {[llength $sink_arrivals]} {
      lappend leaves [list $net [port_clock_source $inst] [$inst getLocation] [port_mean $sink_arrivals] $sinks]
    }
  }
  foreach iterm $port_pins {
    set id [$iterm getId]
    if {[dict exists $settled $id]} continue
    set error [expr {[dict get $arrivals $id] - $mean}]
    if {$error >= -$limit && $error <= $late_limit} continue
    set driver [port_net_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} continue
    set source [port_clock_source $driver]
    lassign [[$iterm getInst] getLocation] x y
    set best -1
    set best_error [expr {abs($error) - 5.0}]
    for {set index 0} {$index < [llength $leaves]} {incr index} {
      lassign [lindex $leaves $index] net leaf_source location leaf_mean sinks
      if {$leaf_source ne $source || $net eq [$iterm getNet] || $sinks > 12} continue
      lassign $location leaf_x leaf_y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) > 25 * $dbu} continue
      if {abs($leaf_mean - $mean) < $best_error} {
        set best $index
        set best_error [expr {abs($leaf_mean - $mean)}]
      }
    }
    if {$best < 0} {
      puts [format "port registers: %s off by %+.1f ps, no nearer leaf within 25 um" \
        [[$iterm getInst] getName] $error]
      continue
    }
    lassign [lindex $leaves $best] net leaf_source location leaf_mean sinks
    $iterm disconnect
    $iterm connect $net
    lset leaves $best 4 [expr {$sinks + 1}]
    puts [format "port registers: %s off by %+.1f ps, moved to %s (registers at %+.1f ps)" \
      [[$iterm getInst] getName] $error [$net getName] [expr {$leaf_mean - $mean}]]
    incr changes
  }
  return $changes
}
