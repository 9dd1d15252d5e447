# M6 keep-outs over the tiles from pdn.tcl
set block [ord::get_db_block]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xcor_tile"} {
    set box [$inst getBBox]
    lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $tile_boxes} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [llength $tile_boxes]} {
  error "post_pdn.tcl: $removed M6 keep-outs removed for [llength $tile_boxes] tiles"
}

# feed points for the power grid analysis: a regular bump array at a 30 um pitch, VDD and VSS
# alternating like a checkerboard, each bump a 16 um pad that lands on every M9 strap of its net under it
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bump_pitch [expr {30 * $dbu}]
set pad [expr {16 * $dbu}]

set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

set columns [expr {[$die dx] / $bump_pitch}]
set rows [expr {[$die dy] / $bump_pitch}]
set x0 [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $bump_pitch) / 2}]
set sources {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    set landed 0
    foreach strap [dict get $straps $net] {
      lassign $strap x_min y_min x_max y_max
      if {$x_max > $x - $pad / 2 && $x_min < $x + $pad / 2 && $y_min <= $y && $y_max >= $y} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {($x_min + $x_max) / 2.0 / $dbu}] \
          [expr {double($y) / $dbu}]]
        incr landed
      }
    }
    if {!$landed} {
      error "post_pdn.tcl: the $net bump at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um lands on no M9 strap"
    }
  }
}

# sign-off reads the feed points from the repository, so the floorplan rewrites the committed copy
set file [open $::env(XCOR_ROOT)/signoff/xcor_top.bumps.toml w]
puts $file "# written by flow/top/post_pdn.tcl: $columns x $rows bumps at [expr {$bump_pitch / $dbu}] um, 16 um pads"
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $file
puts "bumps: $columns x $rows at [expr {$bump_pitch / $dbu}] um, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"
