Clean sign-off run 4: release 1.1
=================================

The run was made in a clean clone with an empty ``build/`` (a link to a cache folder), at
eight threads (``NUM_CORES = 8``), in five parts, because the sources changed while it
ran. Every stage depends on a stamp of its inputs' content, so each part took the stages
of the one before as built wherever their inputs were unchanged.

=====  ===============  ========  =====================================================
part   started (UTC)    commit    what ran
=====  ===============  ========  =====================================================
1      10:06            d970987   ``make tile-final`` and ``make tile-views``; the tile's
                                  inputs are the same at every later commit
2      10:10            b808c2d   ``make top-synth``, beside part 1
3      10:56            b808c2d   ``make signoff RECORD=1``: tile steps and sign-off,
                                  the top to eco2 and its sign-off, stopped after it
4      14:19 / 14:59    a55dfc9,  ``make signoff RECORD=1`` again, with the port-skew
                        73c651a   repair eco3 (below); the first start was stopped
                                  after its sign-off found eco3's two faults
5      19:13 / 19:40    4911576   ``make top-eco`` (the input hold repair eco4, below),
                                  then ``make signoff RECORD=1`` with an empty pending
                                  list, in a new clone of the same cache folder
=====  ===============  ========  =====================================================

A second clone of b808c2d built the same top at six threads from 11:01 as a fallback.
Its global route gave the same report as this run's (setup -32.29 ps, TNS -138.70 ps,
755 hold buffers, 9 leaf splits), and it was stopped in detailed routing.

Layout
------

The top's stages to eco2 ran once, in part 3, from synthesis at 10:10 to the end of eco2
at 13:37.

==================  ======================================================================
stage               result
==================  ======================================================================
synthesis           32,634 cells (``synth_cells``)
clock tree          9 leaf splits, among them ``u_solver/gain_valid`` (``leaf_split_1``) and
                    two ingest registers on ``leaf_split_6``
global route        no overflow, setup -32.29 ps and TNS -138.70 ps (flow's report, on
                    ``u_vis_acc/g_sram[1].u_sram/u_ram/ce_in``), 755 hold buffers
detailed route      0 violations, 40 minutes
eco1                reference pins ``u_ingest/bus_set[79]`` (clk, mean 658.4 ps at SS) and
                    ``u_regport/reg_rdata[26]`` (reg_clk); no endpoint under the hold
                    margin, 5 nets buffered for slew, 268 cells new or resized; the router
                    stopped once on DRT-1231 (``u_ingest/expected_delay[7]`` SE) and ended
                    its second attempt with 302 violations (metal spacing between signal or
                    clock nets and the rails on M1 to M3)
eco2                13 cells new or resized; its router cleared all 302 and ended with 0
eco3                see below
eco4                see below
==================  ======================================================================

``eco.tcl`` does not read the router's final count, so eco1 wrote a database with 302
violations and only eco2's route cleared them. This is a weakness of the flow that this run
shows, not a miss of the result.

Sign-off of eco2
----------------

``signoff run signoff/xcor_top.toml`` on eco2 (part 3, 13:39 to 14:10) gave SIGNOFF FAIL
with 27 checks passed. ``clocks`` and the ``port_skew_ns`` goal failed on two ingest
registers::

    fail port_skew/func/SS/clk: 0.052594 ns (at most 0.04705), u_ingest/bus_set[19]$_DFF_P_/CLK at 0.6058, mean 0.6584; 2 of 292 port registers over
    fail port_skew/func/TT/clk: 0.047966 ns (at most 0.04705), u_ingest/bus_set[19]$_DFF_P_/CLK at 0.458, mean 0.506; 2 of 292 port registers over

The clock tree stage had moved ``u_ingest/bus_set[19]`` and ``[51]`` to a leaf buffer of
their own, ``leaf_split_6`` on ``clknet_1_0_0_u_ingest/set_clock``, because they lay beyond
the port trees' 80 um reach. The light load made that leaf 22 ps faster than the next port
register's. Everything else passed: setup +17.4 ps at SS, hold +6.6 ps at FF and +16.3 ps
at SS, power 226.6 mW, IR 1.41%, router and deck violations 0.

Port-skew repair, eco3
----------------------

The stages to eco2 cannot change without a new clock tree and route, so the repair is a
third ECO stage on eco2's database, ``flow/top/port_skew.tcl``. It gives each port register
that is more than 40 ps before its clock's mean at SS a BUFx4 of its own in front of its
clock pin, legalizes and routes the new cells with the rest of the layout locked, and gives
the data pins of those registers delay cells while their hold reads under 10 ps.

