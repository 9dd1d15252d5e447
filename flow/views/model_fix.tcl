proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

# the clock of each port that the SDC times, from its input or output delay
proc port_clocks {} {
  set clocks [dict create]
  foreach port [all_inputs] {
    set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
    foreach path $paths {
      set clock [get_property $path startpoint_clock]
      if {$clock ne "" && $clock ne "NULL"} {
        dict set clocks [get_full_name $port] [get_name $clock]
        break
      }
    }
  }
  foreach port [all_outputs] {
    set paths [find_timing_paths -to $port -path_delay min_max -group_path_count 1]
    foreach path $paths {
      set clock [get_property $path endpoint_clock]
      if {$clock ne "" && $clock ne "NULL"} {
        dict set clocks [get_full_name $port] [get_name $clock]
        break
      }
    }
  }
  return $clocks
}

# derated figures at each port against its own clock port with no delay and no uncertainty: the setup and
# hold check of each input edge, and the nominal clock-to-output delay of each output edge, the shortest
# in the fast view and the longest in the others, since the model's user derates it as a cell
proc port_figures {clocks corner} {
  set_clock_uncertainty 0 [all_clocks]
  dict for {name clock} $clocks {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }

  set figures [dict create]
  dict for {name clock} $clocks {
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      if {[get_property $port direction] eq "input"} {
        set hold [worst_slack min -${edge}_from $port]
        set setup [worst_slack max -${edge}_from $port]
        if {$hold ne ""} {
          dict set figures $name hold_rising $edge [expr {-$hold}]
        }
        if {$setup ne ""} {
          dict set figures $name setup_rising $edge [expr {$period - $setup}]
        }
      } elseif {$corner eq "ff"} {
        set slack [worst_slack min -${edge}_to $port]
        if {$slack ne ""} {
          dict set figures $name rising_edge $edge [expr {$slack / 0.95}]
        }
      } else {
        set slack [worst_slack max -${edge}_to $port]
        if {$slack ne ""} {
          dict set figures $name rising_edge $edge [expr {($period - $slack) / 1.05}]
        }
      }
    }
  }
  return $figures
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

# copies write_timing_model's model to target with each check set to its figure and each clock-to-output
# table shifted to read its figure at the load, to which a timing session adds the output pin's own
# capacitance (the wire of the port's net, 7 fF on some). a check or table that no figure matches, or a
# figure that no check or table takes, stops the writer, since the model would then time that port against
# another clock or keep a nominal value
proc write_fixed_model {source_file target_file clocks figures load} {
  set source [open $source_file]
  set lines [split [read $source] \n]
  close $source
  set pin ""
  set related ""
  set type ""
  set group ""
  set loads {}
  set used [dict create]
  set problems {}
  set output_lines {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
      set pin_capacitance 0.0
    } elseif {[regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> pin_capacitance]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> group]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> group]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set group ""
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> axis]} {
      set loads [split [string map {" " ""} $axis] ,]
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]
        && [regexp {^(setup|hold)_|^rising_edge$|^falling_edge$} $type] && $group ne ""} {
      set key [list $pin $type $group]
      if {![dict exists $clocks $pin] || [dict get $clocks $pin] ne $related} {
        lappend problems "$pin $type $group is timed against $related"
      } elseif {![dict exists $figures {*}$key]} {
        lappend problems "$pin $type $group has no figure"
      } elseif {$type eq "rising_edge"} {
        set values [split [string map {" " ""} $numbers] ,]
        set total [expr {$load + $pin_capacitance}]
        set shift [expr {[dict get $figures {*}$key] - [table_at $loads $values $total]}]
        set line $head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail
        dict set used {*}$key 1
      } else {
        set line [format {%s%.5f%s} $head [dict get $figures {*}$key] $tail]
        dict set used {*}$key 1
      }
    }
    lappend output_lines $line
  }
  dict for {pin types} $figures {
    dict for {type edges} $types {
      foreach edge [dict keys $edges] {
        if {![dict exists $used $pin $type $edge]} {
          lappend problems "$pin $type $edge has a figure but no $type group in the model"
        }
      }
    }
  }
  if {[llength $problems]} {
    foreach problem $problems {
      puts "model_fix: $problem"
    }
    error "model_fix: [llength $problems] checks or tables of $source_file can't be set"
  }

  set target [open $target_file w]
  puts -nonewline $target [join $output_lines \n]
  close $target
  set tables 0
  set checks 0
  dict for {pin types} $used {
    dict for {type edges} $types {
      if {$type eq "rising_edge"} {
        incr tables [dict size $edges]
      } else {
        incr checks [dict size $edges]
      }
    }
  }
  puts "model_fix: $checks input checks and $tables clock-to-output tables set to the derated figures"
}
