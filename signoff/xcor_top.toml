include = ["signoff/xcor_top.limits.toml", "signoff/xcor_top.bumps.toml"]
design = "designs/xcor_top.json"
patience = 4

[files]
synth = "build/top/results/asap7/xcor_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/xcor_top/eco4/6_final.odb"
gds = "build/top/results/asap7/xcor_top/eco4/6_final.gds"

# release 1.1: each electrical bar with its reason in the SDC, and the figures that the release improves
[timing]
max_slew_ns = 0.310
max_fanout = 32

[[goal]]
figure = "synth_cells"
max = 34000

[[goal]]
figure = "cell_area_um2"
max = 5600

[[goal]]
figure = "placed_cells"
max = 38000

[[goal]]
figure = "power_mw"
max = 230

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "port_skew_ns"
max = 0.042

[[goal]]
figure = "ir_drop_pct"
max = 1.90

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "xcor_tile"
lef = "build/tile/views/xcor_tile.lef"
gds = "build/tile/results/asap7/xcor_tile/base/6_final.gds"
lib = { slow = "build/tile/views/xcor_tile_ss.lib", typical = "build/tile/views/xcor_tile_tt.lib", fast = "build/tile/views/xcor_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["flow/top/xcor_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/xcor_top.sdc"]

# the clock and reset pins, and scan_en, carry no budget but have the same driver
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan ports in func are held to the ingest's figure, since the tile chains' last flops are functional
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# in shift the functional ports keep their func budgets, the tightest of which binds here
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched in layout; scan_en selects them"

# crossings between clk and reg_clk, all in the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.ack_level", "u_regport.request_level"]
reason = "the four-phase handshake of the register port: each level changes once per access and is held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_regport.port_write", "u_regport.port_addr", "u_regport.port_wdata"]
to = ["u_regport.access_write", "u_regport.access_addr", "u_regport.access_wdata"]
reason = "held in reg_clk from the request until the acknowledge, and loaded in clk only through the clock gate that request_sync opens"

[[crossing]]
scheme = "qualified"
from = ["u_regport.rdata_compute"]
to = ["u_regport.reg_rdata"]
reason = "held in clk while ack_level is high, and loaded in reg_clk only through the clock gate that ack_sync opens"

# resets: each is released through its own synchronizer; shift does not search crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync_stage1"]
modes = ["func"]
reason = "asynchronous assertion and synchronous release of the clk domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.sync_stage1"]
modes = ["func"]
reason = "asynchronous assertion and synchronous release of the reg_clk domain"

# the default of the solver's phase case is unreachable, but its line reads exactly as the
# default of the cursor case, which is reached, so it is not excluded and stays uncovered
[[coverage.exclude]]
module = "xcor_regport"
text = ["default: begin"]
reason = "Reset sets front_state and access_state to their idle codes and every arm moves them only between named codes, so no input reaches either default."

# the cordic's clamps of scaled_s are not excluded either: an exhaustive sweep of its inputs kept
# scaled_s within the limit, but that sweep is not part of the project, and two of the clamps share
# their lines with the arms that pass the value through
# saturation in xcor_vis_acc is reachable but takes about 50 million cycles, so it stays
# uncovered here and the accumulator's unit bench saturates both components