Its first version (a55dfc9, part 4 from 14:19) inserted the buffer before the incremental
global route started, so the buffer's output net got no guide and no wires. Its sign-off
found that net without parasitics, and hold at SS of -14.2 ps on ``in_data[51]`` to
``u_ingest/bus_set[51]``, whose capture clock the buffer had delayed. ``clocks`` passed.
That start was stopped, and 73c651a mends both (part 4 from 14:59)::

    port_skew.tcl: u_ingest/bus_set[19]$_DFF_P_/CLK at 605.8 ps, 52.6 ps before the mean of clk
    port_skew.tcl: u_ingest/bus_set[51]$_DFF_P_/CLK at 605.9 ps, 52.5 ps before the mean of clk
    port_skew.tcl: port_skew_1 on leaf_split_6_net before 2 clock pins
    port_skew.tcl: port_skew_hold_1 before u_ingest/bus_set[19]$_DFF_P_/D, hold 2.9 to 19.9 ps, setup 259.9 ps
    port_skew.tcl: port_skew_hold_2 before u_ingest/bus_set[51]$_DFF_P_/D, hold -12.1 to 12.6 ps, setup 279.0 ps

Its router started from 80 violations at the new cells and ended with 0.

Sign-off of eco3
----------------

``signoff run signoff/xcor_top.toml`` on eco3 (part 4, 15:30 to 16:02) gave SIGNOFF FAIL
with 28 checks passed. It failed on the release's hold goal alone::

    FAIL  goals        9 of 10 items passed, 0 s
            fail hold_slack_ns: 0.004092 (at least 0.005)

The path is ``in_data[128]`` to ``u_ingest/bus_set[128]`` at FF. Sign-off takes the port
budgets from the register nearest the mean at each corner, one corner at a time, and at FF
chose ``u_solver/result_ring[78]``. The ECO rounds load both corners, and their SDC chose
``u_ingest/bus_set[29]``, so they read the input paths' hold against another pin than
sign-off at FF. The ``slack`` check (hold at least 0) passed at every corner and mode.
``make flat-timing`` read the same +4.1 ps at FF.

======================================  ==================  ============  ====================  ====================
figure                                  release 1.0         target 1.1    clean run 4 (eco3)    clean run 4 (eco4)
======================================  ==================  ============  ====================  ====================
``synth_cells``, top                    38,296              34,000        32,634                32,634
``cell_area_um2``, top                  6,407.5             5,600         5,315.9               5,316.0
``placed_cells``, top                   45,651              38,000        35,073                35,076
hold cells (own count)                  about 5,400         1,500         1,005, and 2 of eco3  1,010
``power_mw``                            233.6               230           226.6                 226.6
setup at SS                             +2.4 ps             +10 ps        +20.8 ps              +20.9 ps
hold, worst corner                      +5.7 ps (SS)        +5 ps         +4.1 ps (FF)          +6.9 ps (FF)
flat timing, setup at SS                +4.2 ps             +10 ps        +20.8 ps              +20.9 ps
flat timing, hold                       +8.6 ps (SS)        +5 ps         +4.1 ps (FF)          +6.9 ps (FF)
port-register skew                      44.1 ps             42 ps         29.5 ps               29.9 ps
static IR drop                          1.98%               1.90%         1.41%                 1.41%
worst slew at SS                        319.5 ps            310 ps        290.4 ps              290.4 ps
worst clock-pin slew at TT              37.4 ps             55 ps         43.3 ps               43.3 ps
die area                                98,332.9 um2        98,400 um2    97,203.3 um2          97,203.3 um2
SLVT share                              16.0%               25%           15.5%                 15.4%
tile setup at SS                        +100.7 ps                         +46.4 ps              +46.4 ps
======================================  ==================  ============  ====================  ====================

The eco4 column is from part 5 (below); its hold-cell count is that of the mended
``make top-checks``, which takes the ECO stages' delay cells too (1,005 of repair, 2 of
eco3 and 3 of eco4), and its SLVT share is of 35,076 cells.

Every other figure of the release: hold +14.8 ps at SS and +10.1 ps at TT, setup +165.1 ps
at FF, port skew 26.6 ps at TT and 25.7 ps at FF over 292 port registers, coverage 98.9%
of lines and 98.4% of branches, 0 router and 0 judged deck violations, iteration 1,058
cycles. The tile gave SIGNOFF PASS with 27 checks and the same figures as clean run 3
(setup +46.4 ps, hold +10.9 ps, IR 0.50%), and ``signoff run signoff/xcor_tile.toml
--release`` on its databases (15:12, ``-j 2``, own output folder) gave SIGNOFF PASS with 28
checks. The top's ``--release`` was not run on eco3, since the top did not pass.

