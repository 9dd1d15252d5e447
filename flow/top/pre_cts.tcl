# the tree builder clustered the sinks of one net differently in two builds of the same placement at
# eight threads (u_regport/port_clock in top route 6 and clean sign-off run 3), so the clock tree stage
# runs in one thread
set_thread_count 1

# the tree builder would put the SRAMs on the macro tree with the tiles, clocked far earlier than the
# flops that they exchange data with, so their clock pins leave the net here and join the register
# tree in post_cts.tcl
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
    error "pre_cts.tcl: [$inst getName] is not clocked by clk"
  }
  $pin disconnect
  lappend ::sram_clock_pins $pin
}
if {[llength $::sram_clock_pins] != 6} {
  error "pre_cts.tcl: [llength $::sram_clock_pins] SRAM clock pins, the store has 6"
}

# the tree's wires are estimated on M5, not with the platform's clock default of 51 ohm/um
set_wire_rc -clock -layer M5

# the port registers of clk that no clock gate drives get a buffer of their own for each interface, so
# that the builder gives each group one tree and post_cts.tcl hangs it where the group lands at the
# registers' mean arrival
proc port_registers {ports direction} {
  set cells {}
  foreach port [get_ports $ports] {
    if {$direction eq "in"} {
      set found [get_fanout -from $port -endpoints_only -flat -only_cells]
    } else {
      set found [get_fanin -to $port -startpoints_only -flat -only_cells]
    }
    foreach cell $found {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set clock [[$inst findITerm CLK] getNet]
      if {$clock ne "NULL" && [$clock getName] eq "clk"} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  # sorted by name, since a list of the database's handles sorts by memory address
  lmap name [lsort [dict keys $cells]] {dict get $cells $name}
}

set port_groups [dict create \
  ingest [concat [port_registers {in_valid in_data[*]} in] [port_registers in_ready out]] \
  gains [port_registers {gain_valid gain_data[*]} out]]
set clock_net [$block findNet clk]
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
dict for {group registers} $port_groups {
  if {![llength $registers]} {
    error "pre_cts.tcl: no ungated port register in the $group group"
  }
  set net [odb::dbNet_create $block port_clock_$group]
  set buffer [odb::dbInst_create $block $buffer_master port_clock_${group}_buffer]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach inst $registers {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $net
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  $buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  puts "pre_cts.tcl: [llength $registers] $group port registers clocked from [$buffer getName]"
}
