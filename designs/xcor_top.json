{
  "top": "xcor_top",
  "files": [
    "rtl/xcor_pkg.sv",
    "rtl/xcor_clock_gate.sv",
    "rtl/xcor_sync.sv",
    "rtl/xcor_sram.sv",
    "rtl/xcor_cell.sv",
    "rtl/xcor_tile.sv",
    "rtl/xcor_ingest.sv",
    "rtl/xcor_spine_stop.sv",
    "rtl/xcor_vis_acc.sv",
    "rtl/xcor_shift_round.sv",
    "rtl/xcor_booth_mul.sv",
    "rtl/xcor_prefix_adder.sv",
    "rtl/xcor_complex_mac.sv",
    "rtl/xcor_cordic.sv",
    "rtl/xcor_solver.sv",
    "rtl/xcor_regport.sv",
    "rtl/xcor_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "xcor_top_tb",
    "files": ["tb/xcor_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=config_writes",
      "+test=reset_compute",
      "+test=reset_register",
      "+test=reset_both",
      "+test=regs_under_traffic",
      "+test=flags_floor",
      "+test=overrun",
      "+test=weight_stalls",
      "+test=model_compare",
      "+test=model_compare +case=tests/cases/model_flags.hex"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xcor_model.py",
  "macros": ["fakeram_256x64", "xcor_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["flow/top/xcor_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
