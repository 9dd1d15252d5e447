set stage $::env(TILE_VIEW_STAGE)
set view $::env(TILE_VIEW)
set views_dir $::env(TILE_VIEWS)
file mkdir $views_dir

read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set stage_number [scan $stage %d]

# abstract
if {$view eq "lef"} {
  # the tile's own M6 keep-out over the band next to the port edge reserves it for the top's spine buses,
  # so it is removed before the abstract is written; any tile wire that remains there still shows
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set band_top [expr {[$die yMin] + [$die dy] / 3}]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box yMax] <= $band_top} {
      odb::dbObstruction_destroy $obstruction
    }
  }

  # the tile owns M1 to M5 everywhere and M6 above the band, whether or not it is routed yet
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $band_top [$die xMax] [$die yMax]
  write_abstract_lef $views_dir/xcor_tile.lef

  # band check: no M6 obstruction or pin below a third of the height
  set dbu [$block getDbUnitsPerMicron]
  set band_limit [expr {double($band_top) / $dbu}]
  set lef [open $views_dir/xcor_tile.lef]
  set layer ""
  set inside ""
  set intruders 0
  while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN - OBS { set inside [lindex $words 0] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$layer eq "M6" && [lindex $words 2] < $band_limit} {
          puts "views.tcl: M6 $inside shape in the reserved band: $line"
          incr intruders
        }
      }
    }
  }
  close $lef
  if {$intruders} {
    file delete $views_dir/xcor_tile.lef
    error "views.tcl: $intruders M6 shapes below y = $band_limit um in the abstract"
  }
  puts "views.tcl: M6 free below y = $band_limit um"
  exit
}

# timing model, one corner a session
# with several corners loaded, write_timing_model gives the fast view the slow clock-to-output
switch -- $view {
  ss { set libraries $::env(SLOW_LIB_FILES) }
  tt { set libraries $::env(TC_NLDM_LIB_FILES) }
  ff { set libraries $::env(FAST_LIB_FILES) }
  default { error "views.tcl: unknown view $view" }
}
foreach library $libraries {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl

# the SDC without its port drivers, because write_timing_model counts a clock port's driving cell
# into every arc (about 25 ps), which makes the top's hold look better than flat timing
set sdc_file $::env(XCOR_SDC_FILE)
set source [open $sdc_file]
set constraints [split [read $source] \n]
close $source
set drivers [lsearch -all -regexp $constraints {^\s*set_driving_cell\M}]
if {![llength $drivers]} {
  error "views.tcl: $sdc_file sets no driving cell, so this filter is out of date"
}
set view_sdc $views_dir/xcor_tile_$view.sdc
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $constraints {^\s*set_driving_cell\M}] \n]
close $target

if {$stage_number >= 4} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc

if {$stage_number >= 6 && [file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# the checks are scalar, taken at one slew on each port, so they are taken at the slews that the top
# gives (flow/tile/view_slews.tcl), not at the ideal ones that the SDC leaves without drivers
source [file join [file dirname [info script]] view_slews.tcl]
set_input_transition [dict get $view_clock_slew $view] [get_ports clk]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_transition [dict get $view_data_slew $view] $data_inputs

write_timing_model -library_name xcor_tile_$view -cell_name xcor_tile $views_dir/xcor_tile_$view.lib

# write_timing_model sets the SDC's derates aside while it builds the model, and keeps only the longest
# clock-to-output delay, so the checks that it writes are nominal: 10 ps (FF) to 17 ps (SS) optimistic
# on the hold of the inputs against the derated netlist. each input check is therefore set here to the
# derated figure of this session. a clock-to-output table is set, at the SDC's 4 fF load, to the
# nominal delay of the shortest path in the fast view (for hold) and of the longest in the others (for
# setup), since the top derates the model's delays as it does a cell's
set_clock_uncertainty 0 [get_clocks clk]
set data_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports scan_en]]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set period [get_property [get_clocks clk] period]

proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

set checks [dict create]
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set hold [worst_slack min -${edge}_from $port]
    set setup [worst_slack max -${edge}_from $port]
    if {$hold ne ""} {
      dict set checks $name hold_rising $edge [expr {-$hold}]
    }
    if {$setup ne ""} {
      dict set checks $name setup_rising $edge [expr {$period - $setup}]
    }
  }
}
set arrivals [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    if {$view eq "ff"} {
      set slack [worst_slack min -${edge}_to $port]
      set arrival [expr {$slack eq "" ? "" : $slack / 0.95}]
    } else {
      set slack [worst_slack max -${edge}_to $port]
      set arrival [expr {$slack eq "" ? "" : ($period - $slack) / 1.05}]
    }
    if {$arrival ne ""} {
      dict set arrivals $name $edge $arrival
    }
  }
}

# a table's value at a load, between its two nearest points
proc table_at {loads values load} {
  for {set i 1} {$i < [llength $loads] - 1 && [lindex $loads $i] < $load} {incr i} {}
  set x0 [lindex $loads [expr {$i - 1}]]
  set x1 [lindex $loads $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

set model_file $views_dir/xcor_tile_$view.lib
set source [open $model_file]
set lines [split [read $source] \n]
close $source
set pin ""
set type ""
set group ""
set loads {}
set set_checks 0
set set_tables 0
set output_lines {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> group]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> group]} {
    set group cell_$group
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set group ""
  } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> axis]} {
    set loads [split [string map {" " ""} $axis] ,]
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
    if {$type in {hold_rising setup_rising} && $group in {rise fall}
        && [dict exists $checks $pin $type $group]} {
      set line [format {%s%.5f%s} $head [dict get $checks $pin $type $group] $tail]
      incr set_checks
    } elseif {$type eq "rising_edge" && [string match cell_* $group]} {
      set edge [string range $group 5 end]
      if {[dict exists $arrivals $pin $edge]} {
        set values [split [string map {" " ""} $numbers] ,]
        set shift [expr {[dict get $arrivals $pin $edge] - [table_at $loads $values 4.0]}]
        set line $head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail
        incr set_tables
      }
    }
  }
  lappend output_lines $line
}
set target [open $model_file w]
puts -nonewline $target [join $output_lines \n]
close $target
puts "views.tcl: $set_checks input checks and $set_tables clock-to-output tables set to the derated figures"
if {!$set_checks || !$set_tables} {
  error "views.tcl: the model's layout is not the one this script reads"
}
