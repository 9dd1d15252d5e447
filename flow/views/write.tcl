set view $::env(VIEW)
set design $::env(DESIGN_NAME)
set view_file $::env(VIEW_FILE)
file mkdir [file dirname $view_file]
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

proc read_libraries {corner} {
  switch -- $corner {
    ss { set libraries $::env(SLOW_LIB_FILES) }
    ff { set libraries $::env(FAST_LIB_FILES) }
    tt {
      set libraries $::env(TC_NLDM_LIB_FILES)
      if {[info exists ::env(ADDITIONAL_LIBS)]} {
        lappend libraries {*}$::env(ADDITIONAL_LIBS)
      }
      if {$::env(DESIGN_NAME) eq "xcor_top"} {
        lappend libraries $::env(XCOR_TILE_VIEWS)/xcor_tile_tt.lib
      }
    }
    default { error "write.tcl: unknown corner $corner" }
  }
  foreach library $libraries {
    read_liberty $library
  }
}

switch -- $view {
  netlist {
    # physical-only cells (taps, decaps, fillers) have no Liberty and stay out of both netlists
    read_libraries ss
    source $::env(SCRIPTS_DIR)/util.tcl
    set physical [find_physical_only_masters]
    write_verilog -remove_cells $physical $view_file
    write_verilog -include_pwr_gnd -remove_cells $physical [file rootname $view_file].pg.v
  }

  spef {
    # the platform's rules hold one extraction model, so one SPEF serves every Liberty corner
    # OpenRCX leaves a total-capacitance file in the working folder
    cd [file dirname $view_file]
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $view_file
    file delete $design.totCap
  }

  sdc {
    read_libraries ss
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $::env(VIEW_MODE)
    read_sdc $::env(XCOR_SDC_FILE)
    # three digits keep 941 ps from being written as 940.9999
    write_sdc -no_timestamp -digits 3 $view_file

    # write_sdc leaves the units to the libraries, so they are stated after current_design
    set units "set_units -time [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
    append units " -capacitance [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]"
    set file [open $view_file]
    set text [read $file]
    close $file
    if {![regsub -line {^current_design .*$} $text "&\n$units" text]} {
      error "write.tcl: no current_design in $view_file"
    }
    set file [open $view_file w]
    puts -nonewline $file $text
    close $file
  }

  lef {
    # the abstract offers the whole M8 and M9 straps as supply pins in place of the grid's stubs at the die
    # edge, and the grid's wires are removed so that no obstruction covers those pins
    foreach name {VDD VSS} {
      set bterm [$block findBTerm $name]
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
      set net [$block findNet $name]
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9}} {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            $pin setPlacementStatus FIRM
          }
        }
        odb::dbSWire_destroy $swire
      }
    }

    # the top owns M1 to M7 over the whole die
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef $view_file
  }

  lib {
    set corner $::env(VIEW_CORNER)
    read_libraries $corner
    read_spef $::env(VIEW_SPEF)

    # the SDC without its port drivers, as for the tile's own timing model: write_timing_model counts
    # a clock port's driving cell into every arc
    set source [open $::env(XCOR_SDC_FILE)]
    set constraints [split [read $source] \n]
    close $source
    set drivers [lsearch -all -regexp $constraints {^\s*set_driving_cell\M}]
    if {![llength $drivers]} {
      error "write.tcl: $::env(XCOR_SDC_FILE) sets no driving cell, so this filter is out of date"
    }
    set model_sdc $::env(LOG_DIR)/${design}_$corner.sdc.tcl
    set target [open $model_sdc w]
    puts $target [join [lsearch -all -inline -not -regexp $constraints {^\s*set_driving_cell\M}] \n]
    close $target

    # the port delays are read against the clocks' ideal edges, because the correction below sets each one
    # again and a delay with a reference pin can't be replaced (sdc.tcl)
    set ::clock_tree_built 0
    set ::SIGNOFF_MODE func
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]

    # port slews
    # no figure is given for the slews at the top's ports, so the tile's are taken
    source [file join [file dirname [info script]] .. tile view_slews.tcl]
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $pin]
      }
    }
    set_input_transition [dict get $view_data_slew $corner] [all_inputs]
    set_input_transition [dict get $view_clock_slew $corner] [get_ports $clock_ports]

    # write_timing_model sets the SDC's derates aside and keeps only the longest clock-to-output delay, so
    # its model is corrected to the derated figures of this session, each port against its own clock,
    # with the output tables read at the SDC's 4 fF load beside the pin's own
    set model_file $::env(LOG_DIR)/${design}_$corner.raw.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $model_file

    # the SPEF is read again, because write_timing_model reduces the nets with the port loads set aside and
    # leaves them so, which took the 4 fF load off every net that drives an output (24 ps on one)
    read_spef $::env(VIEW_SPEF)
    source [file join [file dirname [info script]] model_fix.tcl]
    set clocks [port_clocks]
    write_fixed_model $model_file $view_file $clocks [port_figures $clocks $corner] 4.0
  }

  default { error "write.tcl: unknown view $view" }
}
