Top route 8: the head of top route 7's landing
=============================================

Top route 8 is commit 92b7a53, built with ``make top-eco`` at eight threads from its
clock tree on (19:10 to 21:47 UTC), on tile route 3. Synthesis and placement were those
of top route 7c, since their inputs had not changed. It is the first build with all the
clock tree fixes of top route 7 (344bac8 included) and the gated result store.

A clean clone of the same commit ran ``make signoff RECORD=1`` beside it from 19:10. Its
tile passed (``tile_layout`` 51 min, ``tile_signoff`` SIGNOFF PASS, ``tile_view_check``
PASS), and ``signoff run signoff/xcor_tile.toml --release`` on that tile gave SIGNOFF
PASS, 28 checks. Its top came to the same clock tree database as this build (equal
checksums of ``4_cts.odb``) and the same global-route repair (1,110 hold buffers). It
was stopped in its first ECO round once this build's sign-off had shown the two misses
below, because at eight threads it repeats this build, so it is not a clean run of
record.

``signoff run signoff/xcor_top.toml -j 8`` gave SIGNOFF FAIL with 20 checks passed. Seven
checks failed only on their pending rows, since nothing failed under them any more:
``structure``, ``equiv``, ``rtl``, ``gatesim``, ``power``, ``ir`` and ``slack``. The
``record`` check failed because runs/signoff.csv has no ``power_mw`` yet (``--record``
writes it). Two real misses were left, both open on the pending list::

    fail slew/func/TT: 76.901 ps (at most 60), u_solver/gain_valid$_SDFF_PN0_/CLK; 1 of 6381 pins over
    fail hold_slack_ns: 0.004511 (at least 0.005)

Release 1.1 table
-----------------

==============================  ==================  ============  ==================
figure                          release 1.0         target 1.1    top route 8
==============================  ==================  ============  ==================
``synth_cells``, top            38,296              34,000        32,619
``cell_area_um2``, top          6,407.5             5,600         5,340.9
``placed_cells``, top           45,651              38,000        35,450
hold cells (``make top-checks``) about 5,400        1,500         1,125
``power_mw``, TT, workload      233.6               230           226.6
setup at SS, top                +2.4 ps             +10 ps        +20.4 ps
hold, worst corner, top         +5.7 ps (SS)        +5 ps         +4.5 ps (SS)
flat timing, setup at SS        +4.2 ps             +10 ps        +20.4 ps
flat timing, hold               +8.6 ps (SS)        +5 ps         +4.5 ps (SS)
port-register skew              44.1 ps             42 ps         36.2 ps (SS)
static IR drop                  1.98%               1.90%         1.41%
worst slew at SS                319.5 ps            310 ps        286 ps
worst clock-pin slew at TT      --                  55 ps         76.9 ps
die area                        98,332.9 um2        98,400 um2    97,203.3 um2
SLVT share                      16.0%               25%           15.4%
==============================  ==================  ============  ==================

Power, IR and every path that touches an SRAM rest on the SRAMs' typical-only model and
are estimates. Power is 203.2 mW in the macros (each tile at the 13.91 mW of its own
run) and 23.4 mW in the top's own cells, 6.7 mW of it in the clock. The port-register
count is 292 of ``clk`` and 79 of ``reg_clk``; release 1.0 counted 294 of ``clk``, and
the cause of the difference has not been read.

Worst paths
-----------

- Setup at SS, +20.4 ps: SRAM 3's read, ``g_sram[3].u_sram/u_ram`` to
  ``u_vis_acc/stage2_sum[33]``. SRAM 3's clock pin arrives at 761.4 ps, 91 ps after the
  mean of ``u_vis_acc``'s registers (670.1 ps); the other SRAMs arrive 37, 36, 40 and
  54 ps before that mean, and SRAM 2 5 ps after it. The clock tree stage found no tap
  within 100 um of SRAM 3 that put it near its target, and reported it 119.2 ps late.
- Hold at SS, +4.5 ps: ``in_data[149]`` to ``u_ingest/bus_set[149]``, then
  ``bus_set[113]`` at +6.5 ps. At FF the worst is +6.6 ps, ``u_solver/first_ring[829]``
  to ``first_ring[797]``, and at TT +15.4 ps.

Arrivals at SS were read with an own STA session on sign-off's netlist and SS SPEF.

Clock slew at ``gain_valid``
----------------------------

``u_solver/gain_valid`` sits at (624.7, 25.1) um, 104 um from its leaf buffer
``clkbuf_2_2_0_port_clock_gains``, whose seven other registers lie 16 to 31 um away at
the east edge. The clock tree stage splits far registers off their leaves, but since
344bac8 it skips the port groups' trees, because in top route 7c a split put
``u_ingest/in_ready`` 61 ps from the mean. The two builds give the evidence for a bound
on the port trees:

=============================  ============  ====================  ====================
register                       from leaf     top route 7c (split)  top route 8 (whole)
=============================  ============  ====================  ====================
``u_ingest/in_ready``          69 um         738.3 ps              703.3 ps
``u_solver/gain_valid``        104 um        664.4 ps              677.1 ps
``gain_data[3]``, ``[30]``     13, 40 um     666.3, 670.3 ps       651.7, 655.6 ps
=============================  ============  ====================  ====================

