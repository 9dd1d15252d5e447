# Mariazell-XCOR

Mariazell-XCOR is the cross-correlator and antenna-phase solver of one polarization of a
deep-space arraying processor, implemented on ASAP7 at 1.0625 GHz (941 ps). It correlates
4-bit complex samples of 32 dishes in twelve copies of one hardened correlator tile,
integrates the 576 visibilities in six 256 x 64 SRAMs, and solves one phase gain per dish
by a Jacobi iteration with a Booth radix-4 complex MAC and a CORDIC. The chip places two
copies of the top, one per polarization.

![Routed top: tiles, spine, SRAMs and solver](runs/signoff-clean-4.png)

The routed top, 669.168 x 145.260 um: two rows of six tiles, the spine between them with
its six stops, the ingest at the west end, and at the east end the two SRAM columns with
the visibility accumulator, the solver and its multiply-accumulate, and the register
port. Made by `flow/floorplan_picture.py` from the DEF of clean run 4 (eco4).

The design is described in [doc/specification.rst](doc/specification.rst), its ports
and registers in [doc/interface.rst](doc/interface.rst), its hand-off in
[doc/integration.rst](doc/integration.rst), and the plan's review in
[doc/design_review.rst](doc/design_review.rst).

Clean sign-off run 2 (`make signoff` on a clean clone of commit 7fe4298, recorded in
[runs/signoff-clean-2.rst](runs/signoff-clean-2.rst)) gave SIGNOFF PASS at `xcor_tile`
and at `xcor_top`, and every own script of the run passed. Release 1.0 is that commit.

Release 1.1 (Releases, below) is commit 3bd03bf, the signed-off release. Its clean sign-off
run 4 ([runs/signoff-clean-4.rst](runs/signoff-clean-4.rst)) gave SIGNOFF PASS at
`xcor_tile` and at `xcor_top`, `signoff run --release` included at both levels, and
every own script of the run passed. signoff/pending is empty.

## Targets and results

Figures name the run that gave them. "clean run 4" is `make signoff` in a clean clone of
the release 1.1 sources (layout sources of commit 4911576), recorded in
runs/signoff-clean-4.rst; its top figures are those of its last part, on eco4. Release 1.0's figures are in runs/signoff-clean-2.rst.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `--release` SIGNOFF PASS, 28 checks | clean run 4 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS | clean run 4 |
| compute clock, tile | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +46.4 ps, routed and extracted | clean run 4 |
| hold, tile | met at FF with 8 ps uncertainty | +10.9 ps | clean run 4 |
| compute clock, top | 941 ps at SS, and at least 15 ps of slack in the solver's MAC | setup +20.9 ps at SS over every endpoint, the MAC's included | clean run 4 |
| hold, top | met at FF | +6.9 ps at FF, +15.8 ps at TT, +15.1 ps at SS | clean run 4 |
| flat timing across the hierarchy | met at SS and FF, every net annotated | 303,660 of 303,660 nets annotated; setup +20.9 ps and hold +15.1 ps at SS, setup +167.0 ps and hold +6.9 ps at FF | clean run 4 (`make flat-timing`) |
| port skew, top | within 5% of the period (47 ps) at every corner | 29.9 ps at SS, 26.9 ps at TT, 26.1 ps at FF, 292 port registers | clean run 4 |
| register clock | 200 MHz, asynchronous | met; crossings listed and proved by structure | clean run 4 |
| solver iteration | at most 2,000 cycles | 1,058 cycles | top bench, test=workload, clean run 4 |
| static IR drop | tile 1%, top 2% of the supply | tile 0.50%; top 1.41% | clean run 4 |
| power | | 226.6 mW at TT on the workload (estimate, typical-only SRAMs) | clean run 4 |
| SLVT share | at most 25% at each level | tile 0.1%; top 15.4% of 35,076 cells | tile route 2, clean run 4 (`make top-checks`) |
| die area | tile 5,300 um2, top 98,400 um2 | tile 5,292.5 um2 (89.1 x 59.4 um); top 97,203.3 um2 (669.168 x 145.260 um) | clean run 4 |
| tile floorplan | 56% utilization, about 3:2, ports on the south edge | 55.5% placed, 1.50, ports on M5 on the south edge | tile placement 1 |
| reserved M6 band | a third of the M6 tracks over each tile free for the top | abstract free of M6 below 19.8 um of 59.4; no top supply shape on M6 over a tile | clean run 4 (`make top-checks`) |
| bit slices | every scripted register within 1 um of its site in the routed tile | 2,176 registers, worst 0.000 um | clean run 4 |
| top floorplan | two rows of six tiles, plain channels at most 12 um, SRAMs and solver east, ingest west, gains and registers east | channels 6.04 um between tiles and to the SRAMs; all pin sides as planned | clean run 4 (`make top-checks`) |
| scan | full scan at both levels | tile: one chain of 2,853 flops; top: chains of 6,294 and 87 own flops and two of 17,118 through the tiles, all shifted on the routed netlists | clean run 4 |
| coverage | 90% of lines and branches | tile 100% and 100%; top 98.9% and 98.4% with one written exclusion | clean run 4 |
| cells, tile | estimate 23,000; plan 18,726, the synthesized count (ceiling 46,000) | 18,726 synthesized, 22,378 placed with the tree and repair cells | clean run 4 |
| cells, top's own logic | estimate 19,000; plan 38,296, the synthesized count (ceiling 38,000; the bar is 1.5 times it) | 32,634 synthesized, 35,076 placed with ties, the tree, hold and ECO cells | clean run 4 |

