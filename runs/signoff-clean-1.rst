Clean sign-off run 1: make signoff on 88bb4f6
============================================

``make signoff`` ran on a clean clone of commit 88bb4f6 with an empty ``build/`` (a link
to a cache folder), eight threads for the flow (``NUM_CORES = 8``), from 07:06 to 10:40
UTC. The tile's checks and sign-off ran beside the top's layout. It rebuilt both levels
from the RTL, and the tile, the top's synthesis and the top's placement came out
identical to the databases of the runs before (same netlist and ``3_place.odb``, and the
tile's sign-off figures unchanged).

=================  =======  ========  ================================================
step               started  minutes   result
=================  =======  ========  ================================================
tile_layout        07:06    41        pass (tile to GDS)
tile_views         07:47    1         pass
tile_checks        07:47    1         pass
tile_bitslice      07:48    0         pass, 2,176 registers, worst 0.000 um
tile_scan          07:48    1         pass, one chain of 2,853 flops
tile_signoff       07:49    9         SIGNOFF PASS, 26 checks
top_layout         07:47    132       pass (synthesis to GDS, eco1 and eco2)
top_checks         09:59    0         pass
top_scan           10:00    2         pass, four chains
top_signoff        10:01    30        SIGNOFF FAIL
flat_timing        10:32    5         fail
four_state         10:37    0         pass
check_tests        10:37    3         fail (the flat timing case on the real run)
=================  =======  ========  ================================================

The top's layout took 132 minutes: detailed routing of the base 32 minutes, and the
first ECO round about an hour, because its route stopped twice with DRT-1231 on pins
beside new hold cells (``u_ingest/bus_set[192]`` D, then ``u_solver/result_ring[511]``
D), and each stop cost a route of its own.

Top sign-off
------------

=====================  =====================  ==========================================
figure                 top route 2 (eco1)     this run (eco2)
=====================  =====================  ==========================================
setup, SS              -36.9 ps, 23 endpoints +24.3 ps
hold, FF               -4.9 ps, ICG enable    -4.9 ps, 2 endpoints from ``in_valid``
port skew, SS/TT/FF    55.5 / 53.1 / 52.5 ps  37.8 / 33.1 / 30.1 ps (limit 47.05)
clock slew, TT         37.3 ps                37.2 ps
IR drop                no result              1.98% (13.8 mV, limit 2%)
power, TT              no result              233.6 mW (estimate, typical-only SRAMs)
coverage, top          100% / 100%            98.9% lines, 98.4% branches
open nets              0                      145
placed cells           46,655                 45,589
=====================  =====================  ==========================================

Passed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, drc, corners, electrical, sdc, constrained,
exceptions, levels and goals. Power, IR and clocks met their bars and failed only
because ``signoff/pending`` still held rows for them ("nothing fails under the pending
row: remove the row"). Routing, LVS and parasitics failed on 145 open nets, for
example::

    opens fail 145 of 46789 signal nets open: reg_wdata[22] (hold13851/A on M1 at
    676.485 45.234 um does not reach port reg_wdata[22]), in_data[97] (hold13850/A ...

The second ECO round had inserted 17 hold buffers and resized cells (69 cells in all),
but it routes only when it has destroyed an old wire, and new cells' nets have none,
so it wrote its database without routing them. ``flow/top/eco.tcl`` now routes whenever
a cell is new or resized (commit 284747f). Flat timing read hold -3.2 ps at FF and 147
nets not fully annotated, the same opens. The hold miss on ``in_valid`` is on one of
the paths that the unrouted hold buffers were meant to mend.

The lock check read n/a in the clone, which had no copy of the locked files beside it;
in the working checkout ``signoff lock`` passes.

Continuation: eco2 again with the fixed script
----------------------------------------------

The second ECO round was run again at 11:43, by hand, in the same build folder: the
flow's ``run`` step with ``flow/top/eco.tcl`` of 284747f on clean run 1's eco1 (eight
threads), then ``do-6_report do-gds``. It made the same 69 edits, routed them, stopped
once on DRT-1231 (``u_ingest/bus_set[192]`` D) and routed clean on its second attempt.
The checkout was then brought to b320674 with an empty ``signoff/pending``, and
``signoff run signoff/xcor_top.toml -j 12`` ran from 12:30 to 12:51.

=====================  ==========================================
figure                 continued eco2
=====================  ==========================================
setup, SS              +8.0 ps (``u_regport/access_addr[8]`` to SRAM 0 ``ce_in``, estimate)
hold, FF               +16.9 ps
port skew, SS/TT/FF    38.6 / 33.7 / 29.8 ps (limit 47.05 ps, 294 port registers)
clock slew, TT         37.2 ps
IR drop                1.98% (13.8 mV)
power, TT              233.6 mW (estimate)
open nets              0
=====================  ==========================================

Verdict: SIGNOFF FAIL, 28 passed, and only ``record`` failed, because hold moved from
the recorded -4.9 ps to +16.9 ps, more than 2%::

    hold_slack_ns fail 0.016918, recorded as -0.004874 (within 0.0188)

Routing, LVS, parasitics, slack, clocks, power, IR, DRC and the rest passed; lock read
n/a in the clone. A second run with ``--record`` (12:52 to 13:14, ``-j 14``, its own
``--out``) gave SIGNOFF PASS, 28 checks passed, and wrote ``runs/signoff.csv``. Flat timing (``make flat-timing``) met timing at SS (setup +8.2 ps,
hold +22.5 ps) and at FF (setup +160.1 ps, hold +10.1 ps), and failed on 2 nets of the
top that are not fully annotated. The setup slack of the solver's MAC is no longer the
worst path; the 15 ps target of the MAC was met in clean run 1 (+24.3 ps) and was not
read separately here.

This SIGNOFF PASS is not one clean ``make signoff``: the second ECO round was redone by hand
after the run, so release 1.0 was not made.
