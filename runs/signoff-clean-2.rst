Clean sign-off run 2: make signoff on 7fe4298
============================================

``make signoff`` ran on a clean clone of commit 7fe4298 with an empty ``build/`` (a link
to a cache folder), eight threads for the flow (``NUM_CORES = 8``). The clone stood
beside the locked limits, so the lock check ran. A first start at 15:12 UTC was
stopped after 37 minutes, because the tile's detailed route (20 GB) was killed by
the kernel for memory while an ECO trial of 16 GB ran beside it. The run was started
again from an empty ``build/`` at 15:58 with nothing else of that size beside it.

Commit 7fe4298 differs from clean run 1's 88bb4f6 in three ways that touch the build.
The ECO routes whenever a cell is new or resized (284747f), it removes a clock leaf
buffer whose loads have all moved to its split buffer (7fe4298), and ``make signoff``
ends with ``make views``.

=================  =======  ========  ================================================
step               started  minutes   result
=================  =======  ========  ================================================
tile_layout        15:58    42        pass (tile to GDS)
tile_views         16:40    1         pass
tile_checks        16:41    1         pass
tile_bitslice      16:42    0         pass, 2,176 registers, worst 0.000 um
tile_scan          16:42    1         pass, one chain of 2,853 flops
tile_signoff       16:42    9         SIGNOFF PASS, 27 checks
top_layout         16:41    162       pass (synthesis to GDS, eco1 and eco2)
top_checks         19:22    0         pass, SLVT 16.0% of 45,651 cells
top_scan           19:23    2         pass, four chains
top_signoff        19:24    35        SIGNOFF PASS, 29 checks
flat_timing        20:00    6         pass, every net annotated
four_state         20:05    0         pass
check_tests        20:06    4         pass
views              20:09    7         pass, 21 files, 17 read-back sessions
=================  =======  ========  ================================================

The tile came out byte for byte equal to clean run 1's (``3_place.odb``, ``5_route.odb``
and ``6_final.odb``), and so did the top's synthesis and placement. The top's global
route was not: pin access found 251,648 via nodes against 251,646, and from there the
databases differ. The flow's report of the routed base read setup +22.6 ps at SS and
hold +0.3 ps at FF, against +16.9 and -1.0 ps in clean run 1.

The first ECO round stopped twice on DRT-1231 (``u_ingest/bus_set[137]`` SE, then
``u_ingest/bus_set[192]`` D), and each stop cost a detailed route of its own.

The top's layout took 162 minutes, 30 more than in clean run 1. The routed base took
about 70 minutes from synthesis, the first ECO round (6,168 cells new or resized, 5,319
nets rerouted) about 70 minutes with its three routes, and the second (122 cells, one
route) about 25 minutes.

Top sign-off
------------

=====================  =====================  ==========================================
figure                 clean run 1 continued  this run (eco2)
=====================  =====================  ==========================================
setup, SS              +8.0 ps                +2.4 ps (``in_valid`` to ``u_ingest/u_set_gate`` ENA)
hold, SS / FF          +22.0 / +16.9 ps       +5.7 / +10.9 ps (``in_data[159]``)
port skew, SS/TT/FF    38.6 / 33.7 / 29.8 ps  44.1 / 39.7 / 35.5 ps (limit 47.05)
clock slew, TT         37.2 ps                37.4 ps
slew, SS               319.4 ps               319.5 ps (limit 320)
IR drop, VSS / VDD     1.98% / 1.39%          1.98% (13.9 mV) / 1.40% (limit 2%)
power, TT              233.6 mW               233.6 mW (estimate, typical-only SRAMs)
coverage, top          98.9% / 98.4%          98.9% lines, 98.4% branches
open nets              0                      0 of 46,851
placed cells           45,589                 45,651
=====================  =====================  ==========================================

Verdict: SIGNOFF PASS, 29 checks passed, with frozen, antenna, rebuilt, faults and
record not applicable (record wrote ``runs/signoff.csv``). The tile gave SIGNOFF PASS
with 27 checks and the same figures as clean run 1 (setup +100.7 ps, hold +14.4 ps,
IR 0.52%). The lock check passed at both levels.

Flat timing (``make flat-timing``) annotated all 312,147 nets and met timing at SS
(setup +4.2 ps, hold +8.6 ps) and at FF (setup +149.7 ps, hold +10.1 ps). The two
load-less leaf buffers of clean run 1 were removed by the first ECO round, which
reported "2 leaf buffers left without a load removed".

The margins are thin. Setup at SS is +2.4 ps on the ingest's clock-gate enable, hold
+5.7 ps at SS on an ingest input, port skew 44.1 ps against 47.05 ps, the worst slew
0.5 ps under its limit and IR on VSS 0.02 points under. The solver's multiply-accumulate
holds +21.0 ps of setup at SS (``u_solver/u_mac/stage2_real_sum[17]``), above its 15 ps
target. That figure came from one extra session of the flat timing script after the
run, on the run's netlists and SS parasitics, with a report of the paths into
``u_solver/u_mac`` added to a scratch copy of the script.

The run ended at 20:16 with 14 steps passed and none failed. ``make views`` wrote 21
view files of both levels from the signed-off databases and passed all 17 read-back
sessions (OpenROAD, OpenSTA and KLayout).

Release runs
------------

``signoff run --release`` ran on both levels on this run's databases, each with its
own ``--out``, in the same clone: the tile (17:03, ``-j 2``) gave SIGNOFF PASS with 28
checks, and the top (19:24 to 20:06, ``-j 6``, beside the run's own sign-off) gave
SIGNOFF PASS with 30 checks.

