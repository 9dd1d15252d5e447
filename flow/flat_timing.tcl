set started [clock seconds]
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "fail: $reason"
}

proc finish {} {
  set peak unknown
  if {![catch {open /proc/self/status} status]} {
    if {[regexp {VmHWM:\s+(\d+)} [read $status] -> kilobytes]} {
      set peak "[expr {$kilobytes / 1024}] MB"
    }
    close $status
  }
  puts "\nsession: [expr {[clock seconds] - $::started}] s, peak memory $peak"
  foreach reason $::failures {
    puts "fail: $reason"
  }
  if {[llength $::failures]} {
    puts "FLAT FAIL"
    exit 1
  }
  puts "FLAT PASS"
  exit 0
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

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# a command that stops the session fails it too, so that the last line is always the verdict
if {[catch {
  # inputs
  foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF CORNER} {
    if {![info exists env($name)]} {
      fail "$name is not set"
    }
  }
  if {[llength $failures]} {
    finish
  }
  set corner [string toupper $env(CORNER)]
  if {$corner ni {SS FF}} {
    fail "CORNER is '$env(CORNER)', not SS or FF"
    finish
  }
  set ::SIGNOFF_MODE [expr {[info exists env(MODE)] && $env(MODE) ne "" ? $env(MODE) : "func"}]
  puts "flat timing of xcor_top and its tiles at $corner in mode $::SIGNOFF_MODE"
  foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
    set path $env($name)
    if {$path eq "" && $name in {TOP_SPEF TILE_SPEF}} {
      continue
    }
    if {![file isfile $path] || ![file readable $path]} {
      fail "$name '$path' can't be read"
    } else {
      puts "$name $path"
    }
  }
  if {[llength $failures]} {
    finish
  }

  # an empty SPEF variable times that level's wires as ideal, so the session goes on for its figures but can't pass
  set spef(top) $env(TOP_SPEF)
  set spef(tile) $env(TILE_SPEF)
  foreach level {top tile} {
    if {$spef($level) eq ""} {
      fail "no $level parasitics given: the $level's wires are timed as ideal"
    }
  }

  # libraries
  suppress_msg 1212
  set flow_home [expr {[info exists env(FLOW_HOME)] && $env(FLOW_HOME) ne "" ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  set patterns {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend patterns asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*
    }
  }
  # RVT serves the port drivers alone, and the SRAM has only a typical view, which the SDC derates
  lappend patterns asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib* fakeram_256x64.lib
  foreach pattern $patterns {
    set found [glob -nocomplain -directory $lib_dir $pattern]
    if {[llength $found] != 1} {
      fail "$lib_dir/$pattern matches [llength $found] files"
      finish
    }
    if {![read_step "read_liberty $found" [list read_liberty $found]]} {
      finish
    }
  }

  # netlists
  foreach name {TOP_NETLIST TILE_NETLIST} {
    if {![read_step "read_verilog $env($name)" [list read_verilog $env($name)]]} {
      finish
    }
  }
  if {![read_step "link_design xcor_top" {link_design -no_black_boxes xcor_top}]} {
    finish
  }
  set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == xcor_tile" *] {get_full_name $cell}]]
  puts "linked: [sta::network_leaf_instance_count] leaf instances, [llength $tiles] tiles"
  if {[llength $tiles] != 12} {
    fail "the top holds [llength $tiles] xcor_tile instances, not 12"
    finish
  }

  # a pin belongs to the tile whose name begins its path, else to the top
  proc level_of {name} {
    set head [string map {\\ {}} [lindex [split $name /] 0]]
    expr {$head in $::tiles ? $head : "top"}
  }

  # a net that reaches a tile port takes its parasitics from both SPEFs, so it is counted as a boundary net
  set boundary {}
  foreach tile $tiles {
    foreach port_pin [get_pins $tile/*] {
      set connected [$port_pin connected_pin_iterator]
      while {[$connected has_next]} {
        set pin [$connected next]
        if {[$pin is_driver]} {
          dict set boundary $pin 1
        }
      }
      $connected finish
    }
  }

  # drivers listed by the annotation report, sorted by level and kind: a driver with no network is unannotated,
  # one whose network misses loads is partial, and an output that drives no net (the tree's dummy loads) is open
  proc annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set lines [split [sta::redirect_string_end] \n]
    set counts {}
    foreach level [concat top $::tiles boundary] {
      dict set counts $level {unannotated 0 partial 0 open 0}
    }
    set section ""
    foreach line $lines {
      if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
      }
      if {![regexp {^ (\S+)} $line -> driver]} {
        continue
      }
      set pin [sta::find_pin $driver]
      set kind [expr {$section eq "unannotated" ? "unannotated" : "partial"}]
      if {$pin ne "NULL" && ![$pin is_top_level_port] && [$pin net] eq "NULL"} {
        set kind open
      }
      set level [expr {[dict exists $::boundary $pin] ? "boundary" : [level_of $driver]}]
      dict update counts $level entry {
        dict incr entry $kind
      }
    }
    return $counts
  }

  # before any parasitics are read, every driver is listed, which counts each level's nets
  set open_outputs 0
  dict for {level entry} [annotation] {
    set nets($level) [dict get $entry unannotated]
    incr open_outputs [dict get $entry open]
  }

  # parasitics
  # the top's SPEF is read first, because each tile's SPEF adds its side of a boundary net to the top's network of
  # that net, and a later top SPEF would replace the whole network
  if {$spef(top) ne ""} {
    if {![read_step "read_spef $spef(top)" [list read_spef $spef(top)]]} {
      finish
    }
  }
  if {$spef(tile) ne ""} {
    foreach tile $tiles {
      if {![read_step "read_spef -path $tile" [list read_spef -path $tile $spef(tile)]]} {
        finish
      }
    }
  }

  # annotation
  puts "\n[format {%-18s %8s %10s %12s %8s} level nets annotated unannotated partial]"
  set total 0
  set annotated_total 0
  dict for {level entry} [annotation] {
    dict with entry {
      set annotated [expr {$nets($level) - $unannotated - $partial}]
      puts [format {%-18s %8d %10d %12d %8d} $level $nets($level) $annotated $unannotated $partial]
      incr total $nets($level)
      incr annotated_total $annotated
      switch -- $level {
        top { set given [expr {$spef(top) ne ""}] }
        boundary { set given [expr {$spef(top) ne "" && $spef(tile) ne ""}] }
        default { set given [expr {$spef(tile) ne ""}] }
      }
      if {$given && $unannotated + $partial} {
        fail "$level: [expr {$unannotated + $partial}] nets not fully annotated"
      }
    }
  }
  puts "annotated nets: $annotated_total of $total ($open_outputs outputs drive no net)"

  # constraints
  # the SDC propagates the clocks once the tree is built, and counts the port budgets from the register nearest
  # the mean clock arrival of the top's own registers, which the top's sign-off run names in its SDC of this
  # mode and corner
  if {![info exists env(TOP_REFERENCE_SDC)] || ![file readable $env(TOP_REFERENCE_SDC)]} {
    fail "TOP_REFERENCE_SDC '[expr {[info exists env(TOP_REFERENCE_SDC)] ? $env(TOP_REFERENCE_SDC) : ""}]' can't be read"
    finish
  }
  set stream [open $env(TOP_REFERENCE_SDC)]
  set lines [read $stream]
  close $stream
  foreach clock {clk reg_clk} {
    set pattern [format {set_input_delay [^\n]*-clock \[get_clocks \{%s\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
    if {![regexp $pattern $lines -> pin]} {
      fail "TOP_REFERENCE_SDC names no reference pin of $clock"
      finish
    }
    set ::port_reference($clock) $pin
    puts "reference pin of $clock: $pin"
  }
  set ::clock_tree_built 1
  set sdc [file join [file dirname [file normalize [info script]]] top xcor_top.sdc]
  if {![read_step "source $sdc" [list source $sdc]]} {
    finish
  }
  sta::redirect_string_begin
  check_setup -verbose
  set unchecked [string trim [sta::redirect_string_end]]
  if {$unchecked ne ""} {
    puts $unchecked
    fail "check_setup is not clean"
  }

  # slack
  puts ""
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set name [string toupper $check]_TARGET_PS
    set target [expr {[info exists env($name)] && $env($name) ne "" ? $env($name) : 0}]
    puts "$check WNS [ps $worst] ps, TNS [ps [sta::total_negative_slack_cmd $side]] ps, target $target ps"
    if {$worst < 0} {
      fail "$check WNS [ps $worst] ps at $corner"
    } elseif {$worst * 1e12 < $target} {
      fail "$check WNS [ps $worst] ps, under the target of $target ps at $corner"
    }
  }
  foreach {check side} {setup max hold min} {
    puts "\nworst $check endpoints"
    report_checks -path_delay $side -group_path_count 10 -format end -digits 1
    report_checks -path_delay $side -format full_clock_expanded -digits 1
  }

  # paths across the tile boundaries
  # clk is left out, since the tiles' clock paths are shown with each path below
  set inputs {}
  set outputs {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }
  foreach {direction pins} [list "into the tiles" $inputs "out of the tiles" $outputs] {
    foreach {check side} {setup max hold min} {
      puts "\nworst $check paths $direction"
      report_checks -path_delay $side -through $pins -group_path_count 3 -format full_clock_expanded -digits 1
    }
  }

  # paths inside the tiles, and the latency of clk at their registers
  foreach pin [all_registers -clock clk -clock_pins] {
    dict lappend clock_pins [level_of [get_full_name $pin]] $pin
  }
  foreach pin [all_registers -data_pins] {
    dict lappend data_pins [level_of [get_full_name $pin]] $pin
  }
  puts "\n[format {%-18s %10s %10s %10s %10s} level early_ps late_ps setup_ps hold_ps]"
  set worst_inside {max {} min {}}
  foreach tile [concat $tiles top] {
    set early {}
    set late {}
    foreach pin [dict get $clock_pins $tile] {
      set vertex [lindex [$pin vertices] 0]
      foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path ne "NULL"} {
          lappend [expr {$side eq "min" ? "early" : "late"}] [$path arrival]
        }
      }
    }
    set row [list $tile [ps [tcl::mathfunc::min {*}$early]] [ps [tcl::mathfunc::max {*}$late]]]

    # the tiles register every port, so a path that starts outside ends at a port register and is shown above
    foreach side {max min} {
      set slack ""
      if {$tile ne "top"} {
        set ends [find_timing_paths -to [dict get $data_pins $tile] -path_delay $side -group_path_count 200 \
          -endpoint_path_count 1 -sort_by_slack]
        foreach end $ends {
          if {[level_of [get_full_name [get_property $end startpoint]]] eq $tile} {
            set slack [$end slack]
            set worst [dict get $worst_inside $side]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
              dict set worst_inside $side [list $slack [get_property $end endpoint]]
            }
            break
          }
        }
      }
      lappend row [expr {$slack eq "" ? "-" : [ps $slack]}]
    }
    puts [format {%-18s %10s %10s %10s %10s} {*}$row]
  }
  foreach {check side} {setup max hold min} {
    set worst [dict get $worst_inside $side]
    if {$worst eq ""} {
      fail "no $check path found inside a tile"
      continue
    }
    puts "\nworst $check path inside a tile"
    report_checks -path_delay $side -to [lindex $worst 1] -format full_clock_expanded -digits 1
  }
} message]} {
  fail "stopped: $message"
}
finish
