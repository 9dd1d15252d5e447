Integration notes
=================

``xcor_top`` is the hardened cross-correlator and phase solver of one polarization,
and the chip places two copies of it. Each copy contains twelve instances of the
correlator tile and six ``fakeram_256x64`` SRAMs on a die of 669.168 x 145.260 um
(97,203.3 um\ :sup:`2`). A copy accepts at most one sample set from the ingest
every three ``clk`` cycles, sends 32 gains after each solve and has a register port
on its own clock, as specified in the Mariazell-XCOR specification and in the
interface document.

Measured figures below name the run that made them. They are those of release 1.1,
from clean sign-off run 4, unless a row says otherwise. Figures marked as estimates rest
on the SRAMs' typical-only timing model or on the 3 mW counted for each SRAM.

Outline and placement
---------------------

The block is a rectangle whose outline is its die. Its core stops one 0.27 um row
short of the north and south edges. The width is a multiple of 0.432 um (the common
multiple of the 0.054 um placement site and the 0.048 um M4 and M5 pitch), and the
height is 538 rows of 0.27 um.

.. list-table:: Contents of the outline (x, y of the lower left corner, um)
   :header-rows: 1
   :widths: 30 40 30

   * - Object
     - Position
     - Orientation
   * - tiles 0 to 5, north row, 89.1 x 59.4 um
     - x = 6.000 + 95.136 c (c = 0 to 5), y = 79.650
     - R0
   * - tiles 6 to 11, south row
     - x = 6.000 + 95.136 c, y = 6.210
     - MX
   * - spine between the rows
     - y = 65.610 to 79.650 (14.04 um)
     -
   * - SRAMs 0 to 2 (column A), 16.72 x 42.0 um
     - x = 576.816, y = 98.400, 51.600, 4.800
     - MY
   * - SRAMs 3 to 5 (column B)
     - x = 646.448, y = 98.400, 51.600, 4.800
     - R0
   * - accumulator, solver and register port
     - between the SRAM columns
     -

The block may be placed in R0, MX, MY or R180. It must not be turned by 90 degrees,
because its pins, straps and routing follow the kit's preferred directions (M4 and
M8 horizontal, M5, M7 and M9 vertical). The signal pins lie at 0.012 um plus a
multiple of 0.048 um from the block's own south edge (east and west pins) or west
edge (north pins), so each copy must be placed where those positions fall on the
chip's M4 and M5 tracks. After a mirror they are measured from the mirrored edge.

Two copies
~~~~~~~~~~

The copies share no signal. Each needs its own ingest bus, gain consumer, register
handshake and scan connections, while clocks and resets may be shared. The pin plan
suits two copies stacked along their long edges, the second mirrored about the x
axis, so that both ingest buses enter from the west and both gain and register ports
leave on the east. A mirror reverses the order of the pins along each edge.

.. list-table:: Stacked copies
   :header-rows: 1
   :widths: 30 70

   * - Arrangement
     - Result
   * - R0 below, MX above, north edges facing
     - The ``clk`` and ``rst_n`` pins of both copies face each other across the
       channel between them, at the same x (288.4 um from the west edge), where one
       branch of the chip's clock can reach both at equal delay.
   * - MX below, R0 above, south edges facing
     - The south edges carry no pin, so the copies can abut. The clock pins face
       outward, one on each outer edge.

Pins
----

Every signal pin is a 0.24 x 0.024 um shape on the die edge. The coordinates are
those of the routed top (clean sign-off run 4), and the abstract view holds them.

