add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the tiles' band of M6 carries the spine buses, and pdngen would run the M6 straps of the top's rows
# straight across it, so the tiles are kept out on M6 while the grid is built; post_pdn.tcl removes
# these keep-outs again
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "xcor_tile"} {
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# whole die: M8 and M9 under the bumps, M7 down to the tiles, M5 and M6 to the top's own rows
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
# the tiles draw about 20 mA each through their M6 pins, and with M7 at a 10.8 um pitch and 1.6 um
# straps on M8 and M9 the drop to those pins read 3.2% (VSS) and 4.7% (VDD) against 2%
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
# 2 um is the widest M8 and M9 wire, and from 1 um up the spacing table asks 1 um between long straps
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# the deck's via spacing needs wider cut pitches than pdngen's between M6 and M7 and between M8 and M9
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 pins meet the M7 straps
define_pdn_grid -macro -cells xcor_tile -name tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 and M6 straps over their M4 pins, up to the M7 straps
define_pdn_grid -macro -cells fakeram_256x64 -name sram -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
