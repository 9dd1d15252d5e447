set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
set failures 0

proc fail {reason} {
  puts "read_layout: FAIL $reason"
  incr ::failures
}

proc finish {label} {
  if {$::failures} {
    puts "read_layout: $::design $label FAIL"
    exit 1
  }
  puts "read_layout: $::design $label PASS"
  exit 0
}

proc microns {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# the ports of the netlist view, one name a bit
proc netlist_ports {path} {
  set file [open $path]
  set ports {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*endmodule} $line]} {
      break
    }
    if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range high low name]} {
      continue
    }
    if {$range eq ""} {
      lappend ports $name
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
  close $file
  return $ports
}

switch -- $::env(VIEW) {
  layout {
    # supply netlist
    # it links against the abstracts alone (the top's tiles against the tile's view), so no cell has Liberty here
    suppress_message ORD 2011
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_verilog $views/$design.pg.v
    link_design $design
    set block [ord::get_db_block]
    set unconnected 0
    set instances 0
    set macros {}
    foreach inst [$block getInsts] {
      incr instances
      if {[[$inst getMaster] isBlock]} {
        dict incr macros [[$inst getMaster] getName]
      }
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
          if {[incr unconnected] <= 10} {
            puts "read_layout: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
          }
        }
      }
    }
    foreach name {VDD VSS} {
      if {[$block findBTerm $name] eq "NULL"} {
        fail "$design.pg.v has no $name port"
      }
    }
    puts "read_layout: $design.pg.v links $instances instances, $unconnected supply pins off their net"
    if {$unconnected} {
      fail "$unconnected supply pins of $design.pg.v are not on VDD or VSS"
    }
    if {[dict size $macros]} {
      puts "read_layout: macros in $design.pg.v: $macros"
    }

    # abstract
    set libraries [[ord::get_db] getLibs]
    read_lef $views/$design.lef
    set master NULL
    foreach library [[ord::get_db] getLibs] {
      if {$library ni $libraries} {
        set master [$library findMaster $design]
      }
    }
    if {$master eq "NULL"} {
      fail "$design.lef holds no macro $design"
      finish "LEF and supply netlist"
    }
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    puts "read_layout: $design.lef: [$master getType], $width x $height um"
    if {![$master isBlock]} {
      fail "$design is [$master getType] in $design.lef, not a block"
    }

    # signal pins against the netlist's ports, supply pins by layer
    set signals {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type in {POWER GROUND}} {
        foreach pin [$mterm getMPins] {
          foreach box [$pin getGeometry] {
            dict lappend supplies [$mterm getName] [list [[$box getTechLayer] getName] [microns [$box yMin]]]
          }
        }
      } else {
        lappend signals [$mterm getName]
      }
    }
    set ports [netlist_ports $views/$design.v]
    if {![llength $ports] || [lsort $signals] ne [lsort $ports]} {
      fail "the signal pins of $design.lef differ from the ports of $design.v ([llength $signals] against [llength $ports])"
    }

    # obstructions by layer, and whether one covers the whole macro
    set covered {}
    set lowest {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        dict set covered $layer 1
      }
      set bottom [microns [$box yMin]]
      if {![dict exists $lowest $layer] || $bottom < [dict get $lowest $layer]} {
        dict set lowest $layer $bottom
      }
    }
    puts "read_layout: obstructions over the whole macro on [lsort [dict keys $covered]]"

    if {$design eq "xcor_tile"} {
      # the M6 band over the port-side third is free of pins and obstructions, M1 to M5 are the tile's
      set band_top [expr {$height / 3}]
      foreach layer {M1 M2 M3 M4 M5} {
        if {![dict exists $covered $layer]} {
          fail "$layer is not obstructed over the whole tile"
        }
      }
      if {[dict exists $lowest M6] && [dict get $lowest M6] < $band_top} {
        fail "an M6 obstruction starts at y = [dict get $lowest M6] um, inside the band below $band_top um"
      }
      dict for {name shapes} $supplies {
        foreach shape $shapes {
          lassign $shape layer bottom
          if {$layer ne "M6" || $bottom < $band_top} {
            fail "$name has a pin on $layer at y = $bottom um"
          }
        }
      }
      puts [format "read_layout: M6 free below y = %.3f um" $band_top]
    } else {
      # M1 to M7 are the top's, and the supply is offered on M8 and M9 alone
      foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {![dict exists $covered $layer]} {
          fail "$layer is not obstructed over the whole top"
        }
      }
      foreach layer {M8 M9} {
        if {[dict exists $lowest $layer]} {
          fail "$design.lef has an obstruction on $layer"
        }
      }
      foreach name {VDD VSS} {
        set layers [lsort -unique [lmap shape [dict get $supplies $name] {lindex $shape 0}]]
        puts "read_layout: $name pins on $layers"
        if {$layers ne {M8 M9}} {
          fail "$name has pins on $layers, not on M8 and M9"
        }
      }
    }
    foreach name {VDD VSS} {
      if {![dict exists $supplies $name]} {
        fail "$design.lef has no $name pin"
      }
    }
    finish "LEF and supply netlist"
  }

  placement {
    # the script is sourced on the floor plan it was written for, where it may only move registers
    read_db $::env(VIEW_ODB)
    set block [ord::get_db_block]
    set before [llength [$block getInsts]]
    set script $views/${design}_bitslice.tcl
    source $script
    set after [llength [$block getInsts]]
    set file [open $script]
    set placed 0
    set off 0
    while {[gets $file line] >= 0} {
      if {![regexp {^place_inst -name \{(.+)\} .* -location \{(\S+) (\S+)\}} $line -> name x y]} {
        continue
      }
      incr placed
      set inst [$block findInst $name]
      lassign [$inst getLocation] inst_x inst_y
      if {abs([microns $inst_x] - $x) > 0.001 || abs([microns $inst_y] - $y) > 0.001 || [$inst getPlacementStatus] ne "FIRM"} {
        incr off
      }
    }
    close $file
    puts "read_layout: $script places $placed registers, $off off their site, instances $before before and $after after"
    if {$after != $before} {
      fail "$script created [expr {$after - $before}] instances that the floor plan does not hold"
    }
    if {!$placed || $off} {
      fail "$script placed $placed registers, $off of them off their site"
    }
    finish placement
  }

  default {
    error "read_layout.tcl: unknown view $::env(VIEW)"
  }
}
