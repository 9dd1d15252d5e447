Tile route 3: fanout limit and derated views
============================================

The tile was built again from release 1.0's RTL with ``set_max_fanout 32`` in its SDC
(``make tile-final`` at eight threads, then ``make tile-views``), and signed off with
``signoff run signoff/xcor_tile.toml -j 4``. Every check passed but ``record``, which
compares with release 1.0's figures: setup at SS fell from +100.7 ps to +46.4 ps.

The new worst path starts at ``u_cell_0/update_bank[1]``, whose net now passes two
BUFx2 of the fanout repair (``place989`` with 27 loads at 158 ps of slew, then
``place988``) before the bank's update adders::

    27   24.7746    0.1581    0.0948    0.4421 ^ u_cell_0/place989/Y (BUFx2_ASAP7_75t_L)
    12   10.1885    0.0695    0.0708    0.5129 ^ u_cell_0/place988/Y (BUFx2_ASAP7_75t_L)
                                        0.0464   slack (MET)

The fanout check now judges the tile: ``fanout/func/SS: 0 pins over; worst
u_cell_11/place916/Y 32 (at most 32)``.

The views were then written with ``flow/tile/views.tcl`` correcting
``write_timing_model``'s nominal checks and delays, and ``make tile-view-check`` timed
them against the signed-off netlist and SPEF. Before the correction the SS model was
15.5 to 18.3 ps optimistic on every input's hold and setup, and the FF model 9.2 to
11.0 ps, and its outputs' shortest delays were 6.4 to 8.6 ps late at FF, all with the
model and the netlist at the same slews. The writer sets the SDC's derates aside. One
hold path (``s_y[22]`` at FF) needs 80.1 ps at the port in the netlist against the FF
model's 69.2 ps, which is 5% of the 148 ps clock insertion (7 ps) and 5% of the 74 ps
data path (3.9 ps).

=====================================  ===============  ===============
figure                                 release 1.0      tile route 3
=====================================  ===============  ===============
setup at SS                            +100.7 ps        +46.4 ps
hold (worst corner, FF)                +14.4 ps         +10.9 ps
placed cells                           22,204           22,378
cell area                              3,169.4 um2      3,159.7 um2
static IR drop                         0.52%            0.50%
worst fanout                           not judged       32 (limit 32)
view against netlist, SS, inputs       not measured     0.0 ps
view against netlist, SS, outputs      not measured     +0.2 to +0.9 ps
view against netlist, FF, inputs       not measured     0.0 ps
view against netlist, FF, outputs      not measured     -0.8 to -0.2 ps
=====================================  ===============  ===============

The ``rtl`` check notes that 149 of 8,600 compare points rest on random runs. The same
check with ``patience = 16`` (``--only rtl``, 121 s) left the same 149 points.

The clock slew at which the views are taken was 35 ps (FF) and 60 ps (SS) in a first
trial and is 14 ps and 24 ps now. Against the flat netlist, a check moves by about
0.085 ps for each ps of clock slew (FF: the hold of the inputs is 6.6 ps larger at
100 ps and 12.3 ps larger at 200 ps than at 35 ps).
