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
proc inner_taps {} {
  set found {}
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
      lappend found $tap
    }
  }
  return $found
}

set near_taps [inner_taps]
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
  set old_net [[$inst findITerm A] getNet]
  set net [join_tree [$inst findITerm A] [expr {$leaf_target - $leaf_delay}] $near_taps 60.0]

  # the leaf keeps its old driver where no tap within reach brings it nearer the mean: in top route 7
  # the taps near four east-end leaves were trunk nets, which put their registers 200 ps early
  estimate_parasitics -placement
  set now {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend now [late_arrival [$iterm getInst] CLK]
    }
  }
  set before [expr {[mean $arrivals] - $leaf_target}]
  set after [expr {[mean $now] - $leaf_target}]
  if {abs($after) >= abs($before)} {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $old_net
    puts [format "post_cts.tcl: %s (%.0f um from its driver, %.1f ps off the mean) kept, %.1f ps off from %s" \
      $leaf $distance $before $after [$net getName]]
    continue
  }
  puts [format "post_cts.tcl: %s (%.0f um from its driver, %.1f ps off the mean) clocked from %s, %.1f ps off" \
    $leaf $distance $before [$net getName] $after]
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

# SRAM clock pins
# each SRAM gets a buffer of its own beside its clock pin, because one tap that drove 21 leaf buffers
# and SRAM 3, 89 um away, reached 359.6 ps of slew at SS in clean sign-off run 3; the buffer joins the
# register tree a little ahead of the registers, which the SRAMs' read path into the accumulator needs
# more than their inputs do
set sram_lead 40.0
set sram_clock_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set box [$sram getBBox]
  set outward [expr {$x - [$box xMin] < [$box xMax] - $x ? -1.5 : 1.5}]
  set name sram_clock_[incr sram_clock_buffers]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  # a net never takes an instance's name, which Verilog and the SPEF name map share (top route 7c)
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set edge [expr {$outward < 0 ? [$box xMin] : [$box xMax]}]
  $buffer setLocation [expr {int($edge + $outward * $dbu) - ($outward < 0 ? [[$buffer getMaster] getWidth] : 0)}] $y
  $buffer setPlacementStatus PLACED

  # the tap is chosen again on the arrival that the SRAM pin gets, because the wire estimate of
  # join_tree put SRAM 0 50 ps ahead of its target on the first try; within 100 um SRAM 0 still found
  # no tap later than 35 ps ahead (top route 7), so an SRAM that stays early gets up to two more
  # buffers ahead of its own
  set target [expr {$register_arrival - $sram_lead}]
  set taps {}
  foreach tap [tree_taps] {
    if {![llength [lmap iterm [[lindex $tap 0] getITerms] {expr {[[$iterm getInst] isBlock] ? 1 : [continue]}}]]} {
      lappend taps $tap
    }
  }
  set stage $buffer
  set stages 1
  while {1} {
    set tap_target $target
    set best ""
    for {set attempt 0} {$attempt < 4} {incr attempt} {
      set net [join_tree [$stage findITerm A] $tap_target $taps 100.0]
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
      if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
        set best $net
        set best_arrival $arrival
      }
      set tap_target [expr {$tap_target + $target - $arrival}]
    }
    [$stage findITerm A] disconnect
    [$stage findITerm A] connect $best
    if {$best_arrival > $target - 10.0 || $stages == 3} {
      break
    }
    set extra [odb::dbInst_create $block $buffer_master ${name}_[incr stages]]
    set extra_net [odb::dbNet_create $block [$extra getName]_net]
    $extra_net setSigType CLOCK
    [$stage findITerm A] disconnect
    [$stage findITerm A] connect $extra_net
    [$extra findITerm Y] connect $extra_net
    lassign [$stage getLocation] stage_x stage_y
    $extra setLocation [expr {int($stage_x + $outward * 2 * [[$extra getMaster] getWidth])}] $stage_y
    $extra setPlacementStatus PLACED
    set stage $extra
  }
  puts [format "post_cts.tcl: %s clocked through %d buffers from %s, %.1f ps from its target" [$sram getName] \
    $stages [$best getName] [expr {$best_arrival - $target}]]
}
estimate_parasitics -placement

# leaf span
# a BUFx24 leaf whose registers all lay within 45 um of it gave at most 33 ps of clock slew at TT in
# clean sign-off run 3 (clknet_leaf_115_clk_regs, 22 registers up to 44.8 um away, 30.3 ps), while one
# whose 13 registers spread over 90 um gave 82.4 ps, so registers farther than 45 um from their leaf
# buffer move to new leaf buffers, one for each group no wider than 40 um, against a target of 55 ps
set leaf_reach 45.0
set group_width 40.0

# the port groups' trees split only registers farther than 80 um, since their skew counts against the
# port budgets: in top route 7c a split of u_ingest/in_ready, 69 um from its leaf, put it 35 ps later at
# SS than unsplit in top route 8, where it met the slew limit, as did u_ingest/bus_valid at 67 um;
# u_solver/gain_valid, 104 um from its leaf, reached 76.9 ps at TT unsplit in top route 8, and split in
# 7c it landed within 6 ps of the gains registers at SS (664.4 ps against 666.3 to 670.3)
set port_leaf_reach 80.0
proc on_port_tree {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match port_clock_*_buffer [$inst getName]]} {
      return 1
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set leaf_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set split_leaves 0
set near_taps [inner_taps]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set reach [expr {[on_port_tree $net] ? $port_leaf_reach : $leaf_reach}]
  lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst || ![string match SDFH* [[$sink getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
  }
  # the farthest registers also go where the builder gave a leaf more than the SDC's fanout of 32
  # (33 on clkbuf_leaf_5_u_ingest/set_clock in top route 7c)
  set far {}
  set kept [llength [$net getITerms]]
  foreach item [lsort -real -decreasing -index 3 $sinks] {
    if {[lindex $item 3] > $reach || $kept > 33} {
      lappend far [lrange $item 0 2]
      incr kept -1
    }
  }
  if {![llength $far]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set leaf_arrival [late_arrival $inst A]
  set groups {}
  set group {}
  foreach item [lsort -real -index 1 $far] {
    if {[llength $group] && [lindex $item 1] - [lindex $group 0 1] > $group_width} {
      lappend groups $group
      set group {}
    }
    lappend group $item
  }
  lappend groups $group
  foreach group $groups {
    set name leaf_split_[incr split_leaves]
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set split_net [odb::dbNet_create $block ${name}_net]
    $split_net setSigType CLOCK
    [$buffer findITerm Y] connect $split_net
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $split_net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    $buffer setLocation [expr {int($sum_x / $count * $dbu)}] [expr {int($sum_y / $count * $dbu)}]
    $buffer setPlacementStatus PLACED
    # a leaf of the free tree joins the tap nearest its leaf buffer's arrival; one behind a clock gate
    # or port buffer hangs beside its leaf buffer, on the same net
    if {![ungated_clk $input_net] ||
        [catch {join_tree [$buffer findITerm A] $leaf_arrival $near_taps 60.0} tap]} {
      [$buffer findITerm A] connect $input_net
      set tap $input_net
    }
    puts [format "post_cts.tcl: %d registers of %s moved to %s on %s" $count [$net getName] $name [$tap getName]]
  }
}
puts "post_cts.tcl: $split_leaves leaf buffers added for far registers"
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 &&
      ![llength [$net getBTerms]]} {
    puts "post_cts.tcl: [$inst getName] drives nothing after the split and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement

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
