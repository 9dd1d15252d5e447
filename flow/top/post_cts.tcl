set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(XCOR_SDC_FILE)
estimate_parasitics -placement

# whether a net reaches the clk port through buffers alone, with no clock gate on the way
proc ungated_clk {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] ||
        [string match port_clock_*_buffer [$inst getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc late_arrival {inst pin} {
  get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  expr {$sum / [llength $values]}
}

# taps: the outputs of the ungated tree's buffers, with their late arrival at the slow corner
proc tree_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ![ungated_clk $net]} {
      continue
    }
    lassign [$output getAvgXY] found x y
    lappend taps [list $net $x $y [late_arrival $inst Y]]
  }
  return $taps
}

# a clock pin joins the tap whose arrival, plus about 0.3 ps/um of M5 wire, comes nearest its target
proc join_tree {pin target taps {radius 150.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$distance > $radius} {
      continue
    }
    set cost [expr {abs($arrival + 0.3 * $distance - $target)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "post_cts.tcl: no tap of the clk tree within $radius um of [[$pin getInst] getName]"
  }
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $best
  return $best
}

# the builder hangs some leaves of the east end from branch points near the die's middle, where each
# branch may take only 60% of its sinks; behind the long-wire repeaters that it then adds they came
# 130 ps late, so every register leaf more than 100 um from its driver is hung again from a tap nearby
proc location {inst} {
  lassign [[$inst findITerm A] getAvgXY] found x y
  list $x $y
}

set register_leaves [dict create]
set leaf_arrivals {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![ungated_clk [[$inst findITerm CLK] getNet]]} {
    continue
  }
  set arrival [late_arrival $inst CLK]
  lappend leaf_arrivals $arrival
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict lappend register_leaves [[$driver getInst] getName] $arrival
  }
}
set leaf_target [mean $leaf_arrivals]
# taps inside the tree only, since a leaf hung on a net of registers, tiles or SRAMs would move their
# arrival too
set near_taps {}
foreach tap [tree_taps] {
  set inner 1
  foreach iterm [[lindex $tap 0] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      if {[$inst isBlock] || ![string match BUF* [[$inst getMaster] getName]]} {
        set inner 0
      }
    }
  }
  if {$inner} {
    lappend near_taps $tap
  }
}
set tap_use [dict create]
dict for {leaf arrivals} $register_leaves {
  set inst [$block findInst $leaf]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [location $inst] x y
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / [$block getDbUnitsPerMicron]}]
  if {$distance <= 100.0} {
    continue
  }
  set leaf_delay [expr {[mean $arrivals] - [late_arrival $inst A]}]
  set net [join_tree [$inst findITerm A] [expr {$leaf_target - $leaf_delay}] $near_taps 60.0]
  puts [format "post_cts.tcl: %s (%.0f um from its driver, %.1f ps off the mean) clocked from %s" $leaf \
    $distance [expr {[mean $arrivals] - $leaf_target}] [$net getName]]
  # a tap takes three such leaves at most, so that its own arrival stays near the estimate
  dict incr tap_use [$net getName]
  if {[dict get $tap_use [$net getName]] >= 3} {
    set near_taps [lsearch -all -inline -not -index 0 $near_taps $net]
  }
}
estimate_parasitics -placement

# registers: the free ones and those behind each clock gate or port buffer on clk
set free {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [ungated_clk [[$inst findITerm CLK] getNet]]} {
    lappend free [late_arrival $inst CLK]
  }
}
set register_arrival [mean $free]
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match port_clock_*_buffer [$inst getName]]} {
    set input [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    if {$input ne "NULL" && [ungated_clk $input]} {
      lappend gates $inst
    }
  }
}

# the tree builder hangs the clock gates on the tiles' macro tree, which the tiles' own insertion
# delay makes about 200 ps early, so every gate moves to the register tree at the arrival that puts
# its registers level with the free ones
set taps [tree_taps]
foreach gate $gates {
  set gated {}
  set is_gate [string match ICG* [[$gate getMaster] getName]]
  set queue [list [[$gate findITerm [expr {$is_gate ? "GCLK" : "Y"}]] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend gated [late_arrival $inst CLK]
      } elseif {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {![llength $gated]} {
    error "post_cts.tcl: [$gate getName] clocks no register"
  }
  set input_pin [expr {$is_gate ? "CLK" : "A"}]
  set gate_delay [expr {[mean $gated] - [late_arrival $gate $input_pin]}]
  set pin [$gate findITerm $input_pin]
  set net [join_tree $pin [expr {$register_arrival - $gate_delay}] $taps]
  puts [format "post_cts.tcl: %s (%d registers, %.1f ps below it) clocked from %s" [$gate getName] \
    [llength $gated] $gate_delay [$net getName]]
}

# buffers of the macro tree that fed only clock gates are left without a load
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] && [ungated_clk $net]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  if {$removed} {
    puts "post_cts.tcl: $removed clock buffers without a load removed"
  }
}
estimate_parasitics -placement

# tile clock pins
# the tree builder drives the tiles from leaf buffers up to 144 um away, which gave 20 to 240 ps of slew
# at their clock pins, while the tile's timing view takes its checks at one slew (view_slews.tcl), so
# each tile gets a buffer of its own beside its clock pin
set tile_clock_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xcor_tile"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  # just outside the tile, on the spine side where its pins are
  set outward [expr {$y - [$box yMin] < [$box yMax] - $y ? -1.5 : 1.5}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $outward}]] \
    -buffer_name tile_clock_[incr tile_clock_buffers]
}
puts "post_cts.tcl: $tile_clock_buffers tile clock pins buffered"

# SRAMs join the register tree a little ahead of the registers, which their read path into the
# accumulator needs more than their inputs do
set sram_lead 40.0
set taps [tree_taps]
foreach pin $::sram_clock_pins {
  set net [join_tree $pin [expr {$register_arrival - $sram_lead}] $taps]
  puts "post_cts.tcl: [[$pin getInst] getName] clocked from [$net getName]"
}

source $::env(XCOR_ROOT)/flow/top/scan_restitch.tcl

# the port budgets count from the mean arrival of the built tree, so the SDC is read again before repair
read_sdc $::env(XCOR_SDC_FILE)
estimate_parasitics -placement

# the platform's *xp* pattern also bars the HB delay cells, which cover a hold miss in one cell where
# buffers take three
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing_helper
detailed_placement
check_placement -verbose
