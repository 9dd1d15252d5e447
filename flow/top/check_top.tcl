set vt_script [file join [file dirname [file dirname [file normalize [info script]]]] vt_count.tcl]
set failures 0

# each target prints its figures under its own name, and a target that stops on an error has failed
proc check {name body} {
  set ::item $name
  if {[catch {uplevel #0 $body} message] == 1} {
    regsub {^can't read "(\w+)": no such variable$} $message {no \1 from the targets above} message
    fail "cannot run: $message"
  }
}

proc fail {message} {
  puts "FAIL $::item: $message"
  incr ::failures
}

proc report {message} {
  puts "$::item: $message"
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc west_to_east {instances} {
  set keyed {}
  foreach inst $instances {
    lappend keyed [list [[$inst getBBox] xMin] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# the die edge that a shape lies on, or none
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  foreach {side coordinate} [list west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
      south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] {
    if {$coordinate} {
      return $side
    }
  }
  return none
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set item database
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  fail "cannot read $::env(CHECK_ODB): $message"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "database: $::env(CHECK_ODB), die [microns [$die dx]] x [microns [$die dy]] um"

set columns $::env(TILE_COLUMNS)
set limit [expr {round($::env(CHANNEL_LIMIT) * $dbu)}]
set tiles [instances_of xcor_tile]
set srams [instances_of fakeram_256x64]

# tile rows, order and mirroring
check tiles {
  if {[llength $tiles] != 2 * $columns} {
    fail "[llength $tiles] xcor_tile instances, the array has [expr {2 * $columns}]"
    return
  }
  set statuses {}
  foreach inst $tiles {
    lappend statuses [$inst getPlacementStatus]
    if {![$inst isFixed]} {
      fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  }
  report "[llength $tiles] xcor_tile instances, placement [lsort -unique $statuses]"

  set by_height {}
  foreach inst $tiles {
    set box [$inst getBBox]
    lappend by_height [list [expr {[$box yMin] + [$box yMax]}] $inst]
  }
  set by_height [lsort -integer -index 0 $by_height]
  set south_row [west_to_east [lmap entry [lrange $by_height 0 $columns-1] {lindex $entry 1}]]
  set north_row [west_to_east [lmap entry [lrange $by_height $columns end] {lindex $entry 1}]]

  foreach row {north south} {
    set bottoms [lsort -unique -integer [lmap inst [set ${row}_row] {[$inst getBBox] yMin}]]
    if {[llength $bottoms] != 1} {
      fail "$row row not aligned: tiles at y [lmap y $bottoms {microns $y}] um"
    }
    set orientations($row) [lsort -unique [lmap inst [set ${row}_row] {$inst getOrient}]]
    set names($row) [lmap inst [set ${row}_row] {
      expr {[regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index] ? $index : [$inst getName]}
    }]
  }
  set south_top [tcl::mathfunc::max {*}[lmap inst $south_row {[$inst getBBox] yMax}]]
  set north_bottom [tcl::mathfunc::min {*}[lmap inst $north_row {[$inst getBBox] yMin}]]
  if {$north_bottom < $south_top} {
    fail "the rows overlap: north row from y [microns $north_bottom] um, south row up to [microns $south_top] um"
  }
  report "north row tiles $names(north) at y [microns [[[lindex $north_row 0] getBBox] yMin]] um,\
    south row tiles $names(south) at y [microns [[[lindex $south_row 0] getBBox] yMin]] um, west to east"
  set expected_north {}
  set expected_south {}
  for {set i 0} {$i < $columns} {incr i} {
    lappend expected_north $i
    lappend expected_south [expr {$i + $columns}]
  }
  if {$names(north) ne $expected_north || $names(south) ne $expected_south} {
    fail "the rows should hold tiles 0 to [expr {$columns - 1}] north and $columns to [expr {2 * $columns - 1}]\
      south, west to east"
  }

  set column_offset 0
  foreach north $north_row south $south_row {
    set column_offset [expr {max($column_offset, abs([[$north getBBox] xMin] - [[$south getBBox] xMin]))}]
  }
  report "columns aligned within [microns $column_offset] um"
  if {$column_offset} {
    fail "a north tile and the south tile of its column are [microns $column_offset] um apart in x"
  }

  set mirrored {R0 MX MX R0 MY R180 R180 MY}
  report "orientation north $orientations(north), south $orientations(south)"
  if {[llength $orientations(north)] != 1 || [llength $orientations(south)] != 1} {
    fail "each row should have one orientation"
  } elseif {![dict exists $mirrored $orientations(north)] \
      || [dict get $mirrored $orientations(north)] ne $orientations(south)} {
    fail "the south row is $orientations(south), not the north row's $orientations(north) mirrored about the x axis"
  }
}

# tile pins facing the spine
check tile_pins {
  set pins 0
  set away 0
  foreach row {north south} side {yMin yMax} {
    foreach inst [set ${row}_row] {
      set edge [[$inst getBBox] $side]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        incr pins
        if {[[$iterm getBBox] $side] != $edge} {
          incr away
        }
      }
    }
  }
  report "$pins tile signal pins, [expr {$pins - $away}] on the edge facing the spine"
  if {$away} {
    fail "$away tile signal pins are not on the edge facing the spine"
  }
}

# the spine is the stretch of cell rows between the tile rows that runs the array's whole length
check spine {
  if {![llength $tiles]} {
    fail "no xcor_tile to find the spine between"
    return
  }
  set array_west [tcl::mathfunc::min {*}[lmap inst $tiles {[$inst getBBox] xMin}]]
  set array_east [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] xMax}]]
  set spine_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $array_west && [$box xMax] >= $array_east && [$box yMin] >= $south_top \
        && [$box yMax] <= $north_bottom} {
      if {!$spine_rows} {
        set spine_bottom [$box yMin]
        set spine_top [$box yMax]
      }
      set spine_bottom [expr {min($spine_bottom, [$box yMin])}]
      set spine_top [expr {max($spine_top, [$box yMax])}]
      incr spine_rows
    }
  }
  if {!$spine_rows} {
    fail "no cell row between the tile rows runs the length of the array"
    return
  }
  report "$spine_rows cell rows from y [microns $spine_bottom] to [microns $spine_top] um,\
    [microns [expr {$spine_top - $spine_bottom}]] um high, [microns [expr {$north_bottom - $south_top}]] um between\
    the tile rows"
}

# plain channels: tile to tile, tile to the spine's rows, and each row's east tile to the SRAMs
check channels {
  set channels {}
  foreach row [list $north_row $south_row] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      lappend channels [list tiles [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}] \
        "between [$west getName] and [$east getName]"]
    }
  }
  foreach inst $north_row {
    lappend channels [list spine [expr {[[$inst getBBox] yMin] - $spine_top}] "between the spine and [$inst getName]"]
  }
  foreach inst $south_row {
    lappend channels [list spine [expr {$spine_bottom - [[$inst getBBox] yMax]}] "between [$inst getName] and the spine"]
  }
  if {![llength $srams]} {
    fail "no fakeram_256x64 east of the array to measure the east channels to"
  } else {
    set sram_west [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]
    foreach row [list $north_row $south_row] {
      set inst [lindex $row end]
      lappend channels [list SRAMs [expr {$sram_west - [[$inst getBBox] xMax]}] "between [$inst getName] and the SRAMs"]
    }
  }
  foreach kind {tiles spine SRAMs} {
    set widths [lmap channel [lsearch -all -inline -index 0 $channels $kind] {lindex $channel 1}]
    if {[llength $widths]} {
      report "[llength $widths] channels to $kind, [microns [tcl::mathfunc::min {*}$widths]] to\
        [microns [tcl::mathfunc::max {*}$widths]] um wide, limit $::env(CHANNEL_LIMIT) um"
    }
  }
  foreach channel $channels {
    lassign $channel kind width where
    if {$width > $limit} {
      fail "[microns $width] um $where, limit $::env(CHANNEL_LIMIT) um"
    } elseif {$width < 0} {
      fail "overlap of [microns [expr {-$width}]] um $where"
    }
  }
}

