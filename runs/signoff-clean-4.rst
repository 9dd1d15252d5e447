Clean sign-off run 4: release 1.1
=================================

The run was made in a clean clone with an empty ``build/`` (a link to a cache folder), at
eight threads (``NUM_CORES = 8``), in four parts, because the sources changed while it
ran. Every stage depends on a stamp of its inputs' content, so each part took the stages
of the one before as built wherever their inputs were unchanged.

=====  ===============  =======  =====================================================
part   started (UTC)    commit   what ran
=====  ===============  =======  =====================================================
1      10:06            d970987  ``make tile-final`` and ``make tile-views``; the tile's
                                 inputs are the same at every later commit
2      10:10            b808c2d  ``make top-synth``, beside part 1
3      10:56            b808c2d  ``make signoff RECORD=1``: tile steps and sign-off,
                                 the top to eco2 and its sign-off, stopped after it
4      14:19 / 14:59    a55dfc9, ``make signoff RECORD=1`` again, with the port-skew
                        73c651a  repair eco3 (below); the first start was stopped
                                 after its sign-off found eco3's two faults
=====  ===============  =======  =====================================================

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

The sign-off of this eco3 was still running when this record was written.
