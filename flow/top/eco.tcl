# one round of the timing and electrical ECO on the routed top: reads 6_final of the variant named by
# ECO_SOURCE and writes 6_1_fill of its own variant
source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(ECO_SOURCE)
set base $::env(RESULTS_DIR)/../$source

# the port budgets count from a reference pin, the register nearest the mean clock arrival, which the
# SDC chooses when it is read; the flow read it in the clock tree stage on placement estimates and kept
# that pin, u_solver/result_ring[675] in top route 8, which in its first ECO round arrived at 565.0 ps
# at SS, 59 ps before the routed mean of 624.3 ps, so that the ECO repaired the ports' hold against
# another pin than sign-off's, whose reference is the register nearest the mean at each corner; the
# database is therefore loaded without constraints, and the SDC is read once the routed parasitics are in
file mkdir $::env(RESULTS_DIR)
set unconstrained $::env(RESULTS_DIR)/6_0_eco_unconstrained.sdc
set stub [open $unconstrained w]
puts $stub "# empty: eco.tcl reads the project's SDC after the routed parasitics"
close $stub
load_design ../$source/6_final.odb [file tail $unconstrained]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the routed parasitics serve both corners, which share one set of RC rules
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(XCOR_SDC_FILE)
foreach {clock} {clk reg_clk} {
  foreach corner {slow fast} {
    puts [format "eco.tcl: %s mean clock arrival %.1f ps at the %s corner" $clock \
      [mean_clock_arrival $clock $corner] $corner]
  }
}
foreach label [array names ::clock_arrival::chosen] {
  puts "eco.tcl: reference pin of [lindex [split $label ,] 0]: [lindex [split $label ,] 1]"
}
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc place_beside {inst iterm} {
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# constants: synthesis without ABC leaves tie cells that drive inverters and buffers, and ties with
# dozens of loads, whose long nets break the slew limit at sign-off though they never switch, so each
# inverter or buffer of a constant becomes a tie of its value, and each load gets a tie of its own
set tie_high [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
set tie_low [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set replaced 1
set constant_gates 0
while {$replaced} {
  set replaced 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)} $master kind]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
      continue
    }
    set driver [driver_of $input]
    if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set high [string match TIEHI* [[[$driver getInst] getMaster] getName]]
    if {$kind eq "INV"} {
      set high [expr {!$high}]
    }
    set tie [odb::dbInst_create $block [expr {$high ? $tie_high : $tie_low}] eco_constant_[expr {$constant_gates + 1}]]
    lassign [$inst getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    [$tie findITerm [expr {$high ? "H" : "L"}]] connect $output
    if {![llength [input_loads $input]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $input
    }
    incr replaced
    incr constant_gates
  }
}

set split_loads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  set pin [expr {[string match TIEHI* [$master getName]] ? "H" : "L"}]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach load [lrange [input_loads $net] 1 end] {
    set tie [odb::dbInst_create $block $master eco_tie_[incr split_loads]]
    place_beside $tie $load
    set tie_net [odb::dbNet_create $block eco_tie_net_$split_loads]
    $load disconnect
    $load connect $tie_net
    [$tie findITerm $pin] connect $tie_net
  }
}
puts "eco.tcl: $constant_gates gates of constants replaced by ties, $split_loads tie loads given ties of their own"

# output ports that share their net with logic get a buffer of their own (the stitch gave two scan outputs none)
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [input_loads $net]]} {
    continue
  }
  # bus brackets stay out of the new names, which the extracted parasitics could not match
  set stem [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer eco_output_$stem]
  set port_net [odb::dbNet_create $block eco_port_$stem]
  $bterm disconnect
  $bterm connect $port_net
  # the core's side of a net named after its port would take the port's name in the netlist
  if {[$net getName] eq [$bterm getName]} {
    $net rename eco_core_$stem
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  # placed 3 um inside the core from its port, since a cell on the core's edge left the port net open
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set inset [expr {3 * $dbu}]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco.tcl: [$bterm getName] buffered"
}
global_connect

