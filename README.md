# Mariazell-XCOR

Mariazell-XCOR is the cross-correlator and antenna-phase solver of one polarization of a
deep-space arraying processor, implemented on ASAP7 at 1.0625 GHz (941 ps). It correlates
4-bit complex samples of 32 dishes in twelve copies of one hardened correlator tile,
integrates the 576 visibilities in six 256 x 64 SRAMs, and solves one phase gain per dish
by a Jacobi iteration with a Booth radix-4 complex MAC and a CORDIC. The design is
described in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and the plan's review in
[doc/design_review.rst](doc/design_review.rst).

**The design is not signed off.** The tile passes `signoff`; the top has a routed
database and GDS, and the misses of its last sign-off run are listed in
`signoff/pending` and in the table below.

![Routed tile, upper metals](runs/tile-route.png)

The routed tile (89.1 x 59.4 um) on M4 to M6: M6 power pins over the northern two thirds,
the band over the southern third free of M6 for the top's spine buses, and the ports on M5
along the south edge. The routed top (676.9 x 145.3 um, M5 to M7) is in
[runs/top-route.png](runs/top-route.png): the spine's buses on M6 between the two rows of
tiles, and the SRAMs and solver at the east end.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks | tile route 2 (run again after RTL freeze) |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks, parasitics, power and ir miss (see `signoff/pending`); the other 24 checks pass, DRC and LVS among them | top route 2 (eco1) |
| compute clock, tile | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +100.7 ps, routed and extracted | tile route 2 |
| hold, tile | met at FF with 8 ps uncertainty | +14.4 ps | tile route 2 |
| compute clock, top | 941 ps at SS | setup -36.9 ps on 23 endpoints in the solver's MAC (estimate: typical-only SRAM view) | top route 2 (eco1) |
| hold, top | met at FF | -4.9 ps on one clock-gate enable | top route 2 (eco1) |
| flat timing across the hierarchy | met at SS and FF | setup -36.9 ps and hold -4.9 ps (the top's own misses); hold +24.6 ps into the tiles, +11.8 ps out of them, +8.4 ps inside a tile | top route 2 (eco1), `make flat-timing` |
| port skew, top | within 5% of the period (47 ps) | 55.5 ps on one of 293 port registers | top route 2 (eco1) |
| register clock | 200 MHz, asynchronous | met; crossings listed and proved by structure | top route 2 (eco1) |
| solver iteration | at most 2,000 cycles | 1,059 cycles | top bench, test=workload |
| static IR drop | tile 1%, top 2% of the supply | tile 0.52%; top 1.90% (VDD) and 1.50% (VSS) before the ECO, no result after it | tile route 2, top route 2 |
| SLVT share | at most 25% at each level | tile 0.1%; top 15.8% | tile route 2, top route 2 (eco1) |
| tile floorplan | 56% utilization, about 3:2, ports on the south edge | 55.5% placed, 89.1 x 59.4 um (1.50), ports on M5 on the south edge | tile placement 1 |
| reserved M6 band | a third of the M6 tracks over each tile free for the top | abstract free of M6 below 19.8 um of 59.4; no top supply shape on M6 over a tile | tile route 2, top route 2 |
| bit slices | every scripted register within 1 um of its site in the routed tile | 2,176 registers, worst 0.000 um | tile route 2 |
| top floorplan | two rows of six tiles, plain channels at most 12 um, SRAMs and solver east, ingest west, gains and registers east | 676.944 x 145.260 um; channels 6.04 um between tiles and to the SRAMs, 0.54 um to the spine rows; all pin sides as planned | top route 2 (eco1), `make top-checks` |
| scan | full scan at both levels | tile: one chain of 2,853 flops; top: chains of 6,294 and 87 own flops and two of 17,118 through the tiles, all shifted on the routed netlists | tile route 2, top route 2 (eco1) |
| coverage | 90% of lines and branches | tile 100% and 100%; top 100% and 100% with four written exclusions | top route 2, CI |
| cells, tile | about 23,000 (ceiling 46,000) | 17,429 logic cells, 2,853 flops | tile route 2 |
| cells, top's own logic | about 19,000 (ceiling 38,000) | 38,296 synthesized; 46,655 placed with taps, the tree, hold and ECO cells | top route 2 (eco1) |

Every top figure rests on the SRAMs' typical-only model (10% derate) and is an estimate
where SRAM paths are involved.

## Building

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which judges
every level.

| command | what it does |
|---|---|
| `make ci` | the test command: everything that CI runs (17 minutes on a clean clone, 15 cores, beside a layout run) |
| `make signoff` | every level from synthesis to GDS, `signoff run` on each, and the project's own checks (`flow/signoff.sh`; hours) |
| `make tile-place`, `make tile-final` | the tile through placement, or to GDS |
| `make tile-views TILE_VIEW_STAGE=6_final` | the tile's abstract LEF and SS, TT and FF Liberty models, one corner a session |
| `make top-synth`, `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the top by stage |
| `make top-eco` | the two ECO rounds on the routed top (`flow/top/eco.tcl`), whose second round is the top's final database |
| `make top-checks`, `make tile-checks`, `make tile-bitslice-check` | the floorplan, layer, Vt and bit-slice targets |
| `make flat-timing` | the top and its twelve tiles in one OpenSTA session, at SS and at FF |
| `make scan-tile`, `make scan-top` | the scan shift simulation through every chain of the routed netlists |
| `make model-test`, `make unit-test`, `make four-state` | the model's tests, the unit benches, the four-state reset check |
| `make check-tests` | the top check and the flat timing script on bad inputs, where each must fail |
| `make cases` | rewrites the scenario files in tests/cases from the model |

The top's stages follow stamps that hold checksums of their inputs, so a stage is redone
when the content of its scripts, RTL or earlier results changes, not their dates. The
tile's stages follow ORFS's own rules by date. Results go to `build/`, which is best made
a link to a cache folder.

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on both levels,
the model's tests, the unit benches, the four-state check, the tile's flow through global
placement with its constraint, legality, supply, floorplan and Vt checks, the top's
synthesis, and `signoff run --early` on both levels.

## Own checks

`signoff` is the sign-off. The project's own scripts cover what it does not measure:
the scan shift simulation (`tests/scan`), the four-state reset check (`tests/xstate`),
flat timing across the hierarchy (`flow/flat_timing.tcl`), the tile's floorplan and scan
targets (`flow/check_floorplan.tcl`), the top's floorplan and layer targets
(`flow/top/check_top.tcl`), the SLVT share (`flow/vt_count.tcl`), the bit-slice sites
(`flow/check_bitslice.tcl`), and the unit benches of the solver and the visibility
accumulator (`tests/unit`).

## Status

The tile is signed off (`signoff run signoff/xcor_tile.toml`, SIGNOFF PASS, run again
on the frozen RTL). Its abstract and SS, TT and FF Liberty models are written from the
routed database, one corner a session, and the bit-slice placement script is rebuilt by
make from the synthesized netlist.

The top is routed and streamed (top route 2): synthesis, floorplan, placement, a clock
tree with the clock gates and SRAMs moved onto the register tree and the scan chains
ordered again by leaf net, global and detailed routing, fill, GDS, and one ECO round on
the routed database (`flow/top/eco.tcl`). Its sign-off run fails slack, clocks,
parasitics, power and IR, each listed with its figure in `signoff/pending` and in
`runs/top-route-2.rst`. The power and IR errors and the partly extracted nets come from
bus brackets in the names that the ECO gave two new port buffers; the script no longer
does that, but the ECO has not been run again. A second ECO round (`make top-eco2`) is
written and was not run to the end in this revision, so `make signoff` signs off the
first round.

The top's own logic is about twice its planned size, almost all of it in the solver.
Flat timing of top route 1 found a hold miss of 6.9 ps into tile 6 that the top's
Liberty-based run did not see (the tile's clock pin sees 220 ps of slew there). The ECO
repairs paths into the tiles against 30 ps more hold uncertainty, and on top route 2 flat
timing reads +24.6 ps there and finds only the top's own two misses.

The solver keeps the plan's rule of forcing the reference dish to (32767, 0). The model
found that this pulls the other dishes' common rotation back by only about a thirtieth
per iteration (doc/design_review.rst, row M1).

## RTL freeze

RTL freeze is declared with this revision. The last RTL change moved the bank-range
assertion from the tile's port to the spine stop that drives it, after the top's
gate-level runs had failed on it from random starts; the synthesized netlist of the top
differs from the one before only in source-line attributes. Coverage runs in CI from
now on. An RTL change after freeze needs a reason from a report, a review or a failing
test.

At freeze the placed tile is 89.1 x 59.4 um (5,292.5 um2, core 86.94 x 57.24 um) at 56%
utilization, and the top die that it gives is 676.944 x 145.260 um, 98,332.9 um2.
