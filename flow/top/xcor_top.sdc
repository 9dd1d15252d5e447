# times in ps, loads in fF

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# clk and reg_clk
switch -- $mode {
  func {
    set clk_period 941
    set reg_clk_period 5000
  }
  shift {
    set clk_period 10000
    set reg_clk_period 10000
  }
  default { error "xcor_top.sdc: unknown mode $mode" }
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has only a typical view, so its own delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# mode
# scan_en is held in each mode (0 in func, 1 in shift), so that func times the data paths and shift times
# the chains at 10 ns; the SI hold checks stay active in both modes
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# crossings between clk and reg_clk
# the clocks are asynchronous: every crossing is a two-flop synchronizer or data held under the synchronized
# request and acknowledge, so its setup check is replaced by one compute period of skew between the bits
# and its hold check, which compares unrelated edges, is removed
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# fanout
# a BUFx4f reaches 160 ps at SS, half the 320 ps slew limit, at about 54 fF; at about 0.6 fF of pin and
# 1 fF of wire for each sink that is 32 sinks, so repair splits a net there before slew binds
set_max_fanout 32 [current_design]

# slew
# the library allows 320 ps at SS, and repair keeps 10 ps of it, so that the routed slews of the ECO's
# new nets do not reach the limit
set_max_transition 310 [current_design]

# port budgets against the mean clock arrival at the registers
# a flat netlist holds the tiles' registers too, which moved the mean 4.5 ps and the reference pin into a
# tile at FF, so flat timing names the top's own reference pins in port_reference
source /opt/signoff/sdc.tcl
foreach {name clock} {compute_outside clk register_outside reg_clk} {
  if {[info exists ::port_reference($clock)]} {
    set $name [list -clock $clock -reference_pin [get_pins $::port_reference($clock)]]
  } else {
    set $name [at_mean_arrival $clock]
  }
}

# resets
# rst_n and reg_rst_n are asynchronous at the pins and enter through two-flop synchronizers, so each is
# bounded by one period of its own clock and has no hold check
set_input_delay {*}$compute_outside 0 [get_ports rst_n]
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ingest
set ingest_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$compute_outside -max 420 $ingest_inputs
set_input_delay {*}$compute_outside -min 0 $ingest_inputs
set_output_delay {*}$compute_outside -max 420 [get_ports in_ready]
set_output_delay {*}$compute_outside -min 0 [get_ports in_ready]

# gains
set gain_outputs [get_ports {gain_valid gain_data[*]}]
set_output_delay {*}$compute_outside -max 380 $gain_outputs
set_output_delay {*}$compute_outside -min 0 $gain_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 2500 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 2500 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# scan ports
# chain 1 shifts the reg_clk flops and the other chains the clk flops; in func the scan ports take the
# budget of their clock's data ports
set compute_scan_budget [expr {$mode eq "shift" ? 4000 : 420}]
set register_scan_budget [expr {$mode eq "shift" ? 4000 : 2500}]
set compute_scan_inputs [get_ports {scan_en scan_in[0] scan_in[2] scan_in[3]}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[2] scan_out[3]}]
set_input_delay {*}$compute_outside -max $compute_scan_budget $compute_scan_inputs
set_input_delay {*}$compute_outside -min 0 $compute_scan_inputs
set_output_delay {*}$compute_outside -max $compute_scan_budget $compute_scan_outputs
set_output_delay {*}$compute_outside -min 0 $compute_scan_outputs
set_input_delay {*}$register_outside -max $register_scan_budget [get_ports {scan_in[1]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$register_outside -max $register_scan_budget [get_ports {scan_out[1]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[1]}]
