Top route 7: release 1.1 candidate
==================================

Top route 7 was built twice with ``make top-eco`` at eight threads on tile route 3, whose
results repeated byte for byte, so both builds started from the cached tile. The first
build took commit b878b60, the head of the last landing, from its clock tree on. It put
the five fixes made after clean sign-off run 3 together for the first time. The second
build took the fixes below from synthesis on, and stopped in global routing.

First build
-----------

``signoff run signoff/xcor_top.toml -j 8`` gave SIGNOFF FAIL. The scan restitch fix of
b46c301 no longer moved the repair buffer, but it still moved the ``scan_out[0]`` port
off its net onto the last flop of the new order, which was ``u_regport`` logic. The old
net kept the port's name and still fed ``gain_data[31]``'s output path, so the exported
netlist drove ``scan_out[0]`` twice (``structure``), ``gain_data[31]`` differed from the
synthesized netlist and the RTL (``equiv``, ``rtl``), and every gate-level run of the
final netlist failed on the gains (``gatesim``, and so ``power`` and ``ir``)::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    fail outputs: 1 of 67 outputs differ from the synthesised netlist: gain_data[31]
    fail hold/func/FF: -0.009679 ns (at least 0), in_data[113] to u_ingest/bus_set[113]$_DFF_P_/D
    fail slew/func/TT: 89.618 ps (at most 60), u_ingest/bus_set[120]$_DFF_P_/CLK; 15 of 6381 pins over

The hold miss and the clock slew both sit behind the ECO's split of the
``u_ingest/set_clock`` leaves, which moved 13 ``bus_set`` registers spread over 90 um to
a new buffer after routing. The port skew passed, 35.4 ps at FF over 294 port registers,
because this build's restitch did not put an inner-tree flop at the chain's end. The
SRAMs' clock nets stayed under the slew limit by chance (worst 270 ps at SRAM 3's clock
pin at TT). ``make top-checks`` passed with 1,226 hold cells, and ``make flat-timing``
read setup +6.2 ps at SS, with 2 of the top's nets not fully annotated.

Fixes
-----

The restitch now keeps each chain's last flop (``u_solver/gain_data[31]`` and
``u_regport/reg_rdata[11]``, both port registers on port trees) and leaves its path to
``scan_out`` alone (commit e0d88f4). The clock tree stage gives each SRAM a BUFx12 of its
own beside its clock pin and moves registers more than 45 um from their leaf buffer to
new leaf buffers, and the ECO no longer edits clock nets (8da1699). The result store is
clock gated (ff10b2f, doc/design_review.rst CG10).

Flat timing read the hold miss as -11.0 ps at FF, 1.3 ps worse than the top's sign-off,
and on clean sign-off run 3 it read +3.2 ps against sign-off's +6.6 ps on
``in_data[119]`` to ``u_ingest/bus_set[119]``. That path never touches a tile. Both
analyses source the same SDC, whose port budgets count from the register nearest the
mean clock arrival, but in the flat netlist the mean also takes in the tiles' 34,236
registers. At FF that moved the mean 4.5 ps earlier and the reference pin into tile 11,
so every port path of ``clk`` lost 3.85 ps. The boundary paths agree within 2.1 ps of
hold at FF, 85 of them under 20 ps of slack, so the tile views are not the cause. Flat
timing now takes the reference pins from the top's sign-off run (e6287f5). On the first
build it then read hold -9.7 ps at FF and +24.5 ps at SS, and setup +6.2 ps at SS, the
top's own figures::

    reference pin of clk: g_column[1].u_stop/east_set[69]$_DFF_P_/CLK
    hold WNS -9.7 ps, TNS -24.4 ps, target 5 ps

Result store power
------------------

``make store-power`` simulates the workload on the synthesized top, tiles in RTL, over
one solve and its output burst (17,664 cycles, of which 32 load the store), and reports
power by instance at TT from that activity. It has no clock tree and no parasitics, the
tiles count zero and the SRAMs rest on their typical view, so these are estimates for
the comparison only::

    group                       before the gate   after the gate
    result store (ring, mux)    2.760 mW          0.018 mW
    u_solver                    10.826 mW         7.846 mW
    top without the tiles       33.448 mW         30.468 mW

The store's 52 leaf buffers, which the synthesized netlist lacks, were estimated at a
further 1.4 mW before the gate and near zero after it. The gate saves 36 gates of the
store against a control synthesis with the alignment change alone, and the top came to
32,637 cells against 32,464 at b878b60, because that change alone maps three multipliers
with 118 more cells each.

Second build (7b)
-----------------

