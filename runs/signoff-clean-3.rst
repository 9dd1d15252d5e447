Clean sign-off run 3: release 1.1 sources
=========================================

``make signoff RECORD=1`` ran on a clean clone of commit 3a918d6 with an empty build/ at
eight threads, from 03:57 to 08:17 UTC (4 h 20 min). At 04:52, while the tile's views
were written, the clone was moved to commit 4c8d5a5, which changes only
``flow/top/eco.tcl`` (the neighbour rule's site width) and records. No stage had read
that file yet, so every stage read the files of 4c8d5a5.

Eleven steps passed and four failed::

    tile_layout PASS 55 min      top_layout PASS 155 min
    tile_signoff PASS 13 min     top_checks PASS, top_scan PASS
    tile_view_check PASS         top_signoff FAIL 32 min
    four_state PASS              flat_timing FAIL, check_tests FAIL, views FAIL

The tile gave SIGNOFF PASS, and with ``--record`` both levels wrote runs/signoff.csv,
which this record commits. The tile came out equal to tile route 3 but for dates.

The top gave SIGNOFF FAIL with 20 checks passed and failed on ``gatesim``, ``equiv``,
``rtl``, ``structure``, ``power``, ``ir``, ``clocks``, ``electrical`` and ``goals``.
These are the failures of top route 6 (runs/top-route-6.rst), with the same causes. The
ECO's port buffer left the core's side of ``scan_out[0]`` with the port's name, so the
exported netlist loops through the port. The scan restitch moved a repair buffer that
also fed ``gain_data[31]``'s output inverter to the new end of chain 0, so
``gain_data[31]`` differs, and every gate-level run of the final netlist, power and IR
fail with it. ``clknet_4_13_0_clk_regs`` reaches 359.6 ps at SS. The tail
of chain 0, ``u_solver/result_ring[850]``, is 70.5 ps from the mean at SS, and 13 clock
pins behind the ECO's leaf split reach 82.4 ps at TT. Both ECO rounds routed on their
first attempt.

``make flat-timing`` failed on the same loop (``check_setup`` unclean, setup at SS
unmeasured, 2 nets of the top not fully annotated), with hold +29.4 ps at SS and
+3.2 ps at FF. ``make check-tests`` failed because the flat timing script's good case
met those 2 nets. ``make views`` failed on a plain-SDC read-back of the tile's view,
which rejected ``set_max_fanout 32.000 [current_design]``. The read-back accepts
``current_design`` since commit 6bda7a6, and ``make views`` repeated on this run's
build with that script passed all eight of the tile's timing, layout and GDS sessions
and failed the top's timing session on the loop.

==============================  ==================  ============  ==================
figure                          release 1.0         target 1.1    clean run 3
==============================  ==================  ============  ==================
``synth_cells``, top            38,296              34,000        32,446
``cell_area_um2``, top          6,407.5             5,600         5,385.0
``placed_cells``, top           45,651              38,000        35,693
hold cells (own count)          about 5,400         1,500         1,412
``power_mw``                    233.6               230           not measured
setup at SS                     +2.4 ps             +10 ps        +10.8 ps
hold, worst corner              +5.7 ps (SS)        +5 ps         +6.6 ps (FF)
flat timing, setup at SS        +4.2 ps             +10 ps        not measured
flat timing, hold               +8.6 ps (SS)        +5 ps         +3.2 ps (FF)
port-register skew              44.1 ps             42 ps         70.5 ps
static IR drop                  1.98%               1.90%         not measured
worst slew at SS                319.5 ps            310 ps        359.6 ps
die area                        98,332.9 um2        98,400 um2    97,203.3 um2
SLVT share                      16.0%               25%           15.4%
tile setup at SS                +100.7 ps                         +46.4 ps
==============================  ==================  ============  ==================

The clock tree of this run differs from top route 6's, although both read the same
placement (runs/top-repeat.rst). Its setup and hold at the top are 3.5 ps and 3.4 ps
better than top route 6's.

``signoff run --release`` was not run, since the top did not pass.