.. list-table:: Pins by edge (y or x of the pin centre, um)
   :header-rows: 1
   :widths: 10 8 36 26 20

   * - Edge
     - Layer
     - Pins, in order
     - Position
     - Pitch
   * - west
     - M4
     - from the south: ``in_data[0]`` to ``in_data[127]``, ``in_valid``,
       ``in_ready``, ``in_data[128]`` to ``in_data[255]``, ``scan_en``,
       ``scan_in[0]``, ``scan_in[2]``, ``scan_in[3]``
     - y = 60.060 to 85.116, centred on the spine
     - 0.096 (two M4 tracks), 262 pins
   * - north
     - M5
     - from the west: ``rst_n``, ``clk``
     - x = 287.868 and 288.828, in the channel between tiles 2 and 3
     - 0.96
   * - east
     - M4
     - from the north: ``gain_valid``, ``gain_data[31]`` to ``gain_data[0]``,
       ``reg_ack``, ``reg_rdata[31]`` to ``reg_rdata[0]``, ``reg_req``,
       ``reg_write``, ``reg_addr[11]`` to ``reg_addr[0]``, ``reg_wdata[31]`` to
       ``reg_wdata[0]``, ``reg_clk``, ``reg_rst_n``, ``scan_in[1]``,
       ``scan_out[0]`` to ``scan_out[3]``
     - y = 129.228 down to 15.948
     - 0.96 (twenty M4 tracks), 119 pins
   * - south
     -
     - none
     -
     -

The ingest bus arrives on every second M4 track over 25 um of the west edge, so the
chip must bring it in on M4 at that pitch or fan it in from a wider span outside the
outline.

Power
-----

The block has one supply domain with the rails VDD and VSS. Its pins are the whole M8
and M9 straps of both rails over the die, and the chip connects to them from above
M9.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 16 18 66

   * - Layer
     - Straps
     - Use
   * - M9 (vertical)
     - 2.0 um at 6.0 um a rail, 1 um apart
     - block supply pins and bump feed points, 111 straps of VDD and 112 of VSS
   * - M8 (horizontal)
     - 2.0 um at 6.0 um a rail, 1 um apart
     - block supply pins, 24 straps a rail
   * - M7 (vertical)
     - 0.544 um at 5.4 um a rail
     - down to the tiles' M6 pins and to the SRAM grid
   * - M6 (horizontal)
     - 0.288 um at 5.4 um a rail
     - the top's own rows, never over a tile
   * - M5 (vertical)
     - 0.12 um at 5.4 um a rail, 2.16 um over the SRAMs
     - the top's own rows and the SRAMs' M4 pins
   * - M1, M2
     - 0.018 um rails
     - standard-cell rows

The straps of the two rails leave exactly the 1 um spacing that the kit's rules ask
of wide wires, so M8 and M9 are full over the block and carry no chip wire.

Bump feed points
~~~~~~~~~~~~~~~~

The grid analysis assumes a regular array of 16 um bumps at a 30 um pitch, 22 columns
by 4 rows, with VDD and VSS alternating as a checkerboard. Bump (i, j) lies at
x = 19.584 + 30 i and y = 27.630 + 30 j um (i = 0 to 21, j = 0 to 3) and carries VDD
where i + j is even. That gives 44 bumps a rail, and each lands on the three M9
straps of its net under it (132 feed points a rail). The floorplan writes these feed
points into ``signoff/xcor_top.bumps.toml``, and the block itself draws no bump or
Pad-layer shape.

The feed points mirror with the block, so every bump site keeps its rail. Because the
array has an even number of columns and of rows, a mirrored copy puts its VDD sites
where an unmirrored copy on the same chip grid has VSS sites, and each copy's bump map
must be taken from its own orientation.

Supply
~~~~~~