``make top-checks`` counts hold cells by the names that repair gives them (``hold``
and a number), so eco3's two delay cells (``port_skew_hold_1`` and ``_2``) are not in its
1,005. ``make flat-timing`` annotated all 303,657 nets, and read setup +20.8 ps and hold
+14.8 ps at SS, and setup +165.1 ps and hold +4.1 ps at FF, so it failed on the 5 ps hold
target at FF.

The second start of part 4 ended at 16:25 with 14 steps passed and 2 failed::

    tile_layout PASS 0 min       tile_views PASS 0 min       tile_checks PASS 1 min
    tile_bitslice PASS 0 min     tile_scan PASS 1 min        tile_signoff PASS 10 min
    tile_view_check PASS 1 min   top_layout PASS 30 min      top_checks PASS 0 min
    top_scan PASS 2 min          top_signoff FAIL 32 min     flat_timing FAIL 5 min
    four_state PASS 0 min        check_tests PASS 9 min      views PASS 9 min
    top_view_check PASS 0 min

``top_layout`` made only eco3, and the tile's layout and views steps took part 1's. The
bit-slice check found 2,176 registers, the worst 0.000 um from its site, and the scan
simulation shifted the tile's chain of 2,853 flops and the top's four chains (6,294, 87,
17,118 and 17,118 flops). ``make check-tests`` passed its four scripts (12, 4, 3 and 4
cases), the top's model check among them. ``make views`` wrote 21 files and passed all
17 read-back sessions, and the top's SS and FF models agreed with the signed-off netlist
and SPEF within 0.0 ps over 687 figures each (``make top-view-check``).

A sign-off of the same eco3 databases with the pending list of this record (16:04,
``-j 4``, own output folder) showed the list's effect. It gave SIGNOFF OPEN with 29
checks passed, ``goals`` open on ``hold_slack_ns`` alone, and ``record`` passed against the
runs/signoff.csv of this record.

Input hold repair, eco4
-----------------------

eco3's miss came from the reference pins. Sign-off times each corner in a session of its
own, and the SDC's ``at_mean_arrival`` takes for each input the register nearest that
corner's mean. The ECO rounds load the slow and the fast corner together, and it then
takes the register nearest the mean at both. On eco3's database that was
``u_solver/result_ring[257]`` for ``clk``, where sign-off took ``result_ring[78]`` at FF and
``g_column[1].u_stop/east_set[58]`` at SS. ``flow/top/port_hold.tcl`` (4911576), a fourth
ECO stage on eco3, reads each input path's hold at each corner with the difference of the
two pins' early arrivals added (-1.44 ps at FF and +6.48 ps at SS for ``clk``, under
0.03 ps for ``reg_clk``). A trial session of its reading part on eco3, before the stage
ran, gave within 0.01 ps of eco3's sign-off for the three worst inputs at FF (4.09, 4.36
and 5.02 ps) and the two worst at SS (14.76 and 14.84 ps). The stage gives each data pin
under 8 ps an HB1xp67 while its setup keeps 60 ps, and reads the outputs without mending
them::

    port_hold.tcl: 20 data pins on input paths within 13.0 ps of hold
    port_hold.tcl: port_hold_1 before u_ingest/bus_set[51]$_DFF_P_/D, hold 5.0 ps at FF and 14.8 at SS, setup 254.4 ps
    port_hold.tcl: port_hold_2 before u_ingest/bus_set[128]$_DFF_P_/D, hold 4.1 ps at FF and 40.9 at SS, setup 194.8 ps
    port_hold.tcl: port_hold_3 before u_ingest/bus_set[15]$_DFF_P_/D, hold 4.4 ps at FF and 40.1 at SS, setup 224.5 ps
    port_hold.tcl: 3 delay cells
    port_hold.tcl: no output within 13.0 ps of hold at fast

The next input was ``in_data[39]`` at 8.1 ps. The stage ran from 19:13 to 19:38 (part 5).
Its router started from 69 violations at the new cells and ended with 0, which the stage
now reads and stops on.

Sign-off of eco4
----------------

.. image:: signoff-clean-4.png

The routed top of eco4, made by ``flow/floorplan_picture.py`` from sign-off's DEF.

Part 5 ran ``make signoff RECORD=1`` at 4911576 with an empty pending list, from 19:40 to
20:42. It took eco4 and the tile as built and ended with 16 steps passed and none
failed::

    tile_layout PASS 0 min       tile_views PASS 0 min       tile_checks PASS 1 min
    tile_bitslice PASS 0 min     tile_scan PASS 0 min        tile_signoff PASS 8 min
    tile_view_check PASS 1 min   top_layout PASS 0 min       top_checks PASS 0 min
    top_scan PASS 1 min          top_signoff PASS 27 min     flat_timing PASS 4 min
    four_state PASS 0 min        check_tests PASS 9 min      views PASS 10 min
    top_view_check PASS 0 min

