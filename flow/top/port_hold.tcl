# input-port hold repair on the port-skew round: reads 6_final of the variant named by ECO_SOURCE and
# writes 6_1_fill of its own variant
#
# sign-off times each corner in a session of its own, and the SDC's at_mean_arrival then takes for each
# input's -reference_pin the register nearest that corner's mean clock arrival. This session loads the
# slow and the fast corner, as every ECO round does, and at_mean_arrival takes the register nearest the
# mean at both, so that an input path's hold slack here differs from sign-off's by the difference of the
# two reference pins' early arrivals. On clean sign-off run 4's eco3 database that was -1.4 ps at FF and
# +6.5 ps at SS for clk, and this session read +5.5 ps of hold at FF on in_data[128] where sign-off read
# +4.1 ps, under the release goal of +5 ps. This round reads each input path's hold at each corner with
# that difference added (on eco3, within 0.01 ps of sign-off's figures for in_data[128], [15] and [51] at FF
# and [51] and [117] at SS), and gives the data pins under the margin delay cells.
source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(ECO_SOURCE)
set base $::env(RESULTS_DIR)/../$source

# the goal (hold at least 5 ps at every corner) and 3 ps for what this round cannot read: the new nets'
# wires, which have no parasitics here, and the moves of the router around them
set margin 8.0
# least setup slack, as the worse of the two corners, that a data pin keeps when it takes a delay cell
set setup_floor 60.0
set hold_cell HB1xp67_ASAP7_75t_L

file mkdir $::env(RESULTS_DIR)
set unconstrained $::env(RESULTS_DIR)/6_0_hold_unconstrained.sdc
set stub [open $unconstrained w]
puts $stub "# empty: port_hold.tcl reads the project's SDC after the routed parasitics"
close $stub
load_design ../$source/6_final.odb [file tail $unconstrained]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(XCOR_SDC_FILE)
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# the early arrival of a register clock pin's rising edge at one corner, in the session's unit (ps)
proc early_arrival {pin clock corner} {
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]
  if {![dict exists $times [list $clock $corner rise]]} {
    error "port_hold.tcl: no early $corner arrival of $clock at [sta::get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $times [list $clock $corner rise]]]
}

# for each clock and corner: sign-off's reference pin (the register nearest that corner's mean, ranked
# as at_mean_arrival ranks them) and the difference of its early arrival from this session's pin
set offsets [dict create]
foreach clock {clk reg_clk} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    error "port_hold.tcl: the SDC chose [llength $chosen] reference pins for $clock, not one"
  }
  set session_pin $::clock_arrival::chosen([lindex $chosen 0])
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {slow fast} {
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} {
        continue
      }
      lappend ranked [list [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}] \
        [sta::get_full_name $pin] $pin]
    }
    set signoff_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    set offset [expr {[early_arrival $signoff_pin $clock $corner] - [early_arrival $session_pin $clock $corner]}]
    dict set offsets $clock $corner $offset
    puts [format "port_hold.tcl: %s at %s: sign-off's reference pin %s, this session's %s, %+.2f ps" $clock \
      $corner [sta::get_full_name $signoff_pin] [sta::get_full_name $session_pin] $offset]
  }
}

# the timed inputs; scan_en is left free, as in port_skew.tcl, so that the scan inputs' paths, which
# sign-off times in shift mode, are read too
unset_case_analysis [get_ports scan_en]
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|reg_clk|rst_n|reg_rst_n|scan_en)$} [get_full_name $port]]} {
    lappend inputs $port
  }
}

# hold of a data pin at one corner as sign-off reads it: the worst input path into it, moved by the
# difference of the reference pins of its launching clock
proc signoff_hold {pin corner} {
  set worst INF
  foreach path_end [find_timing_paths -from $::inputs -to $pin -path_delay min -corner $corner \
      -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set clock [get_full_name [get_property $path_end startpoint_clock]]
    set slack [expr {[get_property $path_end slack] + [dict get $::offsets $clock $corner]}]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the data pins that input paths reach, with their worst hold at either corner under the margin by this
# session's reading; the offsets are under 2 ps, so a window of margin plus 5 ps holds every candidate
set candidates [dict create]
foreach corner {slow fast} {
  set window [expr {$margin + 5.0}]
  foreach path_end [find_timing_paths -from $inputs -path_delay min -corner $corner -slack_max $window \
      -group_path_count 100000 -endpoint_path_count 1] {
    dict set candidates [get_full_name [$path_end pin]] 1
  }
}
puts "port_hold.tcl: [dict size $candidates] data pins on input paths within [expr {$margin + 5.0}] ps of hold"

remove_fillers
global_route -start_incremental

set hold_cells 0
dict for {name -} $candidates {
  set pin [get_pins $name]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set fast [signoff_hold $pin fast]
    set slow [signoff_hold $pin slow]
    set hold [expr {min($fast, $slow)}]
    set setup [get_property $pin slack_max]
    if {$hold >= $margin} {
      break
    }
    if {$setup eq "INF" || $setup < $setup_floor} {
      puts [format "port_hold.tcl: %s hold %.1f ps at FF and %.1f at SS left, setup %s ps under %.0f" \
        $name $fast $slow $setup $setup_floor]
      break
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name port_hold_[incr hold_cells] -net_name port_hold_${hold_cells}_net
    puts [format "port_hold.tcl: port_hold_%d before %s, hold %.1f ps at FF and %.1f at SS, setup %.1f ps" \
      $hold_cells $name $fast $slow $setup]
  }
  puts [format "port_hold.tcl: %s hold %.1f ps at FF and %.1f at SS, setup %.1f ps" $name \
    [signoff_hold $pin fast] [signoff_hold $pin slow] [get_property $pin slack_max]]
}
puts "port_hold.tcl: $hold_cells delay cells"

# the outputs are read and not mended: a register-to-output hold path gains what an input path loses
# from the reference pins, and none was under the margin in clean run 4
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
foreach corner {slow fast} {
  set worst INF
  foreach path_end [find_timing_paths -to $outputs -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$margin + 5.0}]] {
    set clock [get_full_name [$path_end target_clk]]
    set slack [expr {[get_property $path_end slack] - [dict get $offsets $clock $corner]}]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
      set worst_port [get_full_name [$path_end pin]]
    }
  }
  if {$worst eq "INF"} {
    puts "port_hold.tcl: no output within [expr {$margin + 5.0}] ps of hold at $corner"
  } else {
    puts [format "port_hold.tcl: worst output hold at %s %.1f ps, %s" $corner $worst $worst_port]
  }
}

# legalize and route the new cells alone; the rest of the layout stays as routed
if {$hold_cells} {
  set new {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match port_hold_* [$inst getName]]} {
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
if {$hold_cells} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1
  # the router's last count: a layout with violations left stops here, not at sign-off
  set violations [detailed_route_num_drvs]
  puts "port_hold.tcl: $violations routing violations after detailed_route"
  if {$violations > 0} {
    error "port_hold.tcl: detailed_route ended with $violations violations"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