The analysis holds VDD and VSS ideal at the feed points, so every drop ahead of the
bumps (package, bumps and the chip's own grid above M9) is outside the block's budget.

.. list-table:: Supply of one copy
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Value
     - Source
   * - supply, typical (power and IR drop)
     - 0.7 V
     - kit corner TT, 25 C
   * - supply, timing corners
     - 0.63 V at SS 100 C, 0.77 V at FF 0 C
     - kit corners
   * - power on the workload at TT (estimate)
     - 226.6 mW
     - clean sign-off run 4
   * - of which each tile
     - 13.91 mW
     - clean sign-off run 4
   * - each SRAM
     - 3 mW
     - specification's figure
   * - current a rail (estimate)
     - about 324 mA, 7.4 mA a bump
     - from the power at 0.7 V

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% of the supply per rail from the bumps to the cells, shared
out as 2% in the top (bumps to the tile pins, 14 mV at 0.7 V) and 1% in the tile
(7 mV), because the two drops add. The drop is taken at TT with the workload's
activity and 3 mW for each SRAM, so every IR figure is an estimate.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 22 16 34 28

   * - Level
     - Share
     - Measured
     - Run
   * - top, VDD
     - 2%
     - 1.36% (9.5 mV)
     - clean sign-off run 4
   * - top, VSS
     - 2%
     - 1.41% (9.8 mV)
     - clean sign-off run 4
   * - tile, VDD
     - 1%
     - 0.50% (3.5 mV)
     - clean sign-off run 4

The worst drops of the top lie at tile 10 on VSS and at tile 1 on VDD, about 0.6 points
(4 mV) under the top's share.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 22 20 20 24

   * - Clock
     - Entry
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - north edge, M5, x = 288.828
     - 941 ps (1.0625 GHz)
     - 10 ns
     - 28 ps, 8 ps
   * - ``reg_clk``
     - east edge, M4, y = 21.708
     - 5 ns (200 MHz)
     - 10 ns
     - 28 ps, 8 ps

``reg_clk`` is asynchronous to ``clk``, and every crossing between them is a two-flop
synchronizer or data held under the synchronized handshake of the register port.
The constraints assume a 50% duty cycle, and the uncertainty must cover the jitter of
the clocks that the chip supplies. Each clock input is modelled as driven by a
``BUFx2_ASAP7_75t_R``.

The port budgets count from the mean clock arrival at the block's registers, not from
the clock pin. The chip should therefore clock the ingest's launching registers and
the gain consumer's capturing registers at that arrival. Any difference comes out of
the budgets. The Liberty models are written with the clock tree propagated, so their
arcs count from the clock pin and include the insertion delay.

.. list-table:: Clock arrival and port-register skew
   :header-rows: 1
   :widths: 32 17 17 34

   * - Figure
     - SS
     - FF
     - Run
   * - ``clk``, mean arrival at the registers
     - 657.2 ps
     - 420.1 ps
     - clean sign-off run 4
   * - ``clk``, worst port register from that mean (limit 47.05 ps)
     - 29.9 ps
     - 26.1 ps
     - clean sign-off run 4, 292 port registers
   * - ``reg_clk``, mean arrival at the registers
     - 160.1 ps
     - 92.5 ps
     - clean sign-off run 4
   * - ``reg_clk``, worst port register from that mean (limit 250 ps)
     - 10.2 ps
     - 4.9 ps
     - clean sign-off run 4, 79 port registers

The clock-pin slew at TT is at most 43.3 ps against a limit of 60 ps (clean sign-off
run 4). The port registers of ``clk`` hang from trees of their own that the flow places
at the mean arrival, as described in the specification (Clock tree of the top).

Resets
~~~~~~

Both resets are active low and asynchronous at the pins. No flip-flop has an
asynchronous reset, so each reset is sampled by a two-flop synchronizer on its own
clock, and that clock must run for as long as the reset is asserted. ``rst_n`` enters
at the north edge next to ``clk`` and ``reg_rst_n`` at the east edge next to
``reg_clk``. Neither has a timing budget. The SDC only bounds each from its pin to
its synchronizer by one period of its clock.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Alone, while the other domain runs
   * - ``rst_n``
     - 16 ``clk`` cycles (15.06 ns)
     - Every sample, dump, solve and gain transfer in flight ends, and the registers
       and the result store return to their reset values. ``gain_valid`` falls, and
       ``in_ready`` stays low until the internal reset pipeline has passed. The
       first set taken afterwards starts a new epoch with N = 256 and L = 1. The
       register port's outcome is given in the interface document (Resets).
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (20 ns)
     - ``reg_ack`` goes low, ``reg_req`` is ignored and the transfer in flight is
       abandoned, while the compute domain carries on. A write already performed
       stays, and a request held high through the reset is performed again.

The length of ``rst_n`` covers the return of the register acknowledge through its
synchronizer in three ``reg_clk`` periods at 200 MHz. The resets may be released in
either order. The order at power-up and the outcome at each port are given in the
interface document (Resets), and the derivation of the lengths in the specification
(Resets).

Port timing
-----------

Budgets are outside delays relative to the mean clock arrival at the registers, with
a minimum of 0 on every port. Every input is modelled as driven by a
``BUFx2_ASAP7_75t_R`` and every output as loaded by 4 fF, so the chip should put a
buffer close to each pin.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 34 12 27 27

   * - Ports
     - Clock
     - ``func`` (941 ps, 5 ns)
     - ``shift`` (10 ns)
   * - ``in_valid``, ``in_data``
     - ``clk``
     - input 420 ps
     - input 420 ps
   * - ``in_ready``
     - ``clk``
     - output 420 ps
     - output 420 ps
   * - ``gain_valid``, ``gain_data``
     - ``clk``
     - output 380 ps
     - output 380 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 2.5 ns
     - input 2.5 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output 2.5 ns
     - output 2.5 ns
   * - ``scan_in`` and ``scan_out`` bits 0, 2 and 3
     - ``clk``
     - 420 ps
     - 4 ns
   * - ``scan_in`` and ``scan_out`` bit 1
     - ``reg_clk``
     - 2.5 ns
     - 4 ns
   * - ``scan_en``
     - none
     - held at 0
     - held at 1
   * - ``rst_n``, ``reg_rst_n``
     - none
     - asynchronous
     - asynchronous

The block's side of each budget is derived in the specification (Timing budgets).
The ingest must present ``in_valid`` and ``in_data`` within 420 ps of the edge and
hold them until the edge has passed, and it must hold a set until ``in_ready`` is
high. ``in_ready`` is high in one cycle of every three and does not depend on
``in_valid``, and the ingest has 420 ps for its wire and setup after it.
The gain consumer gets 380 ps for its wire and setup and must take all 32 words of a
solve in consecutive cycles, because the output has no ready. The register master
holds its request, write, address and data until ``reg_ack`` is high and must wait
for the acknowledge, whose latency is not fixed (interface document, Register port).

No port path missed its budget in clean sign-off run 4. The least margins at the
ports were +22.7 ps of setup at SS (``in_valid`` to the ingest's clock-gate enable),
+15.1 ps of hold at SS (``in_data[117]``) and +10.6 ps at FF (``in_data[39]``), and
+239.2 ps of output setup at SS (``in_ready``). The input hold at SS is also the
block's least at that corner. These margins are small, so the ingest must keep to its
budget.

Scan
----

Both levels are full scan, and a chain never mixes clocks. The shift mode runs both
clocks at 10 ns (100 MHz) with ``scan_en`` high.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 7 14 14 11 26 12 16

   * - Chain
     - In
     - Out
     - Clock
     - Contents
     - Flops
     - Data at the output
   * - 0
     - ``scan_in[0]``, west
     - ``scan_out[0]``, east
     - ``clk``
     - the top's own ``clk`` flops
     - 6,294
     - true
   * - 1
     - ``scan_in[1]``, east
     - ``scan_out[1]``, east
     - ``reg_clk``
     - the register port's front end
     - 87
     - inverted
   * - 2
     - ``scan_in[2]``, west
     - ``scan_out[2]``, east
     - ``clk``
     - tiles 0 to 5 in series
     - 17,118
     - true
   * - 3
     - ``scan_in[3]``, west
     - ``scan_out[3]``, east
     - ``clk``
     - tiles 6 to 11 in series
     - 17,118
     - true

The flop counts are those of clean sign-off run 4, where the scan shift simulation
passed through all four chains, and each tile holds 2,853 flops. The scan flop
(``SDFHx1_ASAP7_75t_L``) has only an inverting output, which feeds the next stage's
scan input, so a chain of odd length returns its data inverted. One load of chain 2
or 3 takes 17,118 shifts, 171 us at 100 MHz.

``scan_en`` is buffered to every scan flop, to the tiles' ``scan_en`` pins and to the
SE input of every clock gate, so every gated clock runs during shift. Both modes hold
it constant by case analysis, so its transitions are not timed. The chip must change
it only while ``clk`` and ``reg_clk`` are stopped.

Layers and keep-outs
--------------------

.. list-table:: Layers
   :header-rows: 1
   :widths: 12 48 40

   * - Layer
     - Inside the block
     - For the chip
   * - M1 to M7
     - the top's signal routing from M2 up, its power straps, and inside each tile
       the tile's own M1 to M6
     - obstructed over the whole outline
   * - M6 over a tile
     - the third next to the tile's port edge (19.8 um) is left to the top, whose
       spine buses run there, and the top draws no M6 strap over any tile
     - obstructed
   * - M8, M9
     - VDD and VSS straps, the block's supply pins
     - connect from above, no chip wire
   * - Pad and above
     - nothing
     - the chip's bumps at the feed points

The abstract obstructs M1 to M7 over the whole die and offers VDD and VSS only on M8
and M9. No chip cell, wire or fill may enter the outline below M9, and the signal
pins are reached from outside on their own layers.

Views
-----

``make views`` writes the views of both levels from their final databases, the top's
being that of its last ECO stage (eco4), and reads every view back in sessions of their
own. The top's timing views take the tiles from the tile's own Liberty models and
the SRAM from its typical-only model, which the SDC derates by 10%.

.. list-table:: Views of xcor_top
   :header-rows: 1
   :widths: 14 24 20 42

   * - View
     - File
     - Corner
     - Read back
   * - layout
     - ``xcor_top.gds``
     -
     - in KLayout, one top cell of 669.168 x 145.260 um with twelve ``xcor_tile``
       equal to the tile's own GDS, six ``fakeram_256x64`` as empty cells and no
       other empty cell
   * - abstract
     - ``xcor_top.lef``
     -
     - in OpenROAD, a block whose signal pins match the netlist's ports, with M1 to
       M7 obstructed over the whole die and VDD and VSS on M8 and M9 only
   * - netlist
     - ``xcor_top.v``, ``xcor_top.pg.v``
     -
     - the supply netlist linked against the abstracts with every supply pin on VDD
       or VSS, and the netlist linked in every timing session
   * - parasitics
     - ``xcor_top.spef``
     - one extraction, the kit's only rule set
     - every net annotated in every timing session
   * - timing model
     - ``xcor_top_ss.lib``, ``xcor_top_tt.lib``, ``xcor_top_ff.lib``
     - SS, TT, FF, ``func`` only
     - in OpenSTA, pins that match the netlist's ports, and timing arcs
   * - constraints
     - ``xcor_top_func.sdc``, ``xcor_top_shift.sdc``
     - SS, TT, FF
     - plain SDC, read with no warning on the netlist and SPEF, and timed in its
       mode at each corner

The tile's views are the same set (``xcor_tile`` GDS, LEF, netlists, SPEF, three
Liberty models and two SDC files) with its bit-slice placement script. The tile's
abstract is read back with M1 to M5 obstructed, M6 free over the port-side third and
its supply pins on M6 above it, and the placement script is sourced on the tile's
floorplan, where every register that it names must land on its site.

The Liberty models are written in ``func`` with the port drivers left out and the
clock tree propagated.

The tile's models are written by OpenSTA's ``write_timing_model`` and then corrected in
the same session (``flow/tile/views.tcl``). The writer sets the SDC's 5% derates aside
while it builds the model and keeps only the longest clock-to-output delay, so its
input checks came out 10 ps (FF) to 17 ps (SS) optimistic on hold, and its fast model
gave the longest path for hold. Each input's setup and hold check is therefore set to
the derated figure of the tile's netlist and SPEF, and each clock-to-output table is
shifted so that, at the 4 fF load of the SDC, it gives the nominal delay of the
shortest path in the FF model and of the longest in the SS and TT models. The top's own
derates then bring these to the derated figures. Each check is scalar, taken at the
slews of ``flow/tile/view_slews.tcl``: 24 ps (SS) and 14 ps (FF) at ``clk``, which the
top delivers from a BUFx12 beside each tile's clock pin, and 30 ps and 16 ps at the
data inputs. A check moves by about 0.085 ps for each ps of clock slew at the pin.

``make tile-view-check`` times the SS and FF models against the signed-off netlist and
SPEF of the same corner, port by port, with the same constraints, and fails on any
figure more than 3 ps apart. The FF model's outputs are compared on their shortest
paths and the SS model's on their longest. A SS model's outputs are therefore
optimistic for hold at SS by the spread between its longest and shortest paths, and
hold at SS across the tile boundary is judged by flat timing. Shift timing at the chip level needs the netlist, the SPEF and
the ``shift`` SDC. The slack of the views at each corner and mode is printed by the
read-back sessions of ``make views`` on the final database.

The top's models are corrected in the same way (``flow/views/write.tcl`` with
``flow/views/model_fix.tcl``). Each port is timed against the clock that the SDC gives
it, ``clk`` or ``reg_clk``. The resets keep the SDC's bound of one period of their
clock, with no hold check, and ``scan_en`` stays at its constant. The writer stops when
the model times a port against the other clock, or when a check or table of the model
has no measured figure. No slew is given for the top's ports, so its models are taken
at the tile's slews. ``make top-view-check`` times the top's SS and FF models against
the signed-off netlist and SPEF in the same way as the tile's, with the tiles and SRAMs
from their own Liberty models at the same corner, and ``make views`` fails when it
fails.

