proc fail {message} {
  puts "STORE POWER FAIL: $message"
  exit 1
}

# sums of internal, switching, leakage and total power in W
proc group_power {cells} {
  set sums {0 0 0 0}
  foreach cell $cells {
    set sums [lmap sum $sums part [sta::instance_power $cell [sta::cmd_scene]] {expr {$sum + $part}}]
  }
  return $sums
}

proc row {name count sums} {
  puts [format "%-34s %6s %9.3f %9.3f %9.3f %9.3f" $name $count {*}[lmap part $sums {expr {$part * 1e3}}]]
}

if {[catch {
  foreach library $::env(LIBERTY) {
    read_liberty $library
  }
  read_verilog $::env(NETLIST)
  link_design xcor_top

  # clocks of func mode, ideal: the synthesized netlist has no tree
  create_clock -name clk -period 941 [get_ports clk]
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]

  # one leaf buffer of a tree for the ring, 20 sinks with 1 fF of wire each (estimate); it goes in
  # before the first power query, because the power engine does not see later edits
  set leaf_count [expr {int(ceil(1024 / 20.0))}]
  set clock_pin_load [get_property [get_lib_pins */DFFHQNx1_ASAP7_75t_L/CLK] capacitance]
  make_instance store_leaf_estimate [get_lib_cells */BUFx24_ASAP7_75t_L]
  make_net store_leaf_estimate_net
  connect_pin clk store_leaf_estimate/A
  connect_pin store_leaf_estimate_net store_leaf_estimate/Y
  set_load [expr {20 * ($clock_pin_load + 1.0)}] [get_nets store_leaf_estimate_net]

  sta::redirect_string_begin
  read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  if {![regexp {Annotated (\d+) pin} $annotation -> annotated] || $annotated == 0} {
    fail "no pin of the netlist is named in $::env(VCD) under $::env(VCD_SCOPE)"
  }
  report_activity_annotation
  puts "the Clock row holds the estimate's one leaf buffer"
  report_power

  # result store
  set ring [get_cells u_solver/result_ring*]
  if {[llength $ring] != 1024} {
    fail "[llength $ring] result_ring flops in u_solver, the store has 1024"
  }
  set ring_data [get_pins {u_solver/result_ring*/D u_solver/result_ring*/QN}]
  set missing 0
  foreach pin $ring_data {
    if {[lindex [get_property $pin activity] 2] ne "vcd"} {
      incr missing
    }
  }
  if {[llength $ring_data] != 2048 || $missing} {
    fail "$missing of [llength $ring_data] data pins of the result_ring flops have no activity from the trace"
  }

  # read mux: the ring's combinational fan-out up to the next registers
  set mux {}
  foreach cell [get_fanout -from [get_pins u_solver/result_ring*/QN] -only_cells -trace_arcs timing] {
    if {![string match DFF* [get_property $cell ref_name]]} {
      lappend mux $cell
    }
  }
  if {![llength $mux]} {
    fail "no read mux in the fan-out of result_ring"
  }

  set ring_power [group_power $ring]
  set mux_power [group_power $mux]
  set store_power [lmap ring_part $ring_power mux_part $mux_power {expr {$ring_part + $mux_part}}]
  set solver_power [sta::instance_power [get_cells u_solver] [sta::cmd_scene]]
  set leaf [sta::instance_power [get_cells store_leaf_estimate] [sta::cmd_scene]]
  set leaf_power [lmap part $leaf {expr {$leaf_count * $part}}]
  set design [sta::design_power [sta::cmd_scene]]
  set top_power [lmap design_part [lrange $design 0 3] leaf_part $leaf {expr {$design_part - $leaf_part}}]
  set macro_power [lrange $design 16 19]
  set cell_power [lmap top_part $top_power macro_part $macro_power {expr {$top_part - $macro_part}}]

  # clock pins of the ring: its internal power with the data held still, which overrides the trace,
  # so it comes last
  set_power_activity -pins $ring_data -density 0 -duty 0.5
  set clock_pin_power [lindex [group_power $ring] 0]

  set window_cycles $::env(WINDOW_CYCLES)
  set load_cycles $::env(LOAD_CYCLES)
  set duty [expr {double($load_cycles) / $window_cycles}]

  puts "\nTT 0.7 V, clk 941 ps, $window_cycles cycles of activity, $load_cycles load cycles (duty [format %.4f%% [expr {100 * $duty}]])"
  puts [format "%-34s %6s %9s %9s %9s %9s" group cells "internal" switching leakage "total mW"]
  row "result_ring flops" [llength $ring] $ring_power
  row "read mux" [llength $mux] $mux_power
  row "result store" [expr {[llength $ring] + [llength $mux]}] $store_power
  row "u_solver" "" $solver_power
  row "top, standard cells" "" $cell_power
  row "top, SRAM macros" 6 $macro_power
  row "top, without the tiles" "" $top_power
  row "leaf buffers BUFx24 (estimate)" $leaf_count $leaf_power

  # gated: clock pins, then the whole ring's dynamic power, scaled by the load duty
  set clock_pin_saving [expr {$clock_pin_power * (1 - $duty)}]
  set ring_dynamic [expr {[lindex $ring_power 0] + [lindex $ring_power 1]}]
  set ring_saving [expr {$ring_dynamic * (1 - $duty)}]
  set store_total [lindex $store_power 3]
  puts [format "\nclock pin internal power of the ring %.3f mW" [expr {$clock_pin_power * 1e3}]]
  puts [format "store clocked only to load, clock pins scaled (estimate) %.3f mW" \
    [expr {($store_total - $clock_pin_saving) * 1e3}]]
  puts [format "store clocked only to load, ring dynamic scaled (estimate) %.3f mW" \
    [expr {($store_total - $ring_saving) * 1e3}]]
  puts [format "leaf buffers clocked only to load (estimate) %.3f mW" [expr {[lindex $leaf_power 3] * $duty * 1e3}]]
} message]} {
  fail $message
}
puts "STORE POWER DONE"