The clock tree stage hung the SRAMs as planned, 1.9 to 13.5 ps from their target after
SRAM 0 took two extra buffers, and moved 13 far registers to 8 new leaf buffers::

    post_cts.tcl: u_vis_acc/g_sram\[0\].u_sram/u_ram clocked through 3 buffers from delaynet_10_clk, 4.3 ps from its target
    post_cts.tcl: 3 registers of clknet_leaf_9_u_ingest\/set_clock moved to leaf_split_7 on clknet_1_0_0_u_ingest\/set_clock
    post_cts.tcl: u_solver/u_result_gate/u_icg (1024 registers, 156.4 ps below it) clocked from delaynet_10_clk

Its repair after the tree then met 1,147 hold misses, down to -307 ps on scan inputs,
and the cell count went from 34,327 to 36,707, and global routing stopped on congestion after the repair
at global route::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The cause is the older re-hang of far leaves in ``post_cts.tcl``. On this placement the
only taps within 60 um of four east-end leaves were trunk nets, and the script hung
them there without checking the arrival it got, which put their registers about 200 ps
ahead of the tree (``clkbuf_leaf_61_clk_regs`` on ``clknet_1_1_1_clk_regs``, 244 ps
against 443 ps at the next scan flop at FF). Every scan hop from them to a later leaf
then needed hold buffers. The re-hang now keeps a leaf's old driver unless the new tap
brings its registers nearer the mean. Setup after repair at global route was -61.2 ps
at ``u_vis_acc/g_sram[5]`` ``ce_in``, which still has to be read on the next build.

Second build from its clock tree (7c)
-------------------------------------

With that fix (6fea0d3) the clock tree stage kept the old drivers of the four leaves,
whose best taps would have put them 175 to 214 ps early::

    post_cts.tcl: clkbuf_leaf_61_clk_regs (139 um from its driver, 58.9 ps off the mean) kept, -213.6 ps off from delaynet_2

Global routing then finished without overflow, with 35,229 cells. The flow's repair
left setup at -26.4 ps on ``u_vis_acc/g_sram[4]`` ``ce_in`` and met hold with its 7 ps
margin, and ``make top-checks`` on that database counted 959 hold cells (limit 1,500).
The SRAM inputs are the worst setup paths in both runs of the second build, in which
each The SRAM inputs are the worst setup paths in both runs of the second build, in which
each SRAM is clocked within a few ps of its 40 ps lead. In the first build they were
not among the worst paths, and its SRAMs' arrival was not measured, so whether the lead
itself is too large is still open.

Sign-off of 7c's routed base
----------------------------

7c routed with no violation, and its routed base, before any ECO round, was signed off
with a copy of signoff/xcor_top.toml that names the base database (``signoff run -j 6
--out /var/cache/xcor/so-route7c``, not committed). SIGNOFF FAIL, with 17 checks
passed. The clock tree stage's changes did what they were for:

=====================================  ===============================  ======================
figure                                 before                           7c routed base
=====================================  ===============================  ======================
worst clock-pin slew at TT             89.6 ps (first build)            32.8 ps
SRAM clock-net slew at SS              359.6 ps (clean run 3)           under 310 ps (*)
hold cells (``make top-checks``)       1,226 (first build)              959 at global route
placed cells                           35,304 (first build)             35,229
``cell_area_um2``                      5,353.4 (first build)            5,318.6
=====================================  ===============================  ======================

(*) no clock pin or clock net is among the 179 pins over the 310 ps limit at SS, all of
which are signal pins before the ECO, the worst 400.8 ps at ``scan_en`` loads.

Three new faults showed. Each buffer that the clock tree stage added had a net of the
same name, which Verilog does not allow, so every check that reads the netlist stopped
(``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power``, ``ir``), and
the SPEF name map held both, which left 14 nets without parasitics::

    ERROR: Cannot add cell `\leaf_split_1' because a signal with the same name was already created at final.v:1197

The ingest port group's three registers had been split off their two leaves, which put
``u_ingest/in_ready`` 61.4 ps from the mean at SS (limit 47.05 ps), and the builder gave
``clkbuf_leaf_5_u_ingest/set_clock`` 33 registers against the fanout limit of 32. Commit
344bac8 names the new nets apart, leaves the port groups' trees alone and splits a leaf
of more than 32 registers. A clock tree run on the first build's placement with that
commit put the SRAMs 1.9 to 12.1 ps from their target and split 6 leaves, none on a port
tree. The base's setup (-7.4 ps at SRAM 4's ``ce_in``), hold (-7.8 ps at FF), 179 scan
enable pins over the slew limit and the unbuffered ``scan_out[1]`` are the ECO rounds'
work. Those rounds were still running when the session ended.



What was not run
----------------

The second build has no signed-off routed database, so there is no sign-off, flat
timing, scan shift, power or IR figure of the release 1.1 sources with all fixes. Power and IR of
the first build were not measured, because its final netlist failed the workload.