Open items and estimates
------------------------

These notes describe release 1.1, which is signed off at both levels. Clean sign-off
run 4 gave SIGNOFF PASS at ``xcor_tile`` (27 checks) and ``xcor_top`` (29 checks),
``signoff run --release`` passed on both (28 and 30 checks), and ``signoff/pending`` is
empty. Flat timing across the hierarchy annotated all 303,660 nets and met timing at SS
and FF (setup +20.9 ps and hold +15.1 ps at SS, setup +167.0 ps and hold +6.9 ps at FF).
Release 1.0's STATUS busy and its Liberty models of both levels differ from these
notes' descriptions. The README's Releases section says how, and that those models must
not be used for hold timing.

The top's least margins are listed below. Its setup and hold margins are small, and an
integrator should know them.

.. list-table:: Least margins of the top in clean sign-off run 4
   :header-rows: 1
   :widths: 30 30 40

   * - Figure
     - Margin
     - Where
   * - setup at SS (estimate)
     - +20.9 ps
     - ``u_regport/vis_read`` to the chip enable of SRAM 1
   * - hold at FF
     - +6.9 ps
     - ``g_column[3].u_stop/east_set[76]`` to ``g_column[5].u_stop/north_x[12]`` in
       the spine
   * - port-register skew at SS
     - 17.2 ps under 47.05 ps
     - ``u_ingest/bus_set[11]``
   * - slew at SS
     - 19.6 ps under 310 ps
     - the scan input of ``u_solver/second_ring[26]``
   * - static IR drop on VSS
     - 0.59 points under 2%
     - tile 10, south row

The tile's ``rtl`` check proves 8,451 of its 8,600 compare points in clean sign-off
run 4. The other 149 (``u_cell_0.product_imag[4]`` and further product bits of the
cells' multipliers) rest on 64 random runs of 20,000 cycles without a difference, and a
run with sixteen times the check's time-out left the same 149.

Every figure on a path through an SRAM rests on the SRAM's typical-only model with
10% derating, and every power and IR figure on the 3 mW counted for each SRAM, so
both are estimates. The SRAM model has no layout, and the GDS holds it as an empty
cell, so chip DRC and LVS treat the six SRAMs of each copy as black boxes. DRC of the
block judges every rule but those that stock ASAP7 blocks also break, whose 419,566
markers in clean sign-off run 4 are not judged, and the deck ran on 201 of the die's
1,005 windows.
