# times in ps, loads in fF

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# clk
switch -- $mode {
  func { set period 941 }
  shift { set period 10000 }
  default { error "xcor_tile.sdc: unknown mode $mode" }
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# scan_en is held in each mode (0 in func, 1 in shift), so that func times the data paths at 941 ps and
# shift times the chain at 10 ns; the SI hold checks stay active in both modes
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# fanout
# a BUFx4f reaches 160 ps at SS, half the 320 ps slew limit, at about 54 fF; at about 0.6 fF of pin and
# 1 fF of wire for each sink that is 32 sinks, so repair splits a net there before slew binds
set_max_fanout 32 [current_design]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# spine inputs and dump outputs
set spine_inputs [get_ports {rst_n s_valid s_bank[*] s_dump s_cell[*] s_x[*] s_y[*]}]
set dump_outputs [get_ports {d_valid d_data[*]}]
set_input_delay {*}$outside -max 420 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 420 $dump_outputs
set_output_delay {*}$outside -min 0 $dump_outputs

# scan ports
set scan_budget [expr {$mode eq "shift" ? 4000 : 420}]
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