# east end
check east_end {
  if {[llength $srams] != $::env(SRAM_COUNT)} {
    fail "[llength $srams] fakeram_256x64 instances, the store has $::env(SRAM_COUNT)"
  }
  foreach inst $srams {
    if {![$inst isFixed]} {
      fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[[$inst getBBox] xMin] < $array_east} {
      fail "[$inst getName] at x [microns [[$inst getBBox] xMin]] um, west of the array's east edge at\
        [microns $array_east] um"
    }
  }
  set sram_west [tcl::mathfunc::min [$die xMax] {*}[lmap inst $srams {[$inst getBBox] xMin}]]
  set solver_cells 0
  set solver_west [$die xMax]
  foreach inst [$block getInsts] {
    if {![string match u_solver/* [$inst getName]]} {
      continue
    }
    incr solver_cells
    if {![$inst isPlaced]} {
      fail "[$inst getName] is not placed"
    }
    set solver_west [expr {min($solver_west, [[$inst getBBox] xMin])}]
  }
  report "array's east edge at x [microns $array_east] um, [llength $srams] SRAMs from x\
    [microns $sram_west] um, $solver_cells solver cells from x [microns $solver_west] um"
  if {!$solver_cells} {
    fail "no instance under u_solver"
  } elseif {$solver_west < $array_east} {
    fail "solver cells reach x [microns $solver_west] um, west of the array's east edge"
  }

  set sram_columns [lsort -unique -integer [lmap inst $srams {[$inst getBBox] xMin}]]
  if {[llength $sram_columns] != 2} {
    fail "SRAMs in [llength $sram_columns] columns, the plan has two"
    return
  }
  set turned 0
  foreach inst $srams {
    set box [$inst getBBox]
    set side [expr {[$box xMin] == [lindex $sram_columns 0] ? "xMax" : "xMin"}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [[$iterm getBBox] $side] != [$box $side]} {
        incr turned
      }
    }
  }
  report "SRAM columns at x [microns [lindex $sram_columns 0]] and [microns [lindex $sram_columns 1]] um"
  if {$turned} {
    fail "$turned SRAM signal pins do not face the other column"
  }
}

# pin sides: the first pattern that a port matches gives its edge
check pins {
  set sides {in_* west gain_* east reg_* east clk north rst_n north scan_* any}
  set middle_west [[[lindex $north_row [expr {$columns / 2 - 1}]] getBBox] xMin]
  set middle_east [[[lindex $north_row [expr {$columns / 2}]] getBBox] xMax]
  set ingest_y {}
  set pin_counts {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set wanted $side
        set group $pattern
        break
      }
    }
    if {$wanted eq ""} {
      fail "$name has no side in the plan"
      continue
    }
    set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
    if {![llength $boxes]} {
      fail "$name has no pin"
      continue
    }
    foreach box $boxes {
      set edge [edge_of $box]
      dict incr pin_counts "$group $edge"
      if {$edge eq "none" || ($wanted ne "any" && $edge ne $wanted)} {
        fail "$name on the $edge edge at ([microns [$box xMin]], [microns [$box yMin]]) um, wanted $wanted"
      }
      if {$wanted eq "north"} {
        report "$name at x [microns [$box xMin]] um, middle two north tiles from [microns $middle_west] to\
          [microns $middle_east] um"
        if {[$box xMin] < $middle_west || [$box xMax] > $middle_east} {
          fail "$name is outside the middle two north tiles"
        }
      }
      if {$group eq "in_*"} {
        lappend ingest_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
  }
  dict for {key count} $pin_counts {
    report "[lindex $key 0] $count on the [lindex $key 1] edge"
  }
  if {[llength $ingest_y]} {
    set ingest_centre [expr {round([tcl::mathop::+ {*}$ingest_y] / [llength $ingest_y])}]
    report "in_* centred at y [microns $ingest_centre] um, spine from [microns $spine_bottom] to [microns $spine_top] um"
    if {$ingest_centre < $spine_bottom || $ingest_centre > $spine_top} {
      fail "the ingest pins are centred at y [microns $ingest_centre] um, off the spine"
    }
  }
}

# routing layer settings
check layer_settings {
  set config [open $::env(FLOW_CONFIG)]
  set settings [read $config]
  close $config
  foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![regexp -line "^export $setting\\s*=\\s*(\\S+)\\s*\$" $settings -> flow_layer($setting)]} {
      fail "$::env(FLOW_CONFIG) sets no $setting"
      return
    }
  }
  report "MIN_ROUTING_LAYER $flow_layer(MIN_ROUTING_LAYER), MAX_ROUTING_LAYER $flow_layer(MAX_ROUTING_LAYER)\
    in $::env(FLOW_CONFIG), target $::env(MAX_ROUTING_LAYER)"
  if {$flow_layer(MAX_ROUTING_LAYER) ne $::env(MAX_ROUTING_LAYER)} {
    fail "MAX_ROUTING_LAYER is $flow_layer(MAX_ROUTING_LAYER), target $::env(MAX_ROUTING_LAYER)"
  }
  if {[[$tech findLayer $flow_layer(MIN_ROUTING_LAYER)] getRoutingLevel] \
      > [[$tech findLayer $flow_layer(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    fail "MIN_ROUTING_LAYER $flow_layer(MIN_ROUTING_LAYER) is above MAX_ROUTING_LAYER"
  }
}

# signal pins and routes
check signal_layers {
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set high_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          incr high_pins
        }
      }
    }
  }
  if {$high_pins} {
    fail "$high_pins signal pin shapes above $::env(MAX_ROUTING_LAYER)"
  }

  # vias count at their upper layer
  set routed_nets 0
  set shapes 0
  set high_shapes 0
  set highest 0
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set levels {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend levels [[$box getTechLayer] getRoutingLevel]
        } elseif {[$box getTechVia] ne "NULL"} {
          lappend levels [[[$box getTechVia] getTopLayer] getRoutingLevel]
        } else {
          lappend levels [[[$box getBlockVia] getTopLayer] getRoutingLevel]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
          set box [odb::dbWirePathShape_shape_get $shape]
          if {![$box isVia]} {
            lappend levels [[$box getTechLayer] getRoutingLevel]
          } elseif {[$box getTechVia] ne "NULL"} {
            lappend levels [[[$box getTechVia] getTopLayer] getRoutingLevel]
          } else {
            lappend levels [[[$box getVia] getTopLayer] getRoutingLevel]
          }
        }
      }
    }
    if {![llength $levels]} {
      continue
    }
    incr routed_nets
    foreach level $levels {
      incr shapes
      set highest [expr {max($highest, $level)}]
      if {$level > $top_level} {
        incr high_shapes
      }
    }
  }
  if {!$routed_nets} {
    report "placed database: no signal wires, so the flow's layer settings stand for the routing"
    return
  }
  report "$routed_nets signal nets with $shapes wire and via shapes, highest M$highest, limit $::env(MAX_ROUTING_LAYER)"
  if {$high_shapes} {
    fail "$high_shapes signal wire and via shapes above $::env(MAX_ROUTING_LAYER)"
  }
}

# supply straps over the macros
check supply_straps {
  set macros [concat $tiles $srams]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach layer $::env(SUPPLY_LAYERS) {
      set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
      set spans {}
      set straps {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
            lappend straps $box
            lappend spans [expr {$horizontal ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
          }
        }
      }
      if {![llength $straps]} {
        fail "[$net getName] has no strap on $layer"
        continue
      }
      set reach [expr {$horizontal ? [list [$die yMin] [$die yMax]] : [list [$die xMin] [$die xMax]]}]
      set covered [lindex $reach 0]
      set widest 0
      foreach span [lsort -integer -index 0 $spans] {
        set widest [expr {max($widest, [lindex $span 0] - $covered)}]
        set covered [expr {max($covered, [lindex $span 1])}]
      }
      set widest [expr {max($widest, [lindex $reach 1] - $covered)}]
      set bare 0
      foreach inst $macros {
        set box [$inst getBBox]
        set crossed 0
        foreach strap $straps {
          if {[overlaps $strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            set crossed 1
            break
          }
        }
        if {!$crossed} {
          incr bare
        }
      }
      report "[$net getName] $layer: [llength $straps] straps, widest gap [microns $widest] um,\
        [expr {[llength $macros] - $bare}] of [llength $macros] macros crossed"
      if {$bare} {
        fail "$bare macros with no [$net getName] strap on $layer over them"
      }
    }
  }
}

# the tile's abstract leaves the band next to its pin edge free on the band layer, and the top puts no
# supply shape in that band over any tile
check tile_band {
  set master [[ord::get_db] findMaster xcor_tile]
  if {$master eq "NULL"} {
    fail "no xcor_tile abstract in the database"
    return
  }
  set height [$master getHeight]
  set pin_edges {}
  set free $height
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          dict incr pin_edges [expr {[$geometry yMin] == 0 ? "south" : ([$geometry yMax] == $height ? "north" : "other")}]
        }
        if {[[$geometry getTechLayer] getName] eq $::env(BAND_LAYER)} {
          set free [expr {min($free, [$geometry yMin])}]
        }
      }
    }
  }
  if {[dict keys $pin_edges] ne "south"} {
    fail "xcor_tile signal pins are not all on its south edge: $pin_edges"
    return
  }
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq $::env(BAND_LAYER)} {
      set free [expr {min($free, [$obstruction yMin])}]
    }
  }
  report "xcor_tile keeps $::env(BAND_LAYER) free for [microns $free] of [microns $height] um from its pin edge\
    ([format %.4f [expr {double($free) / $height}]], target $::env(BAND_FRACTION))"
  if {$free < $::env(BAND_FRACTION) * $height} {
    fail "the tile's $::env(BAND_LAYER) band is [microns $free] um deep, under $::env(BAND_FRACTION) of [microns $height] um"
  }

  set band [expr {round($::env(BAND_FRACTION) * $height)}]
  set intruders 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {$::env(BAND_LAYER) ni $layers} {
          continue
        }
        foreach row {north south} {
          foreach inst [set ${row}_row] {
            set tile [$inst getBBox]
            if {$row eq "north"} {
              set hit [overlaps $box [$tile xMin] [$tile yMin] [$tile xMax] [expr {[$tile yMin] + $band}]]
            } else {
              set hit [overlaps $box [$tile xMin] [expr {[$tile yMax] - $band}] [$tile xMax] [$tile yMax]]
            }
            if {$hit} {
              incr intruders
            }
          }
        }
      }
    }
  }
  report "$intruders supply shapes on $::env(BAND_LAYER) in the bands over the [llength $tiles] tiles"
  if {$intruders} {
    fail "$intruders supply shapes of the top on $::env(BAND_LAYER) in the tiles' bands"
  }
}

# tile abstract layers
check tile_layers {
  set master [[ord::get_db] findMaster xcor_tile]
  if {$master eq "NULL"} {
    fail "no xcor_tile abstract in the database"
    return
  }
  set highest 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set highest [expr {max($highest, [[$geometry getTechLayer] getRoutingLevel])}]
      }
    }
  }
  foreach obstruction [$master getObstructions] {
    set highest [expr {max($highest, [[$obstruction getTechLayer] getRoutingLevel])}]
  }
  report "xcor_tile abstract up to M$highest, limit $::env(TILE_MAX_LAYER)"
  if {$highest > [[$tech findLayer $::env(TILE_MAX_LAYER)] getRoutingLevel]} {
    fail "the tile's abstract reaches M$highest, above $::env(TILE_MAX_LAYER)"
  }
}

# SLVT share
check slvt {
  set status [catch {exec openroad -no_init -no_splash -exit -threads 1 $vt_script 2>@1} output]
  set summary [lsearch -all -inline -regexp [split $output \n] {^(FAIL|vt_count:)}]
  if {![llength $summary]} {
    fail "vt_count.tcl gave no figure: [lrange [split $output \n] end-3 end]"
  } elseif {$status || [string match FAIL* [lindex $summary 0]]} {
    fail [regsub {^FAIL } [lindex $summary 0] {}]
  } else {
    report [regsub {^vt_count: } [lindex $summary 0] {}]
  }
}

# hold cells, counted by the names that hold repair and the ECO rounds give them: hold (repair_timing),
# eco_hold_ (eco.tcl), port_skew_hold_ (port_skew.tcl) and port_hold_ (port_hold.tcl)
check hold_cells {
  set hold_cells 0
  foreach inst [$block getInsts] {
    if {[regexp {^(hold|eco_hold_|port_skew_hold_|port_hold_)\d+$} [$inst getName]]} {
      incr hold_cells
    }
  }
  report "$hold_cells, limit $::env(HOLD_CELL_LIMIT)"
  if {$hold_cells > $::env(HOLD_CELL_LIMIT)} {
    fail "$hold_cells hold cells, limit $::env(HOLD_CELL_LIMIT)"
  }
}

if {$failures} {
  puts "check_top: $failures failures on $::env(CHECK_ODB)"
  exit 1
}
puts "check_top: pass on $::env(CHECK_ODB)"
