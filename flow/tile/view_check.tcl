# the tile's timing view against its routed netlist and SPEF, port by port, at one corner
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "fail: $reason"
}

proc finish {} {
  foreach reason $::failures {
    puts "fail: $reason"
  }
  if {[llength $::failures]} {
    puts "VIEW CHECK FAIL"
    exit 1
  }
  puts "VIEW CHECK PASS"
  exit 0
}

if {[catch {
  foreach name {CORNER TILE_NETLIST TILE_SPEF VIEW_LIB} {
    if {![info exists env($name)] || $env($name) eq ""} {
      fail "$name is not set"
      finish
    }
  }
  set corner [string toupper $env(CORNER)]
  if {$corner ni {SS TT FF}} {
    fail "CORNER is '$env(CORNER)', not SS, TT or FF"
    finish
  }
  foreach name {TILE_NETLIST TILE_SPEF VIEW_LIB} {
    if {![file readable $env($name)]} {
      fail "$name '$env($name)' can't be read"
      finish
    }
  }
  set tolerance [expr {[info exists env(TOLERANCE_PS)] ? $env(TOLERANCE_PS) : 3.0}]
  source [file join [file dirname [info script]] view_slews.tcl]
  set clock_slew [dict get $view_clock_slew [string tolower $corner]]
  set data_slew [dict get $view_data_slew [string tolower $corner]]
  if {[info exists env(CLOCK_SLEW_PS)] && $env(CLOCK_SLEW_PS) ne ""} {
    set clock_slew $env(CLOCK_SLEW_PS)
  }
  puts "view check at $corner: clock slew $clock_slew ps, data slew $data_slew ps, tolerance $tolerance ps"

  # libraries of the tile's cells
  suppress_msg 1212
  set flow_home [expr {[info exists env(FLOW_HOME)] && $env(FLOW_HOME) ne "" ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  set corner_tag [expr {$corner eq "TT" ? "TT" : $corner}]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain -directory $lib_dir asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]
      if {[llength $found] != 1} {
        fail "$group $vt $corner_tag matches [llength $found] libraries"
        finish
      }
      read_liberty $found
    }
  }

  # the same constraints in both sessions: inputs and outputs against the clock port, no uncertainty
  proc constrain {clock_slew data_slew} {
    create_clock -name clk -period 941 [get_ports clk]
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_case_analysis 0 [get_ports scan_en]
    set_input_transition $clock_slew [get_ports clk]
    set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input" *] [get_ports clk]]
    set inputs [lsearch -all -inline -not -exact $inputs [get_ports scan_en]]
    set_input_transition $data_slew $inputs
    set_input_delay 0 -clock clk $inputs
    set_output_delay 0 -clock clk [all_outputs]
    set_load 4 [all_outputs]
  }

  # worst hold and setup slack of each port
  proc port_figures {} {
    set figures [dict create]
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name in {clk scan_en}} {
        continue
      }
      if {[get_property $port direction] eq "input"} {
        set figure {}
        foreach delay {min max} {
          set path [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
          lappend figure [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
        }
        dict set figures $name [list input {*}$figure]
      } else {
        set figure {}
        foreach delay {min max} {
          set path [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
          lappend figure [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
        }
        dict set figures $name [list output {*}$figure]
      }
    }
    return $figures
  }

  # the view runs in a session of its own, since the netlist's module has the view's cell name
  set work [expr {[info exists env(VIEW_CHECK_WORK)] ? $env(VIEW_CHECK_WORK) : [file dirname $env(VIEW_LIB)]}]
  set figure_file [file join $work view_check_[string tolower $corner].figures]
  if {[info exists env(VIEW_CHECK_PART)] && $env(VIEW_CHECK_PART) eq "view"} {
    read_liberty $env(VIEW_LIB)
    read_verilog $env(VIEW_WRAPPER)
    link_design view_check
    constrain $clock_slew $data_slew
    set output [open $figure_file w]
    puts $output [port_figures]
    close $output
    exit 0
  }

  # flat: the routed netlist with its parasitics
  read_verilog $env(TILE_NETLIST)
  link_design xcor_tile
  read_spef $env(TILE_SPEF)
  constrain $clock_slew $data_slew
  set flat [port_figures]

  # the view in a wrapper of the same ports
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      if {![dict exists $ports $base] || [lindex [dict get $ports $base] 1] < $index} {
        dict set ports $base [list $direction $index]
      }
    } else {
      dict set ports $name [list $direction -1]
    }
  }
  set wrapper_file [file join $work view_check_[string tolower $corner].v]
  set wrapper [open $wrapper_file w]
  puts $wrapper "module view_check ([join [dict keys $ports] {, }]);"
  dict for {name entry} $ports {
    lassign $entry direction width
    puts $wrapper "  $direction [expr {$width >= 0 ? "\[$width:0\] " : ""}]$name;"
  }
  puts $wrapper "  xcor_tile u_tile ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  file delete $figure_file
  set ::env(VIEW_CHECK_PART) view
  set ::env(VIEW_WRAPPER) $wrapper_file
  if {[catch {exec sta -no_init -no_splash -exit [info script] 2>@1} message]} {
    fail "the view session failed: [lrange [split $message \n] end-5 end]"
    finish
  }
  if {![file readable $figure_file]} {
    fail "the view session wrote no figures"
    finish
  }
  set input [open $figure_file]
  set view [read $input]
  close $input

  # compare
  set worst 0.0
  set worst_port ""
  set compared 0
  dict for {name entry} $flat {
    if {![dict exists $view $name]} {
      fail "$name has no figure in the view"
      continue
    }
    lassign $entry kind flat_min flat_max
    lassign [dict get $view $name] - view_min view_max
    if {"none" in [list $flat_min $flat_max] && $flat_min ne $view_min} {
      fail "$name: the netlist has no $kind path where the view has one, or the other way"
      continue
    }
    foreach label {min max} flat_value [list $flat_min $flat_max] view_value [list $view_min $view_max] {
      if {$flat_value eq "none" && $view_value eq "none"} {
        continue
      }
      # an output's delay serves hold in the fast view and setup in the others
      if {$kind eq "output" && $label ne [expr {$corner eq "FF" ? "min" : "max"}]} {
        continue
      }
      if {$flat_value eq "none" || $view_value eq "none"} {
        fail "$name $label: netlist $flat_value, view $view_value"
        continue
      }
      set difference [expr {$view_value - $flat_value}]
      incr compared
      puts [format "%-14s %-6s %s  netlist %8.1f  view %8.1f  view - netlist %6.1f ps" $name $kind $label \
        $flat_value $view_value $difference]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_port "$name $label"
      }
      if {abs($difference) > $tolerance} {
        fail [format "%s %s %s: view - netlist %.1f ps, over %.1f ps" $name $kind $label $difference $tolerance]
      }
    }
  }
  puts [format "compared %d figures of %d ports, worst view - netlist %.1f ps at %s" $compared [dict size $flat] \
    $worst $worst_port]
} message]} {
  fail "the session stopped: $message"
}
finish
