# Hand-off views of the block, one view and one corner or mode a session
source $::env(KIT_DIR)/kit.tcl
source $::env(KIT_DIR)/kit_rvt.tcl
set view $::env(VIEWS_VIEW)
set out $::env(VIEWS_OUT)
set routed [expr {!$::env(VIEWS_UNROUTED)}]
set spef $::env(VIEWS_SPEF)
suppress_message STA 1212

proc read_corner_libs {corner {scene ""}} {
  foreach lib [concat [set ::kit_libs_$corner] [set ::kit_rvt_libs_$corner] [set ::kit_macro_libs_$corner]] {
    if {$scene eq ""} {
      read_liberty $lib
    } else {
      read_liberty -corner $scene $lib
    }
  }
}

# An unrouted database has no wires to extract, so the placement estimate stands in.
proc annotate {scenes} {
  global routed spef
  if {$routed} {
    foreach scene $scenes {
      if {$scene eq ""} {
        read_spef $spef
      } else {
        read_spef -corner $scene $spef
      }
    }
  } else {
    source $::kit_setrc
    estimate_parasitics -placement
  }
}

switch $view {
  abstract {
    read_db $::env(VIEWS_ODB)
    write_abstract_lef -bloat_occupied_layers $out.lef
    write_verilog $out.v
    write_verilog -include_pwr_gnd $out\_pg.v
  }

  spef {
    read_db $::env(VIEWS_ODB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_rcx_rules
    write_spef $out

    # Extraction of a database without wires only warns, and write_spef then writes nothing.
    set wired 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        incr wired
      }
    }
    set extracted 0
    if {[file exists $out]} {
      set extracted [exec grep -c {^\*D_NET} $out]
    }
    puts "views: $wired routed nets, $extracted nets in $out"
    if {$extracted == 0 || $extracted < $wired} {
      file delete $out
      error "views: extraction gave $extracted nets for $wired routed nets"
    }
  }

  liberty {
    set corner $::env(VIEWS_CORNER)
    read_corner_libs $corner
    read_db $::env(VIEWS_ODB)
    read_sdc $::env(VIEWS_SDC)

    # The model writer relates arcs only to clocks defined on ports, so the AXI ports got none
    # under clk_axi. Its rising edges are rising edges of clk after the divider's gate, so we
    # drop the generated clocks and let clk reach those registers through the gate.
    foreach clock [all_clocks] {
      if {[get_property $clock is_generated]} {
        puts "views: timing [get_property $clock name] registers on its master clock"
        delete_generated_clock $clock
      }
    }
    if {$routed} {
      set_propagated_clock [all_clocks]
    }
    annotate {""}

    # A driving cell on the clock port would count into every arc of the model.
    set record $::env(VIEWS_WORK)/model_$corner.sdc
    write_sdc -no_timestamp $record
    if {![catch {exec grep -c set_driving_cell $record} found]} {
      error "views: the model constraints set $found driving cells, see $record"
    }
    set top [[ord::get_db_block] getName]
    write_timing_model -library_name ${top}_$corner -cell_name $top $out

    # estimate marking
    # The kit's SRAM views are typical only and stand in at every corner, so the library's
    # header comment says the model is an estimate. check_views.py fails a model without it.
    set channel [open $out]
    set text [read $channel]
    close $channel
    set note "Estimate: fakeram_256x128 and fakeram7_64x256 have only a typical Liberty view, which this $corner model uses too"
    if {![regsub {^(library \([^)]*\) \{\s*comment\s*:\s*)"[^"]*"} $text "\\1\"$note\"" text]} {
      file delete $out
      error "views: $out has no header comment to mark"
    }
    set channel [open $out w]
    puts -nonewline $channel $text
    close $channel
  }

  sdc {
    define_corners slow typical fast
    foreach corner {slow typical fast} {
      read_corner_libs $corner $corner
    }
    read_db $::env(VIEWS_ODB)
    annotate {slow typical fast}
    set ::clock_tree_built $routed
    read_sdc $::env(VIEWS_SDC)
    if {$routed} {
      set_propagated_clock [all_clocks]
    }
    write_sdc -no_timestamp $out.tmp

    # The kit renames the SRAM libraries per corner, so library names come out as wildcards.
    set source [open $out.tmp]
    set target [open $out w]
    set seen {}
    while {[gets $source line] >= 0} {
      if {[regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line]} {
        if {[dict exists $seen $line]} {
          continue
        }
        dict set seen $line 1
      }
      regsub -all { -library \S+} $line {} line
      puts $target $line
    }
    close $source
    close $target
    file delete $out.tmp
  }

  default {
    error "views: unknown view $view"
  }
}
