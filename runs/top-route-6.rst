Top route 6: release 1.1 sources
================================

The top was built from the release 1.1 sources of commit 3a918d6 (eco.tcl as fixed in
4c8d5a5) with ``make top-eco`` at eight threads on tile route 3, and signed off with
``signoff run signoff/xcor_top.toml -j 6``. Top route 5, an earlier build of the ring
clock gates alone, was stopped in detailed routing after its clock tree had served the
trial of the tile clock buffers and the pin access runs of the repeatability record.

Synthesis gave 32,446 cells (release 1.0: 38,296), and the die came out at 669.168 x
145.260 um, 7.8 um narrower than release 1.0's, because the floorplan sizes the east end
from the synthesized area.

Holds and ECO rounds
--------------------

The tile's views agree with the netlist, so the ECO repaired hold with a 7 ps margin and
without the extra 30 ps on the tiles' clock pins. The rounds and the flow's own report
of each database::

    base     setup -2.3 ps   hold -12.1 ps
    eco1     setup -33.7 ps  hold -4.3 ps   531 hold endpoints, 460 hold buffers
    eco2     setup +5.0 ps   hold -1.6 ps    15 hold endpoints, 12 hold buffers

The first round touched 542 cells, and the rule for the cells beside them stripped 872
nets of 420 cells in the same row. The router still stopped once on DRT-1231 at
``u_ingest/bus_set[161]`` D, whose new hold cell lay in the row below, and routed again
(32 minutes for the round). The second round routed on its first attempt. Commit
3a66adc takes in the rows above and below.

``make top-checks`` on eco2 passed: 1,415 hold cells (limit 1,500), SLVT 15.5% of
35,666 cells. The hold cells by the register they protect::

    243  u_solver/result_ring D      (the ring now has no gate between QN and D)
    224  u_ingest/bus_set D          (the ingest bus, whose minimum input delay is 0)
     36  g_column[1].u_stop D
     32  u_solver/operand_word D

Sign-off of the first ECO pass
------------------------------

The command failed on these checks. Two faults are behind most of them. First, the
port buffer that the ECO puts on ``scan_out[0]`` left the core's side of the net with
the name ``scan_out[0]``, so the exported netlist drove that port twice and looped it
through the buffer (``structure``). Second, ``flow/top/scan_restitch.tcl`` moved the
end of chain 0 from ``u_solver/gain_data[31]`` to ``u_solver/result_ring[850]`` by
moving ``wire6587``, a repair buffer that also fed ``gain_data[31]``'s output inverter,
so ``gain_data[31]`` took the ring flop's value. That made ``gain_data[31]`` differ from
the synthesized netlist and the RTL (``equiv``, ``rtl``) and broke the solve in every
gate-level run of the final netlist (``gatesim``: gains of solve 1 differ in 16 to 19
dishes). All 12 runs of the synthesized netlist passed. The first fault was found first
and taken for the cause of all of them. The second pass below, with the name fixed,
still failed ``equiv`` on ``gain_data[31]``, and a trace of the net through the stages
found the restitch (commit b46c301).

``electrical`` failed on slew: ``clknet_4_13_0_clk_regs`` reached 361 ps at SS (limit
310 ps), because its BUFx24 drives 21 leaf buffers and SRAM 3, 89 um away, and two nets
that the ECO had read under the limit reached 314 ps. ``clocks`` failed on two counts.
``u_solver/result_ring[850]``, the last flop of chain 0 and so a register of the
``scan_out[0]`` port, is clocked 69.7 ps after the mean at SS (limit 47.05 ps). And 15
clock pins of ``u_ingest/bus_set`` reached 84 ps at TT (limit 60 ps) behind
``eco_leaf_110394``, the ECO's split buffer, whose 13 registers span 90 um.

``power`` and ``ir`` gave no figure, because the workload fails on the final netlist, and
``goals`` failed on setup, hold and port skew. ``levels`` and both ``record`` checks
fail as long as runs/signoff.csv holds release 1.0's figures. ``make flat-timing`` read
the loop through ``scan_out[0]`` too: ``check_setup`` unclean and setup at SS
unmeasured, 2 of the top's nets not fully annotated, hold +28.5 ps at SS and +0.1 ps
at FF.

================================  ================  ================  ================
figure                            release 1.0       target 1.1        top route 6
================================  ================  ================  ================
``synth_cells``                   38,296            34,000            32,446
``cell_area_um2``                 6,407.5           5,600             5,382.3
``placed_cells``                  45,651            38,000            35,666
hold cells (``make top-checks``)  about 5,400       1,500             1,415
setup at SS                       +2.4 ps           +10 ps            +7.3 ps
hold (worst corner)               +5.7 ps (SS)      +5 ps             +3.2 ps (FF)
port-register skew                44.1 ps           42 ps             69.7 ps
worst slew at SS                  319.5 ps          310 ps            360.6 ps
clock-pin slew at TT              under 60 ps       60 ps             84.3 ps
die area                          98,332.9 um2      98,400 um2        97,203.3 um2
SLVT share                        16.0%             25%               15.5%
coverage, lines and branches      98.9%, 98.4%      90%               98.9%, 98.4%
mutants                           30 of 30, 20/20   26 of 30, 14/20   30 of 30, 20/20
================================  ================  ================  ================

Second ECO pass
---------------

Commit 92c655a renamed the core's side of a buffered port, searched slew from 295 ps,
and split a clock net near the limit with a copy of its driver beside it. A second ECO
pass on the same routed base ran it (eco1b and eco2b, the second after a fix of the
copy's name in 5418455), and ``signoff run -j 8`` judged it with its own output folder.
Both rounds routed on their first attempt with the rows above and below in the
neighbour rule (1,837 cells and 3,150 nets in eco1b). ``make top-checks`` counted 1,489
hold cells.

The netlist now has ``eco_core_scan_out_0`` for the core's side, and ``structure``
passed but for its pending row. ``equiv`` still found ``gain_data[31]`` unequal, which
led to the restitch fault above. The split of ``clknet_4_13_0_clk_regs`` left one pin
over the slew limit (``place5556/A``, 314.3 ps), but it moved the leaves' arrival:
the flow read setup -34.6 ps and hold -36.3 ps after eco1b, and sign-off found setup
-41.5 ps at SS (``u_regport/access_addr[1]`` to ``u_solver/gain_word[30]``) and hold
-27.5 ps at FF (``u_solver/result_ring[533]`` to ``result_ring[501]``). The split was
taken out again in 6bda7a6, and the clock net's slew stays open.
