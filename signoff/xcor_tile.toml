include = "signoff/xcor_tile.limits.toml"
design = "designs/xcor_tile.json"

[vars]
work = "build/tile/results/asap7/xcor_tile/base"

[files]
synth = "$work/1_2_yosys.v"
odb = "$work/6_final.odb"
gds = "$work/6_final.gds"

[timing]
max_fanout = 32

[[mode]]
name = "func"
sdc = ["flow/tile/xcor_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tile/xcor_tile.sdc"]

# port budgets of the tile, held to the same figures by the top's stops
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched in layout; scan_en selects it"