(clock arrival at SS, own STA session on each sign-off's netlist and SS SPEF)

Split, ``gain_valid`` landed within 6 ps of the gains registers; whole, the two ingest
registers at 67 and 69 um met the slew limit. Commit 61cf83d therefore splits a port
tree's registers beyond 80 um only, which in this placement is ``gain_valid`` alone.

Hold at ``bus_set[149]``
------------------------

The ECO repaired this path in both rounds and left it (RSZ-0064), and the flow's final
report read hold at -15.3 ps where sign-off read +4.5 ps. The two sessions time the
ports from different reference pins. The flow reads the SDC in the clock tree stage,
where the register nearest the mean arrival on placement estimates was
``u_solver/result_ring[675]``, and writes that pin into every later SDC. On the first
ECO round's database it arrived at 565.0 ps at SS, while the routed mean was 624.3 ps
and ``bus_set[149]``'s clock 652.5 ps, so the ECO repaired the ports against a pin 59 ps
early. Sign-off chooses the register nearest the mean at each corner.

Commit 61cf83d loads the ECO's database without constraints and reads the SDC after the
routed parasitics, so that its reference pin is chosen as sign-off's is. A first ECO round
with this change on top route 8's routed base chose ``u_regport/long_length[7]`` and found
108 endpoints under the 7 ps hold margin (worst -7.2 ps, ``g_column[2].u_stop/north_y[4]``
SI), where the old pin gave 230; repair left two under the margin. The same commit gives
each endpoint that repair leaves a ``HB2xp67`` delay cell in front of it, where its setup
slack allows. In a test session on the same base, each such cell raised an endpoint's hold
by 16 to 17 ps. That round was stopped in its detailed route before the changes were
committed, so neither has been signed off yet.

Flow figures
------------

- Clock tree stage: six leaf buffers for far registers, SRAM buffers 16.6, -7.4, 32.3,
  119.2, 10.8 and -4.1 ps from their targets by its own estimate.
- Global route: no overflow, setup -27.7 ps at ``g_sram[4]`` ``ce_in`` from
  ``u_regport/vis_read`` (the flow's report), 1,110 hold buffers.
- Detailed route: 0 violations.
- ECO round 1: 223 hold buffers, 12 nets buffered for slew, 272 cells new or resized.
  Round 2: 21 hold buffers; its router stopped once on DRT-1231
  (``u_solver/second_ring[881]`` SE) and routed clean on the second attempt.

Own checks on this build
------------------------

- ``make top-checks``: pass, 1,125 hold cells, SLVT 15.4% of 35,450 cells.
- ``make flat-timing`` on this sign-off run: 304,034 of 304,034 nets annotated; at SS
  setup +20.4 ps and hold +4.5 ps, which fails the 5 ps target; at FF setup +165.2 ps and
  hold +6.6 ps, which passes. Both equal the top's sign-off.
- ``make check-tests`` with the flat timing cases on this sign-off run: pass, with 12 of 12
  floorplan cases, 4 of 4 flat timing cases and 3 of 3 view cases as expected.
- ``make views``, ``make four-state`` and ``make scan-top`` were not run on this build.

.. image:: top-route-8.png

The routed top of this build, made by ``flow/floorplan_picture.py`` from sign-off's DEF.

Top route 9
-----------

Commit 61cf83d was built with ``make top-eco`` at eight threads from its clock tree, from
22:33. Its clock tree stage moved ``gain_valid`` to a leaf buffer of its own
(``leaf_split_1`` on ``clknet_0_port_clock_gains``) and left the ingest registers on their
leaves. Global route had no overflow, setup -23.6 ps and TNS -79.9 ps in the flow's report
(top route 8: -27.7 ps), and 1,115 hold buffers; detailed route ended with 0 violations.

Its first ECO round chose ``u_regport/flags[16]`` as the reference pin of ``clk``, against
a routed mean of 625.2 ps at SS and 400.6 ps at FF. Repair left ``u_ingest/bus_set[149]``
and ``bus_set[113]`` under the margin, at +2.9 and +5.5 ps, and each got a delay cell::

    eco.tcl: eco_hold_1 before u_ingest/bus_set[149]$_DFF_P_/D, hold 2.9 to -10.4 ps, setup 255.8 ps
    eco.tcl: eco_hold_2 before u_ingest/bus_set[113]$_DFF_P_/D, hold 5.5 to -11.9 ps, setup 252.1 ps

The hold that the session reads after each cell is taken as no result. The likely cause,
not yet shown: both endpoints hang on long routed nets (in top route 8, 39.6 ps of wire
and 131 ps of slew at FF at ``bus_set[149]``), and the session has no parasitics for the
cell's new pin on such a net until the round's own extraction, so it loses that wire
delay; in the test session on top route 8's base, endpoints on short nets gained 16 to
17 ps from one cell. The script leaves an endpoint that
reads no better, and names it, so each got one cell. The second round reads them on the
first round's extraction.

The round's router stopped twice on DRT-1231 and routed on its third attempt. The
second round left no endpoint under the 7 ps margin after repair. ``signoff run
signoff/xcor_top.toml -j 7``, with its own output folder, then gave SIGNOFF FAIL with 27
checks passed. It failed ``clocks`` and ``goals`` only because their pending rows still
stood (nothing failed under them), and ``record`` because runs/signoff.csv had no
``power_mw`` yet, which ``--record`` writes.

============================== ======================
figure                         top route 9
============================== ======================
setup slack at SS              +20.7 ps
hold slack at FF               +5.9 ps
hold slack at SS               +12.0 ps
worst clock-pin slew at TT     38.9 ps
port skew                      34.8 ps
power                          226.6 mW (estimate)
IR                             1.41% (estimate)
placed_cells                   35,334
cell_area_um2                  5,329.0
synth_cells                    32,619
============================== ======================

These figures are from the sign-off report as it was read at the end of that session.
The machine was then replaced and the build's databases and reports were lost, so
``make flat-timing``, ``make top-checks`` and ``make check-tests`` were never run on top
route 9, and no report lines or picture of it are kept.
