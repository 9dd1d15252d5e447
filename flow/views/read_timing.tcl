set design $env(VIEW_DESIGN)
set corner $env(VIEW_CORNER)
set mode $env(VIEW_MODE)
set views $env(VIEW_DIR)
set failures 0
puts "read_timing: $design at [string toupper $corner] in $mode"

proc fail {reason} {
  puts "read_timing: FAIL $reason"
  incr ::failures
}

# runs one read and fails it on an error or on any warning that it prints
proc read_step {label script} {
  sta::redirect_string_begin
  set broken [catch {uplevel #0 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  set warnings [regexp -all -line {^Warning} $output]
  if {$broken} {
    fail "$label: $message"
  } elseif {$warnings} {
    fail "$label: $warnings warnings"
  }
  expr {!$broken && !$warnings}
}

proc finish {} {
  if {$::failures} {
    puts "read_timing: $::design [string toupper $::corner] $::mode FAIL"
    exit 1
  }
  puts "read_timing: $::design [string toupper $::corner] $::mode PASS"
  exit 0
}

# plain SDC: every command, and every command in brackets, is an SDC command, and no variable is read
proc plain_sdc {path} {
  set sdc_commands {current_design set_units create_clock create_generated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_clock_groups set_input_delay
    set_output_delay set_load set_driving_cell set_input_transition set_case_analysis set_timing_derate
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
    set_max_capacitance set_max_fanout group_path set_logic_zero set_logic_one set_sense set_data_check
    set_clock_gating_check set_min_pulse_width set_operating_conditions set_wire_load_mode}
  set object_commands {current_design get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs
    all_outputs all_clocks all_registers list}
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set problems 0
  set command ""
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      set first $number
    }
    append command $line
    if {[string index $command end] eq "\\"} {
      set command "[string range $command 0 end-1] "
      continue
    }
    set text $command
    set command ""
    if {[regexp {^\s*(#|$)} $text]} {
      continue
    }
    set bare $text
    while {[regsub -all {\{[^{}]*\}} $bare BRACED bare]} {}
    set unknown {}
    set name [lindex [regexp -inline {^\s*(\S+)} $bare] 1]
    if {$name ni $sdc_commands} {
      lappend unknown $name
    }
    foreach {match name} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
      if {$name ni $object_commands} {
        lappend unknown $name
      }
    }
    if {[llength $unknown] || [string first \$ $bare] >= 0} {
      puts "read_timing: $path line $first is not plain SDC: [string range [string trim $text] 0 120]"
      incr problems
    }
  }
  return $problems
}

if {[catch {
  # cell libraries
  # the SRAM has only a typical view, which the SDC derates, and the tile's own timing model stands for the tiles
  suppress_msg 1212
  set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set corner_tag [string toupper $corner]
  set patterns {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend patterns $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*
    }
  }
  lappend patterns $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner_tag}_nldm_*.lib*
  if {$design eq "xcor_top"} {
    lappend patterns $lib_dir/fakeram_256x64.lib $env(TILE_VIEW_DIR)/xcor_tile_$corner.lib
  }
  foreach pattern $patterns {
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} {
      fail "$pattern matches [llength $found] files"
      finish
    }
    if {![read_step "read_liberty $found" [list read_liberty $found]]} {
      finish
    }
  }

  # netlist
  if {![read_step "read_verilog" [list read_verilog $views/$design.v]]} {
    finish
  }
  if {![read_step "link_design" [list link_design -no_black_boxes $design]]} {
    finish
  }
  puts "read_timing: [sta::network_leaf_instance_count] leaf instances, [llength [get_ports *]] ports"

  # parasitics
  proc loads {net} {
    set count 0
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr count
      }
    }
    $pins finish
    return $count
  }

  # before the SPEF every driver is unannotated, which counts the nets
  proc drivers {{listed 0}} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set lines [split [sta::redirect_string_end] \n]
    set counts {unannotated 0 partial 0 open 0 unloaded 0}
    set section ""
    foreach line $lines {
      if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
      }
      if {![regexp {^ (\S+)} $line -> driver]} {
        continue
      }
      set pin [sta::find_pin $driver]
      if {$pin ne "NULL" && ![$pin is_top_level_port] && [$pin net] eq "NULL"} {
        dict incr counts open
      } elseif {$pin ne "NULL" && ![$pin is_top_level_port] && ![loads [$pin net]]} {
        dict incr counts unloaded
        if {$listed} {
          puts "read_timing: $driver drives a net without loads, which has no wire to extract"
        }
      } elseif {$section eq "unannotated"} {
        dict incr counts unannotated
        if {[dict get $counts unannotated] <= $listed} {
          puts "read_timing: unannotated driver $driver"
        }
      } else {
        dict incr counts partial
        if {[dict get $counts partial] <= $listed} {
          puts "read_timing: partly annotated driver $driver"
        }
      }
    }
    return $counts
  }
  set before [drivers]
  set nets [expr {[dict get $before unannotated] + [dict get $before unloaded]}]
  if {![read_step "read_spef" [list read_spef $views/$design.spef]]} {
    finish
  }
  set counts [drivers 10]
  dict with counts {
    puts "read_timing: $nets nets, [expr {$nets - $unannotated - $partial - $unloaded}] annotated,\
      $unannotated unannotated, $partial partly annotated, $unloaded without loads ($open outputs drive no net)"
    if {$unannotated + $partial} {
      fail "[expr {$unannotated + $partial}] nets not fully annotated"
    }
  }

  # constraints
  set sdc $views/${design}_$mode.sdc
  if {[plain_sdc $sdc]} {
    fail "$sdc is not plain SDC"
    finish
  }
  if {![read_step "read_sdc" [list read_sdc $sdc]]} {
    finish
  }
  if {![read_step "report_checks" {report_checks -path_delay min_max -format full_clock_expanded -digits 1}]} {
    finish
  }
  foreach {check side} {setup max hold min} {
    puts [format "read_timing: %s WNS %.1f ps" $check [expr {[sta::worst_slack_cmd $side] * 1e12}]]
  }

  # the level's own timing model: the cell, its pins against the netlist's ports, and its arcs
  set model $views/${design}_$corner.lib
  if {![read_step "read_liberty $model" [list read_liberty $model]]} {
    finish
  }
  set cell [sta::find_liberty_cell $design]
  set library [get_name [$cell liberty_library]]
  if {$library ne "${design}_$corner"} {
    fail "$design is found in library $library, not ${design}_$corner"
  }
  set bits {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [[$members next] bus_name]
      }
      $members finish
    } elseif {[$port bus_name] ni {VDD VSS}} {
      lappend bits [$port bus_name]
    }
  }
  $ports finish
  set expected [lsort [lmap port [get_ports *] {get_full_name $port}]]
  if {[lsort $bits] ne $expected} {
    fail "the pins of $model differ from the netlist's ports"
  }
  set arcs [llength [$cell timing_arc_sets]]
  puts "read_timing: $model has [llength $bits] pins and $arcs timing arc sets"
  if {!$arcs} {
    fail "$model has no timing arcs"
  }
} message]} {
  fail "stopped: $message"
}
finish
