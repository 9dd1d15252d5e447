# port-register skew repair on the last ECO round: reads 6_final of the variant named by ECO_SOURCE and
# writes 6_1_fill of its own variant
source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(ECO_SOURCE)
set base $::env(RESULTS_DIR)/../$source

# constraints after the routed parasitics, as in eco.tcl, so that the reference pins are sign-off's
file mkdir $::env(RESULTS_DIR)
set unconstrained $::env(RESULTS_DIR)/6_0_skew_unconstrained.sdc
set stub [open $unconstrained w]
puts $stub "# empty: port_skew.tcl reads the project's SDC after the routed parasitics"
close $stub
load_design ../$source/6_final.odb [file tail $unconstrained]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(XCOR_SDC_FILE)
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# port registers: the registers at the far end of each timed input's paths and at the start of each
# output's; clock gates drop out below, since only registers are sinks of the tree
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|reg_clk|rst_n|reg_rst_n|scan_.*)$} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_cells [dict create]
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [[$path_end pin] instance]] 1
}
foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [[get_property $path_end startpoint] instance]] 1
}
puts "port_skew.tcl: [dict size $port_cells] cells at the ends of port paths"

remove_fillers
global_route -start_incremental

# the clock tree stage can hang far port registers on a leaf buffer of their own, which in clean
# sign-off run 4 clocked two ingest registers 52.6 ps before the mean at SS, against the 47.05 ps
# port-skew limit; each port register more than 40 ps early at SS therefore gets a BUFx4 between its
# clock pin and its clock net, about 20 ps at SS
set limit 40e-12
set skew_buffers 0
set reclocked {}
foreach clock {clk reg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means slow]
  set early [dict create]
  dict for {pin corners} $pins {
    set label [sta::get_full_name $pin]
    if {![dict exists $port_cells [get_full_name [$pin instance]]] || ![dict exists $corners slow]} {
      continue
    }
    set arrival [dict get $corners slow]
    if {$mean - $arrival > $limit} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend early [$net getName] $pin
      puts [format "port_skew.tcl: %s at %.1f ps, %.1f ps before the mean of %s" $label \
        [expr {$arrival * 1e12}] [expr {($mean - $arrival) * 1e12}] $clock]
    }
  }
  dict for {net_name clock_pins} $early {
    set sum_x 0
    set sum_y 0
    foreach pin $clock_pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $clock_pins]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pins \
      -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
      -buffer_name port_skew_[incr skew_buffers] -net_name port_skew_${skew_buffers}_net
    puts "port_skew.tcl: port_skew_$skew_buffers on $net_name before $count clock pins"
    foreach pin $clock_pins {
      foreach data_pin [get_pins -of_objects [$pin instance] -filter "direction == input"] {
        if {![get_property $data_pin is_register_clock] && [get_full_name $data_pin] ne [get_full_name $pin]} {
          lappend reclocked $data_pin
        }
      }
    }
  }
}
puts "port_skew.tcl: $skew_buffers clock buffers"

# the later clock costs the input paths of those registers as much hold as it gains them skew (clean
# sign-off run 4's first eco3 read -14.2 ps at SS on in_data[51]), so each of their data pins under 10 ps
# of hold gets delay cells, as eco.tcl gives them, while its setup slack keeps 90 ps; the new clock net
# has no parasitics in this session, which reads its hold a few ps better than extracted, hence 10 ps
set hold_cell HB2xp67_ASAP7_75t_L
set hold_cells 0

# scan_en is left free here, so that the scan inputs' hold checks, which sign-off times in shift mode,
# are read as well
unset_case_analysis [get_ports scan_en]
foreach pin $reclocked {
  set name [get_full_name $pin]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "INF" || $hold >= 10 || $setup eq "INF" || $setup < 90} {
      break
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name port_skew_hold_[incr hold_cells] -net_name port_skew_hold_${hold_cells}_net
    puts [format "port_skew.tcl: port_skew_hold_%d before %s, hold %.1f to %.1f ps, setup %.1f ps" $hold_cells \
      $name $hold [get_property $pin slack_min] $setup]
  }
  puts [format "port_skew.tcl: %s hold %.1f ps, setup %.1f ps" $name [get_property $pin slack_min] \
    [get_property $pin slack_max]]
}

# legalize and route the new cells alone; the rest of the layout stays as routed
if {$skew_buffers} {
  set new {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match port_skew_* [$inst getName]]} {
      lappend new $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $new {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
if {$skew_buffers} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
