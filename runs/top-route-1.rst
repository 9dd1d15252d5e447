Top route 1: first routed top and its sign-off run
==================================================

Top clock tree 2 was routed, filled and streamed by the flow (eight threads), and
``signoff run signoff/xcor_top.toml -j 10`` judged the result. Detailed routing ended
with no violation after 27 minutes at a peak of 15.1 GB::

    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 27:27.34[h:]min:sec. CPU time: user 11015.66 sys 601.96 (705%). Peak memory: 15103360KB.

The run gave 25 passes and four failures: ``ir``, ``slack``, ``clocks`` and
``electrical``. DRC passed on 204 of the die's 1,020 windows, with the 232,145 markers of
the 18 rules that stock blocks break too left unjudged; LVS, equivalence with the
netlist and with the RTL, gate-level simulation (24 runs), coverage (100% of lines and
branches), mutants (30 of 30 and 20 of 20), crossings and ``levels`` against the tile's
passing run all passed.

Failures and causes
-------------------

``electrical``: 337 pins over the 320 ps slew limit at SS, all but a few on one net in
each of the four Booth multipliers::

    fail slew/func/SS: 337 pins over; worst u_solver/u_mac/u_imag_real/_2837_/A 1.143 ns (at most 0.32)

The net (``_0222_``, 81 loads) is driven by an INVx1 whose input is a TIELO with 73
loads. Synthesis without ABC leaves constants as tie cells behind inverters, and the
flow's own timing treats such nets as constant, so no repair ever saw them. The same run
found ``scan_out[0]`` and ``scan_out[1]`` driven straight from flops that also feed logic
(``port_buffers``): the port buffers were never inserted on the two chains that the
stitch ends in the register port.

``slack``: setup -49.5 ps at SS from ``in_valid`` to ``u_ingest/bus_valid`` (11
endpoints, -148.8 ps in all), and hold -24.1 ps at FF in the solver's multiply-accumulate
(``stage2_real_carry[17]`` to ``sum_real[17]``, 76 endpoints, -618 ps in all). The flow's
own final report read -36.2 ps and -26.0 ps on the same paths.

``clocks``: ``u_ingest/in_ready`` is clocked 61 ps ahead of the mean of the 294 port
registers (limit 47 ps, 5% of the period), and ten ``bus_set`` clock pins see 61 to 95
ps of slew at TT (limit 60 ps). Those ten hang on one leaf net
(``clknet_leaf_9_u_ingest/set_clock``) that the tree stretched over 160 um of the spine.

``ir``: 3.15% on VSS at tile 6 and 4.70% on VDD at SRAM 3 against 2%, with 232 mW at
TT, 2.4 W/mm2 over the die. The kit's rules give M7 to M9 0.401 ohm a square, so the
1.6 um M9 straps carry 0.25 ohm/um. With the feed points moved to a 20 um bump array in
a trial (``--only ir``, same layout), the standard cells' median VDD drop fell from 17.1
to 3.1 mV, but the tiles' pins still read up to 16.2 mV (2.31%): the rest is in the M7
straps over the tiles and their vias down to the tiles' M6 pins.

Fixes
-----

``flow/top/eco.tcl`` is a new stage on the routed database (``make top-eco``, the eco
variant). It replaces every inverter or buffer of a constant by a tie of its value and
gives every tie load a tie of its own, buffers output ports whose net also feeds logic,
splits clock leaf nets whose registers lie more than 60 um from the driver, puts a
BUFx2 in front of each port register clocked more than 35 ps ahead of the mean, and then
repairs slew, setup (20 ps margin) and hold (15 ps margin, HB cells free) on the routed
parasitics, legalizes only new and resized cells, and routes their nets again.

The power grid was changed for the next run of the whole top: M7 straps at a 5.4 um
pitch in place of 10.8, M8 and M9 straps 3.0 um wide in place of 1.6, and the bumps at a
30 um pitch in place of 40.