Every top figure that involves the SRAMs rests on their typical-only model (10% derate)
and is an estimate. The planned sizes are derived unit by unit in the specification
(Planned size).

## Building

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which judges
every level. Only `SIGNOFF PASS` from `signoff` is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: everything that CI runs |
| `make signoff` | both levels from synthesis to GDS, the ECO included, `signoff run` on each, every own script and `make views` (`flow/signoff.sh`; about 4.5 hours at eight threads). The `record` check compares the run with runs/signoff.csv, and `make signoff RECORD=1` writes that file anew |
| `make views` | the hand-off views of both levels from their final databases, each read back by the tool that consumes it |
| `make tile-place`, `make tile-final` | the tile through placement, or to GDS |
| `make tile-views TILE_VIEW_STAGE=6_final` | the tile's abstract LEF and SS, TT and FF Liberty models, one corner a session |
| `make tile-view-check` | the tile's SS and FF models against its signed-off netlist and SPEF, port by port |
| `make top-view-check` | the top's SS and FF models against its signed-off netlist and SPEF, port by port (also run by `make views`) |
| `make top-synth`, `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the top by stage |
| `make top-eco` | the two ECO rounds on the routed top (`flow/top/eco.tcl`, eco1 and eco2), the port-skew repair (`flow/top/port_skew.tcl`, eco3) and the input hold repair (`flow/top/port_hold.tcl`, eco4), which is the top's final database |
| `make top-checks`, `make tile-checks`, `make tile-bitslice-check` | the floorplan, layer, Vt and bit-slice targets |
| `make flat-timing` | the top and its twelve tiles in one OpenSTA session, at SS and at FF |
| `make scan-tile`, `make scan-top` | the scan shift simulation through every chain of the routed netlists |
| `make model-test`, `make unit-test`, `make four-state` | the model's tests, the unit benches, the four-state reset check |
| `make reset-test` | `rst_n` in the middle of a gain sequence at the top's ports, on the RTL, where it must pass, and on three one-line faults, where it must fail |
| `make check-tests` | the top check, the flat timing script and both levels' model checks on bad inputs, where each must fail |
| `make cases` | rewrites the scenario files in tests/cases from the model |

Every stage of both levels depends on a stamp that holds checksums of its inputs (RTL,
scripts, its section of the flow's `config.mk` and the previous stage's result), so a
stage is redone when their content changes, not their dates (`flow/stamps.mk`). Results
go to `build/`, which is best made a link to a cache folder.

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on both levels,
the model's tests, the unit benches, the four-state check, the reset bench, the tile's
flow through global placement with its constraint, legality, supply, floorplan and Vt
checks, the top's synthesis, and `signoff run --early` on both levels.

## Own checks

`signoff` is the sign-off. The project's own scripts cover what it does not measure:
the scan shift simulation (`tests/scan`), the four-state reset check (`tests/xstate`), the
reset bench of the top's ports (`tests/reset`), flat timing across the hierarchy
(`flow/flat_timing.tcl`), the tile's floorplan and scan targets (`flow/check_floorplan.tcl`), the top's floorplan and layer targets
(`flow/top/check_top.tcl`), the SLVT share (`flow/vt_count.tcl`), the bit-slice sites
(`flow/check_bitslice.tcl`), the read-back of the views (`flow/views`), the timing models
of each level against its netlist (`flow/tile/view_check.tcl`, `flow/top/view_check.tcl`),
the top's hold cells (`flow/top/check_top.tcl`), and the unit benches of the solver and
the visibility accumulator (`tests/unit`).

The `rtl` check of the tile notes that 149 of its 8,600 compare points
(`u_cell_0.product_imag[4]` and other product bits of the cells' multipliers) rest on
64 random runs of 20,000 cycles and are not proved. A tile sign-off run with
`patience = 16` left the same 149 points (`--only rtl`, 121 s), so the configuration
sets no patience, and these points stand on the random runs.

## Releases

| release | commit | clean run record |
|---|---|---|
| 1.0 | 7fe4298 | [runs/signoff-clean-2.rst](runs/signoff-clean-2.rst), clean sign-off run 2 |
| 1.1 | 3bd03bf | [runs/signoff-clean-4.rst](runs/signoff-clean-4.rst), clean sign-off run 4 |

Release 1.0 reports STATUS busy low for one `clk` cycle before `solves` counts the
finished solve, and its Liberty models of both levels (`xcor_tile_*.lib`, `xcor_top_*.lib`)
are uncorrected `write_timing_model` output, optimistic for hold, so they must not be used
for hold timing. Both are mended in release 1.1.

Release 1.0's clean `make signoff` (clean run 2) passed at both levels with every own
script, and `signoff run --release` then gave SIGNOFF PASS on both levels on that run's
databases. The same run built the hand-off views with `make views` and read each one back.
Release 1.0 rebuilds from its commit in a clone with the repository's history:

    git checkout 7fe4298
    make signoff

This remakes the signed-off tile and top databases, the tile's abstract, its SS and FF
models and the bit-slice placement script, and the hand-off views. At that commit
`make signoff` also writes runs/signoff.csv anew.

The margins of release 1.0 are thin at the top: setup +2.4 ps at SS, hold +5.7 ps at SS,
port skew 44.1 ps against 47.05 ps, the worst slew 0.5 ps under its limit and IR on
VSS 0.02 points under its share. The routed top does not repeat exactly from run to run,
because the clock tree stage gives different trees from the same placement at eight
threads (runs/top-repeat.rst).

### Release 1.1

Release 1.1 takes out logic that the function does not need and moves the hold repair to
its cause, with the same function and the same targets (doc/design_review.rst, CG1 to
CG10; specification, Planned size). Its clean sign-off run 4 (runs/signoff-clean-4.rst)
built the layout sources of commit 4911576, in five parts that took the earlier parts'
stages by their content stamps. 2750a97 adds the run's records and empties the pending
list, and 3bd03bf brings the integration notes to the release. Both levels passed, `--release` included. The release rebuilds as release 1.0
does above, with `git checkout 3bd03bf` and `make signoff`. Clean sign-off run 5
(runs/signoff-clean-5.rst), one `make signoff` of 4911576 from an empty cache, came to
the same DEF at every stage of both levels, gave SIGNOFF PASS at both and passed every
own script. The top's
sign-off of eco2 had failed on port skew (52.6 ps at SS), which the port-skew repair eco3
brought to 29.5 ps, and that of eco3 on the hold goal (+4.1 ps at FF), which the input
hold repair eco4 brought to +6.9 ps.

| figure | release 1.0 (clean run 2) | target of release 1.1 | clean run 4 |
|---|---|---|---|
| `synth_cells`, top | 38,296 | at most 34,000 | 32,634 |
| `cell_area_um2`, top | 6,407.5 | at most 5,600 | 5,316.0 |
| top's own placed cells | 45,651 | at most 38,000 | 35,076 |
| hold cells in the top (`make top-checks`) | about 5,400 | at most 1,500 | 1,010, the ECO stages' delay cells included |
| `power_mw`, TT, workload | 233.6 | at most 230 | 226.6 (estimate) |
| setup at SS, top and flat timing | +2.4 / +4.2 ps | at least +10 ps | +20.9 / +20.9 ps |
| hold, top and flat timing | +5.7 ps at SS | at least +5 ps | +6.9 / +6.9 ps at FF |
| port-register skew | 44.1 ps | at most 42 ps | 29.9 ps |
| static IR drop, top | 1.98% | at most 1.90% | 1.41% (estimate) |
| worst slew at SS | 0.5 ps under 320 ps | at least 10 ps under | 19.6 ps under 310 ps |
| worst clock-pin slew at TT | | at most 55 ps | 43.3 ps |
| die area | 98,332.9 um2 | at most 98,400 um2 | 97,203.3 um2 |

The numeric targets are goals in signoff/xcor_top.toml, the slew target is the SDC's
310 ps limit (`set_max_transition`), and the hold-cell and flat-timing targets are held by
`make top-checks` and `make flat-timing`. On the synthesized netlist at TT, `make
store-power` gives the result store 2.76 mW before its clock gate and 0.018 mW after
(estimates without clock tree or parasitics). Flat timing counts the port budgets from the
reference pins of the top's own sign-off run. The timing models of both levels agree with
their netlists within 3 ps (`make tile-view-check`, `make top-view-check`), and the clock
tree stage runs in one thread. A clone of the same sources at six threads gave the same
global-route report as clean run 4 at eight.

## RTL freeze

RTL freeze was declared before the closure runs. The last RTL change moved the
bank-range assertion from the tile's port to the spine stop that drives it, after the
top's gate-level runs had failed on it from random starts. An RTL change after freeze
needs a reason from a report, a review or a failing test. Release 1.0 made none. The
work of release 1.1 made three. Two have their reason in the design review: the ring
clock gates and alternating-polarity rings (rows CG1 to CG9, commit 3a918d6), and the
result store's clock gate (row CG10, commit ff10b2f), for the requirements' clock gating
and the power target. The third, commit 9da2f18, reports STATUS busy as `solver_busy ||
busy_previous` in `rtl/xcor_regport.sv`; its reason is a failing test, the top testbench's
`regs_under_traffic` run, which reads STATUS as solves end and failed on the earlier RTL
because busy read low one cycle before the solve was counted.

At freeze the placed tile is 89.1 x 59.4 um (5,292.5 um2, core 86.94 x 57.24 um) at 56%
utilization, and the top die that it gives is 676.944 x 145.260 um, 98,332.9 um2.
