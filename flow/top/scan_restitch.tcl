# the chains were stitched by location before the tree existed, so neighbours in a chain often sit on
# leaf nets whose arrivals differ by up to 200 ps, and every such hop needs hold buffers; once the tree
# is built each chain is ordered again by leaf net, and within 30 um strips from west to east the leaf
# nets follow in falling order of arrival, so that only the hops between strips can capture late
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# the scan flop whose SI a net reaches, through buffers
proc chain_successor {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
        return $inst
      }
      if {[is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# the flop that drives scan_out, through buffers
proc chain_tail {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_restitch.tcl: [$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      error "scan_restitch.tcl: [$bterm getName] is driven by [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc chain_members {block chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set flop [chain_successor $net]] ne ""} {
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $members] > 100000} {
      error "scan_restitch.tcl: chain $chain does not end"
    }
  }
  set head [[[lindex $members 0] findITerm SI] getNet]
  set last [chain_tail [$block findBTerm "scan_out\[$chain\]"]]
  if {$last ne [lindex $members end]} {
    error "scan_restitch.tcl: chain $chain ends on [$last getName], traced to [[lindex $members end] getName]"
  }
  return [list $head $members]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# nearest neighbour walk through one leaf net's flops, from the last location of the chain
proc walk_group {insts x y} {
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $insts {
      lassign [location $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    lappend order $inst
    lassign [location $inst] x y
  }
  return $order
}

proc restitch {block chain strip_width} {
  lassign [chain_members $block $chain] head members

  # the chain's last flop stays last and keeps its path to scan_out, since it is a port register of
  # scan_out on a port tree (u_solver/gain_data[31] and u_regport/reg_rdata[11]); in clean sign-off run 3
  # a flop from the inner tree put there was 70 ps off the port registers' mean, and moving the port
  # left its old net, which also fed gain_data[31], under the port's name
  set tail [lindex $members end]
  if {[string match *sync_stage1* [$tail getName]]} {
    error "scan_restitch.tcl: chain $chain ends on the synchronizer stage [$tail getName]"
  }

  # leaf nets with their mean late arrival and centroid
  set groups [dict create]
  foreach flop [lrange $members 0 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {leaf flops} $groups {
    set arrival 0.0
    set sum_x 0.0
    foreach flop $flops {
      set arrival [expr {$arrival + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
      set sum_x [expr {$sum_x + [lindex [location $flop] 0]}]
    }
    set count [llength $flops]
    set strip [expr {int($sum_x / $count / $strip_width)}]
    lappend keyed [list $strip [expr {$arrival / $count}] $leaf]
  }

  set order {}
  lassign [location [lindex $members 0]] x y
  foreach item [lsort -integer -index 0 [lsort -real -decreasing -index 1 $keyed]] {
    set walked [walk_group [dict get $groups [lindex $item 2]] $x $y]
    lappend order {*}$walked
    lassign [location [lindex $walked end]] x y
  }
  lappend order $tail

  # rewire: scan_in's net to the first SI, and each QN to the next SI
  set net $head
  foreach flop $order {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$flop findITerm QN] getNet]
  }
  puts [format "scan_restitch.tcl: chain %d, %d flops on %d leaf nets" $chain [llength $order] [llength $keyed]]
}

restitch $block 0 [expr {30 * $dbu}]
restitch $block 1 [expr {30 * $dbu}]

# buffers that fed only the old shift path
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  if {$removed} {
    puts "scan_restitch.tcl: $removed buffers without a load removed"
  }
}