proc location_um {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# signal nets over a slew limit
proc violating_nets {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set net [get_nets -of_objects [get_pins $pin_name]]
      set db_net [sta::sta_to_db_net $net]
      if {$db_net ne "NULL" && [$db_net getSigType] ne "CLOCK"} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  return $nets
}

# sign-off's extraction read up to 4.4 ps more slew than this session on the same nets (top route 6),
# so nets are taken from 15 ps under the SDC's 310 ps
set slew_search 295

# slew, then setup and hold with the HB delay cells, as after the tree; the routed parasitics stay in
# use, since estimates from the global routes read setup 49 ps better than sign-off on the worst path
repair_design -verbose
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -setup -setup_margin 20 -verbose

# hold margin: the release's least hold of 5 ps, and 2 ps for the tile's views, whose checks agree with
# the tile's netlist within 0.9 ps at their slews and move 0.085 ps per ps of clock slew at the tile's pin
repair_timing -hold -hold_margin 7 -setup_margin 30 -verbose

# repair_timing can leave endpoints under the hold margin (RSZ-0064): in top route 8 it left
# u_ingest/bus_set[149] at +4.5 ps at SS in sign-off, on a path with 272 ps of setup slack, so each
# endpoint still under the margin gets a delay cell in front of it, where its setup slack keeps 30 ps
# above the 60 ps that a delay cell may add at the slow corner; an endpoint that a cell did not
# improve is left, and named
set hold_cell HB2xp67_ASAP7_75t_L
set hold_cells 0
set hold_left {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set endpoints [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max 7] {
    set pin [$path_end pin]
    if {[get_full_name $pin] ni $hold_left} {
      dict set endpoints [get_full_name $pin] $pin
    }
  }
  set inserted 0
  dict for {name pin} $endpoints {
    set before [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {[$pin is_top_level_port] || $setup eq "INF" || $setup < 30 + 60} {
      puts [format "eco.tcl: %s hold %.1f ps, setup %s ps: no delay cell" $name $before $setup]
      lappend hold_left $name
      continue
    }
    lassign [location_um [sta::sta_to_db_pin $pin]] x y
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name eco_hold_[incr hold_cells] -net_name eco_hold_${hold_cells}_net
    set after [get_property $pin slack_min]
    puts [format "eco.tcl: eco_hold_%d before %s, hold %.1f to %.1f ps, setup %.1f ps" $hold_cells $name \
      $before $after $setup]
    if {$after <= $before} {
      lappend hold_left $name
    }
    incr inserted
  }
  puts "eco.tcl: pass $pass, [dict size $endpoints] endpoints under the hold margin, $inserted delay cells"
  if {!$inserted} {
    break
  }
}

# repair_design sizes by its own wire estimates, which this session lacks for routed nets, so each net
# whose routed slew comes near the limit gets a buffer halfway between its driver and its loads
set slew_nets [violating_nets $slew_search]
set_max_transition 310 [current_design]
set slew_buffers 0
dict for {name net} $slew_nets {
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {$driver eq "" || ![llength $loads] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  set db_driver [sta::sta_to_db_pin $driver]
  lassign [location_um $db_driver] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [location_um [sta::sta_to_db_pin $load]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $loads]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name eco_slew_[incr slew_buffers] \
    -location [list [expr {($driver_x + $sum_x / $count) / 2}] [expr {($driver_y + $sum_y / $count) / 2}]]
}
puts "eco.tcl: $slew_buffers nets over the slew limit buffered"

# legalize: only new and resized cells move
set touched {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend touched $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco.tcl: [llength $touched] cells new or resized"

# nets on new, resized or moved cells lose their wires and are routed again
proc strip_wires {insts} {
  set stripped 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
      }
    }
  }
  return $stripped
}
puts "eco.tcl: [strip_wires $touched] nets rerouted"

# pin access of an old cell changes when a new cell lands beside it, and the router stopped with
# DRT-1231 on such pins whose nets kept their wires, so the nets of every old cell within two sites
# of a new, resized or moved cell in the same row or the rows above and below are routed again as
# well (top route 6 stopped on a flop whose new hold cell lay in the row below)
set site [[lindex [$block getRows] 0] getSite]
set reach [expr {2 * [$site getWidth]}]
set row_height [$site getHeight]
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] $inst
}
set touched_names [dict create]
foreach inst $touched {
  dict set touched_names [$inst getName] 1
}
set neighbours [dict create]
foreach inst $touched {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $reach}]
  set right [expr {[$box xMax] + $reach}]
  set nearby {}
  foreach row [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {[dict exists $row_cells $row]} {
      lappend nearby {*}[dict get $row_cells $row]
    }
  }
  foreach other $nearby {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $left || [$other_box xMin] > $right} {
      continue
    }
    if {![dict exists $touched_names [$other getName]]} {
      dict set neighbours [$other getName] $other
    }
  }
}
puts "eco.tcl: [dict size $neighbours] cells beside them, [strip_wires [dict values $neighbours]] of their nets rerouted"
global_route -end_incremental

# the router can stop with DRT-1231 on pins beside new cells whose nets kept their wires; those nets
# lose their wires too and the route runs again (the pins are read back from this session's log)
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set blocked_pins {}
for {set attempt 1} {[llength $touched] > 0} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  set log [open $log_file]
  set text [read $log]
  close $log
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$pin ni $blocked_pins} {
      lappend pins $pin
      lappend blocked_pins $pin
    }
  }
  if {$attempt >= 6 || ![llength $pins]} {
    error "eco.tcl: detailed routing failed: $message"
  }
  foreach pin $pins {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco.tcl: [llength $pins] nets without pin access lose their wires, route attempt [expr {$attempt + 1}]"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
