# Clock tree figures at one corner: insertion delay, SRAM clock lead, skew, hold buffers and the
# slew of every clock-network pin
# A failed step must still end with a verdict line, so the whole run sits in one catch.
set status [catch {
  source $::env(KIT_DIR)/kit.tcl
  set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
  set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(OUT_DIR)/5_cts.odb"}]
  set sdc [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "flow/sdc/arjuno_spe_func.sdc"}]
  set limits {clk 350.0 clk_axi 420.0}
  # the corrected budget of the plan's clock tree section (300 planned, 6,646 measured routed)
  set hold_budget 6700
  set macro_lead_plan 50.0

  if {$corner ni {slow typical fast}} {
    error "CLOCK_CORNER must be slow, typical or fast, not $corner"
  }
  read_db $database
  set block [ord::get_db_block]

  # one corner
  suppress_message STA 1212
  define_corners $corner
  source $::env(KIT_DIR)/kit_rvt.tcl
  foreach lib [concat [set kit_libs_$corner] [set kit_rvt_libs_$corner] [set kit_macro_libs_$corner]] {
    read_liberty -corner $corner $lib
  }
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "time unit is [sta::unit_scale time] s, the limits here are in ps"
  }
  source $kit_setrc
  source $kit_layers

  # parasitics
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "SPEF $::env(CLOCK_SPEF)"
  } elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_routing"} {
    global_route
    estimate_parasitics -global_routing
    set parasitics "global routing estimate"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  # The SDC places its port delays at the mean register arrival once it knows that a tree is built.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # macros and tree
  set macro_masters {}
  set macro_insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_insts [$inst getName]
      if {[[$inst getMaster] getName] ni $macro_masters} {
        lappend macro_masters [[$inst getMaster] getName]
      }
    }
  }
  set tree_buffers 0
  foreach inst [$block getInsts] {
    if {[regexp {(^|/)(clkbuf|clkload|delaybuf)_} [$inst getName]]} {
      incr tree_buffers
    }
  }

  # Late and early rise arrival at each pin, in ps. Pins without a finite arrival are counted apart.
  set unclocked 0
  proc arrivals {pins} {
    global unclocked
    set found {}
    foreach pin $pins {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        incr unclocked
        continue
      }
      lappend found [list $late $early]
    }
    return $found
  }

  proc summary {values} {
    set lates [lmap value $values {lindex $value 0}]
    set earlies [lmap value $values {lindex $value 1}]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    return [list [tcl::mathfunc::max {*}$lates] [tcl::mathfunc::min {*}$earlies] $mean \
      [tcl::mathfunc::min {*}$lates] [llength $values]]
  }

  # register clock pins by domain
  # Every register behind the divider is also reached by clk through the gate, so the core
  # domain is the clk set without the clk_axi set.
  set axi_names {}
  set axi_pins {}
  foreach pin [all_registers -clock clk_axi -edge_triggered -clock_pins] {
    if {[[[$pin instance] cell] name] in $macro_masters} continue
    dict set axi_names [get_full_name $pin] 1
    lappend axi_pins $pin
  }
  set core_pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[[[$pin instance] cell] name] in $macro_masters} continue
    if {[dict exists $axi_names [get_full_name $pin]]} continue
    lappend core_pins $pin
  }
  if {![llength $core_pins] || ![llength $axi_pins]} {
    error "no register clock pins on clk ([llength $core_pins]) or clk_axi ([llength $axi_pins])"
  }
  set domain(clk) [summary [arrivals $core_pins]]
  set domain(clk_axi) [summary [arrivals $axi_pins]]
  lassign $domain(clk) flop_latest flop_earliest flop_mean flop_first

  # SRAM clock pins
  set macro_rows {}
  foreach name $macro_insts {
    set pins [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 1"]
    if {[llength $pins] != 1} {
      error "$name has [llength $pins] clock pins"
    }
    set values [arrivals $pins]
    if {![llength $values]} {
      error "$name clock pin has no arrival"
    }
    lassign [lindex $values 0] late early
    lappend macro_rows [list [get_full_name $pins] $late $early [expr {$flop_mean - $late}]]
  }
  if {![llength $macro_rows]} {
    error "no SRAM macros in $database"
  }
  set macro_lates [lmap row $macro_rows {lindex $row 1}]
  set macro_leads [lmap row $macro_rows {lindex $row 3}]

  # clock-path slew
  # The SDC's set_max_transition -clock_path holds every pin of the clock network to 60 ps at
  # every corner: the port, each tree buffer's input and output, each clock gate's clock input
  # and output, and the register and macro clock pins. The network is traced here from the clk
  # port through every cell that is not a register, a latch or a macro, and through a clock
  # gate's CLK pin only. Each pin's slew is the larger of rise and fall at this corner.
  set clock_slew_limit 60.0
  proc is_clock_endpoint {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]}]
  }
  set clock_network {}
  set frontier [list [[$block findBTerm clk] getNet]]
  set seen_nets {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $seen_nets [$net getId]]} continue
    dict set seen_nets [$net getId] 1
    foreach bterm [$net getBTerms] {
      dict set clock_network [$bterm getName] 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set clock_network "[$inst getName]/[[$iterm getMTerm] getName]" 1
      if {![$iterm isInputSignal] || [is_clock_endpoint $inst]} continue
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  set clock_slews {}
  foreach name [dict keys $clock_network] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock-network pin $name not found in the timer"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at clock-network pin $name"
    }
    lappend clock_slews [list $name $slew]
  }
  set clock_slews [lsort -real -decreasing -index 1 $clock_slews]
  set clock_slew_over 0
  foreach entry $clock_slews {
    if {[lindex $entry 1] > $clock_slew_limit} {
      incr clock_slew_over
    }
  }

  # skew from OpenSTA
  sta::redirect_string_begin
  report_clock_skew -setup
  report_clock_skew -hold
  set skew_text [sta::redirect_string_end]
  set skews {}
  set clock ""
  foreach line [split $skew_text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew} $line -> value check]} {
      dict set skews $clock $check $value
    }
  }
  foreach clock {clk clk_axi} {
    foreach check {setup hold} {
      if {![dict exists $skews $clock $check]} {
        error "no $check skew for $clock in report_clock_skew"
      }
    }
  }

  # hold buffers
  # repair_timing -hold names its buffers hold<N>; delay cells are counted on their own.
  proc is_hold_buffer {inst} {
    return [regexp {(^|/)hold\d+$} [$inst getName]]
  }

  proc reaches_macro {inst} {
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      foreach load [[$term getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isBlock]} {
          return 1
        }
        if {[is_hold_buffer $load_inst] && [reaches_macro $load_inst]} {
          return 1
        }
      }
    }
    return 0
  }

  set hold_buffers 0
  set hold_at_macros 0
  set delay_cells 0
  set hold_masters {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(HB\d|DLY|DEL)|dlygate} $master]} {
      incr delay_cells
    }
    if {![is_hold_buffer $inst]} continue
    incr hold_buffers
    dict incr hold_masters $master
    if {[reaches_macro $inst]} {
      incr hold_at_macros
    }
  }

  # report
  puts "clock_report: corner $corner, [file tail $database], $parasitics, $tree_buffers tree buffers"
  puts "Arrivals are rise arrivals at register clock pins with the SDC's derates, in ps."
  puts ""
  set row "%-44s %10s %8s  %s"
  puts [format $row figure value limit status]
  set failures 0
  foreach clock {clk clk_axi} {
    lassign $domain($clock) latest earliest mean first count
    set limit [dict get $limits $clock]
    set status [expr {$latest <= $limit ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
      incr failures
    }
    puts [format $row "$clock insertion delay, latest ($count pins)" [format %.1f $latest] [format %.0f $limit] $status]
    puts [format $row "$clock insertion delay, earliest" [format %.1f $earliest] "" ""]
    puts [format $row "$clock late arrival, mean" [format %.1f $mean] "" ""]
    puts [format $row "$clock late arrival, range" [format %.1f [expr {$latest - $first}]] "" ""]
    puts [format $row "$clock setup skew (report_clock_skew)" [dict get $skews $clock setup] "" ""]
    puts [format $row "$clock hold skew (report_clock_skew)" [dict get $skews $clock hold] "" ""]
  }
  puts [format $row "SRAM clock pin, earliest late arrival" [format %.1f [tcl::mathfunc::min {*}$macro_lates]] "" ""]
  puts [format $row "SRAM clock pin, latest late arrival" [format %.1f [tcl::mathfunc::max {*}$macro_lates]] "" ""]
  puts [format $row "SRAM lead on the clk mean, smallest" [format %.1f [tcl::mathfunc::min {*}$macro_leads]] "" "plan about $macro_lead_plan at slow"]
  puts [format $row "SRAM lead on the clk mean, largest" [format %.1f [tcl::mathfunc::max {*}$macro_leads]] "" ""]
  puts [format $row "clock-network pins ([llength $clock_slews]), worst slew" [format %.1f [lindex $clock_slews 0 1]] \
    [format %.0f $clock_slew_limit] [expr {$clock_slew_over ? "FAIL" : "PASS"}]]
  puts [format $row "clock-network pins over the slew limit" $clock_slew_over 0 ""]
  if {$clock_slew_over} {
    incr failures
  }
  puts [format $row "hold buffers (hold<N> instances)" $hold_buffers "" "budget $hold_budget"]
  puts [format $row "hold buffers reaching an SRAM input" $hold_at_macros "" ""]
  puts [format $row "delay cells (HB, DLY, DEL masters)" $delay_cells "" ""]
  puts [format $row "register clock pins without an arrival" $unclocked "" ""]
  puts ""

  puts [format "%-40s %9s %9s %9s" "SRAM clock pin" late early lead]
  foreach row [lsort -index 0 $macro_rows] {
    lassign $row name late early lead
    puts [format "%-40s %9.1f %9.1f %9.1f" $name $late $early $lead]
  }
  puts ""
  puts "hold buffers by master: [expr {[dict size $hold_masters] ? $hold_masters : "none"}]"
  puts ""
  puts [format "%-50s %9s" "clock-network pin, slowest 20" slew]
  foreach entry [lrange $clock_slews 0 19] {
    puts [format "%-50s %9.1f" {*}$entry]
  }

  if {$unclocked} {
    incr failures
  }
  puts "clock_report [expr {$failures ? "FAIL" : "PASS"}]"
  if {$failures} {
    exit 1
  }
} message]
if {$status == 1} {
  puts "error: $message"
  puts "clock_report FAIL"
  exit 2
}