``signoff run signoff/xcor_top.toml`` gave SIGNOFF PASS with 29 checks passed
(not applicable: frozen, antenna, rebuilt, faults, record), and the tile SIGNOFF PASS
with 27. The top's goals all passed::

    power_mw : 226.58 (at most 230)
    setup_slack_ns : 0.020877 (at least 0.01)
    hold_slack_ns : 0.006858 (at least 0.005)
    port_skew_ns : 0.029885 (at most 0.042)
    ir_drop_pct : 1.4059 (at most 1.9)

Hold is now +15.1 ps at SS (``in_data[117]``), +15.8 ps at TT and +6.9 ps at FF, where the
worst path is inside the spine (``g_column[3].u_stop/east_set[76]`` to
``g_column[5].u_stop/north_x[12]``), not on a port. Setup is +20.9 ps at SS, +114.1 ps at
TT and +167.0 ps at FF. Port skew is 29.9, 26.9 and 26.1 ps at SS, TT and FF over 292
port registers, the worst clock-pin slew at TT 43.3 ps, the worst slew at SS 290.4 ps, IR
1.41% on VSS and 1.36% on VDD, router and judged deck violations 0. ``make flat-timing``
annotated all 303,660 nets and read setup +20.9 ps and hold +15.1 ps at SS, and setup
+167.0 ps and hold +6.9 ps at FF. ``make check-tests`` passed its four scripts (13, 4, 3
and 4 cases), ``make views`` wrote 21 files and passed 17 read-back sessions, and the
top's SS and FF models agreed with the signed-off netlist and SPEF within 0.0 ps over 687
figures each. runs/signoff.csv is this part's record.

``signoff run signoff/xcor_top.toml --release`` on the same databases, with that record
(20:20 to 20:57, ``-j 6``, own output folder), gave SIGNOFF PASS with 30 checks passed,
``record`` among them. The tile's ``--release`` of part 4 (SIGNOFF PASS, 28 checks) stands,
since the tile's databases are the same.

Changes since clean run 3
-------------------------

The STATUS fix (9da2f18) is the run's only RTL change after freeze. The locked top bench,
copied unchanged, reads STATUS as 24 solves end. On the RTL before the fix its
``regs_under_traffic`` run failed with 5 errors (``signoff run --only bench``, own output
folder)::

    ERROR at cycle 21038: STATUS reads 000c0005 after solve 13, busy low with the solve not counted
    BENCH FAIL: 5 errors

With the fix it passed in 53,269 cycles (17 reads with busy high and 7 with busy low), and
``--only lock,design,bench,coverage,mutants`` passed, mutants 2 of 2.

The top's timing models are now corrected as the tile's are (5908845). On this run's eco2
database the uncorrected models were optimistic against the signed-off netlist and SPEF by
9.2 to 41.6 ps on input hold at SS and 5.4 to 26.6 ps at FF, and the FF model's outputs
were up to 16.0 ps off, 59 of 71 over 3 ps. The corrected models read 0.0 ps at both
corners over 687 figures, and ``tests/checks/run_top_view.sh`` failed the missing model,
a 10 ps hold shift and the uncorrected model, and passed the corrected one (4 of 4). Those
figures were taken in a separate folder on eco2's database, before eco3.

Weaknesses
----------

- ``flow/top/eco.tcl`` does not read its router's final count. eco1 wrote 302 violations,
  which eco2 cleared. ``flow/top/port_hold.tcl`` reads it and stops on any.
- The ECO rounds eco1 to eco3 choose their reference pins with both corners loaded, and
  sign-off chose other pins at FF and SS. eco4 mends the result on the input paths; the
  rounds before it still repair against the other pins, and eco4 reads the outputs
  without mending them.
- ``make top-checks`` left delay cells of the ECO stages out of its hold-cell count until
  d9f4a8b; the eco3 column above is the old count.
- The port trees' 80 um split puts far registers on a light leaf of their own, which runs
  early. eco3 repairs the result, not the clock tree stage.
- ``flow/top/port_skew.tcl`` repeats the loading steps of ``flow/top/eco.tcl``, and
  ``flow/top/port_hold.tcl`` repeats those steps and ``port_skew.tcl``'s legalize-and-route
  step. ``flow/views/model_fix.tcl`` repeats the correction of ``flow/tile/views.tcl``. A
  shared file would change the inputs of eco1 to eco3 or of the tile's views and rebuild
  them. ``flow/top/view_check.tcl`` repeats much of ``flow/tile/view_check.tcl``.
- SRAM clock arrivals were not measured in this run.
