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
  foreach name {CORNER TOP_NETLIST TOP_SPEF VIEW_LIB TILE_LIB} {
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
  foreach name {TOP_NETLIST TOP_SPEF VIEW_LIB TILE_LIB} {
    if {![file readable $env($name)]} {
      fail "$name '$env($name)' can't be read"
    }
  }
  if {[llength $failures]} {
    finish
  }
  set tolerance [expr {[info exists env(TOLERANCE_PS)] ? $env(TOLERANCE_PS) : 3.0}]

  # the top's models are written at the tile's port slews, since no figure is given for the top's ports
  source [file join [file dirname [info script]] .. tile view_slews.tcl]
  set clock_slew [dict get $view_clock_slew [string tolower $corner]]
  set data_slew [dict get $view_data_slew [string tolower $corner]]
  puts "view check at $corner: clock slew $clock_slew ps, data slew $data_slew ps, tolerance $tolerance ps"

  # the same constraints in both sessions: each input and output against its own clock port with no delay,
  # no uncertainty, and the top SDC's derates and reset and crossing exceptions
  proc port_clock {name} {
    if {[string match reg_* $name] || $name in {scan_in[1] scan_out[1]}} {
      return reg_clk
    }
    return clk
  }

  proc constrain {clock_slew data_slew} {
    create_clock -name clk -period 941 [get_ports clk]
    create_clock -name reg_clk -period 5000 [get_ports reg_clk]
    set_propagated_clock [all_clocks]

    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set srams [get_lib_cells -quiet */fakeram_256x64]
    if {[llength $srams]} {
      set_timing_derate -early 0.90 -cell_delay $srams
      set_timing_derate -late 1.10 -cell_delay $srams
    }

    set_case_analysis 0 [get_ports scan_en]
    set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
    set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
    set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
    set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
    # the exceptions take their objects from variables, since OpenSTA reads the text of a call from a proc as
    # a list to find its line
    set resets [get_ports {rst_n reg_rst_n}]
    set_false_path -hold -from $resets

    set_input_transition $clock_slew [get_ports {clk reg_clk}]
    foreach port [get_ports -filter "direction == input" *] {
      set name [get_full_name $port]
      if {$name in {clk reg_clk scan_en}} {
        continue
      }
      set_input_transition $data_slew $port
      set_input_delay 0 -clock [port_clock $name] $port
    }
    foreach port [all_outputs] {
      set_output_delay 0 -clock [port_clock [get_full_name $port]] $port
    }
    set_load 4 [all_outputs]
  }

  # worst hold and setup slack of each port
  proc port_figures {} {
    set figures [dict create]
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name in {clk reg_clk scan_en}} {
        continue
      }
      set direction [get_property $port direction]
      set figure [list $direction]
      foreach delay {min max} {
        if {$direction eq "input"} {
          set path [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        } else {
          set path [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
        }
        lappend figure [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
      }
      dict set figures $name $figure
    }
    return $figures
  }

  # the model runs in a session of its own, since the netlist's module has the model's cell name
  set work [expr {[info exists env(VIEW_CHECK_WORK)] ? $env(VIEW_CHECK_WORK) : [file dirname $env(VIEW_LIB)]}]
  file mkdir $work
  set figure_file [file join $work top_view_check_[string tolower $corner].figures]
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

  # libraries of the top's cells, its SRAMs and its tiles
  suppress_msg 1212
  set flow_home [expr {[info exists env(FLOW_HOME)] && $env(FLOW_HOME) ne "" ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  set patterns {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend patterns asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*
    }
  }
  lappend patterns asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib* fakeram_256x64.lib
  foreach pattern $patterns {
    set found [glob -nocomplain -directory $lib_dir $pattern]
    if {[llength $found] != 1} {
      fail "$lib_dir/$pattern matches [llength $found] files"
      finish
    }
    read_liberty $found
  }
  read_liberty $env(TILE_LIB)

  # flat: the routed netlist with its parasitics
  read_verilog $env(TOP_NETLIST)
  link_design -no_black_boxes xcor_top
  read_spef $env(TOP_SPEF)
  constrain $clock_slew $data_slew
  set flat [port_figures]

  # the model in a wrapper of the same ports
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
  set wrapper_file [file join $work top_view_check_[string tolower $corner].v]
  set wrapper [open $wrapper_file w]
  puts $wrapper "module view_check ([join [dict keys $ports] {, }]);"
  dict for {name entry} $ports {
    lassign $entry direction width
    puts $wrapper "  $direction [expr {$width >= 0 ? "\[$width:0\] " : ""}]$name;"
  }
  puts $wrapper "  xcor_top u_top ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  file delete $figure_file
  set ::env(VIEW_CHECK_PART) view
  set ::env(VIEW_WRAPPER) $wrapper_file
  if {[catch {exec sta -no_init -no_splash -exit [info script] 2>@1} message]} {
    fail "the model session failed: [lrange [split $message \n] end-5 end]"
    finish
  }
  if {![file readable $figure_file]} {
    fail "the model session wrote no figures"
    finish
  }
  set input [open $figure_file]
  set view [read $input]
  close $input

  # compare
  # an output's delay serves hold in the fast model and setup in the others
  set worst 0.0
  set worst_port ""
  set compared 0
  dict for {name entry} $flat {
    if {![dict exists $view $name]} {
      fail "$name has no figure in the model"
      continue
    }
    lassign $entry kind flat_min flat_max
    lassign [dict get $view $name] - view_min view_max
    foreach label {min max} flat_value [list $flat_min $flat_max] view_value [list $view_min $view_max] {
      if {($flat_value eq "none") != ($view_value eq "none")} {
        fail "$name $kind $label: netlist $flat_value, model $view_value"
        continue
      }
      if {$flat_value eq "none"} {
        continue
      }
      if {$kind eq "output" && $label ne [expr {$corner eq "FF" ? "min" : "max"}]} {
        continue
      }
      set difference [expr {$view_value - $flat_value}]
      incr compared
      puts [format "%-14s %-6s %s  netlist %8.1f  model %8.1f  model - netlist %6.1f ps" $name $kind $label \
        $flat_value $view_value $difference]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_port "$name $label"
      }
      if {abs($difference) > $tolerance} {
        fail [format "%s %s %s: model - netlist %.1f ps, over %.1f ps" $name $kind $label $difference $tolerance]
      }
    }
  }
  if {!$compared} {
    fail "no figure compared"
  }
  puts [format "compared %d figures of %d ports, worst model - netlist %.1f ps at %s" $compared [dict size $flat] \
    $worst $worst_port]
} message]} {
  fail "the session stopped: $message"
}
finish
