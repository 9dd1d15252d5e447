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
along the south edge.

## Targets and results

TOP_TABLE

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

STATUS_TEXT

## RTL freeze

RTL freeze is declared with this revision. The last RTL change moved the bank-range
assertion from the tile's port to the spine stop that drives it, after the top's
gate-level runs had failed on it from random starts; the synthesized netlist of the top
differs from the one before only in source-line attributes. Coverage runs in CI from
now on. An RTL change after freeze needs a reason from a report, a review or a failing
test.

At freeze the placed tile is 89.1 x 59.4 um (5,292.5 um2, core 86.94 x 57.24 um) at 56%
utilization, and the top die that it gives is 676.944 x 145.260 um, 98,332.9 um2.
