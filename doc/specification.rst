Mariazell-XCOR specification
============================

Mariazell-XCOR correlates the 4-bit complex samples of 32 dishes and solves one
phase gain per dish, for one polarization of the arraying processor. Twelve
instances of one correlator tile (``xcor_tile``) form the short-term correlator.
The top (``xcor_top``) feeds samples to the tiles along a spine, adds their dumps
into long-term visibilities held in six SRAMs, and runs the gain solver on the
finished half of the store while the other half integrates. Both levels are
hardened on ASAP7 and run at 1.0625 GHz (941 ps).

Every figure in this document is fixed by the design, derived with its derivation,
or measured, with the run or test that measured it. Sign-off figures (timing, IR
drop, SLVT share) are kept in ``runs/``, where each one names the run that made it.

The port and register behaviour seen from outside, including every case where two
requests meet, is specified in the interface document.

Function
--------

Samples and ingest
~~~~~~~~~~~~~~~~~~

A sample set holds one complex sample per dish. Dish d occupies
``in_data[8d+7:8d]``, with the real part in bits 8d+3 to 8d and the imaginary part
in bits 8d+7 to 8d+4, each 4-bit two's complement (-8 to 7). Group g holds dishes
4g to 4g+3.

The ingest head divides time into slot frames of BANKS = 3 cycles. ``in_ready`` is
high only in the first cycle of a frame, and a set is accepted when ``in_valid`` and
``in_ready`` are both high, so at most one set enters per frame (354 MS/s per dish).
The accepted set is registered and held for the frame, and cycle k of the frame is
bank slot k (k = 0, 1, 2). A frame without an accepted set is idle in every tile.
``in_ready`` is low while the compute domain is in reset and during the cycles of its
internal reset pipeline. The frame is a count on ``clk``, not a divided clock, and
``in_ready`` shows its phase at the port.

Pairs and slots
~~~~~~~~~~~~~~~

The 36 group pairs (a, b) with a <= b are numbered row by row::

    p = 8a - a(a-1)/2 + (b - a)

so p = 0 is (0, 0), p = 7 is (0, 7), p = 8 is (1, 1) and p = 35 is (7, 7). In bank
slot k, tile t serves pair p = 3t + k. Its spine stop drives group a onto ``s_x``
(``s_x[8r+7:8r]`` is dish 4a+r) and group b onto ``s_y`` (``s_y[8c+7:8c]`` is dish
4b+c), in the nibble layout of ``in_data``.

Spine and dump chains
~~~~~~~~~~~~~~~~~~~~~

The held set and a control word travel east along the spine between the two tile
rows. The control word carries valid, bank, a dump flag and the 8-bit dump index
x = 16t + n, which names the dumping tile t and its cell n. Stop c (c = 0 to 5, west
to east) feeds tile c in the north row and tile c+6 in the south row. The set bus and
control word are registered again after columns 1 and 3. Stop 5 has no bus register,
because nothing east of it uses the set bus. A stop raises ``s_dump`` only at the tile
whose number is x div 16, with ``s_cell`` = x mod 16, and registers every tile input.

Each row has a 41-bit dump chain (valid and 40 data bits) running east in the
spine, registered after columns 1, 3 and 5. A tile east of a bus register gets its
slot one cycle later and passes one chain register fewer, so every dump reaches the
east end the same fixed number of cycles after its slot, whichever tile sent it. A
dump whose control word leaves the ingest head in cycle C reaches the join in cycle
C + 10: one stop register, six tile registers from pin to pin and three bus or chain
registers. Only one tile dumps at a time, so a stop merges its tile's dump into the
passing chain without arbitration, and the join of the two chains at the east end
sees at most one sum per cycle, in dump order.

The compute reset follows the bus pipeline. Each stop registers it on its way to
its two tiles, and it is registered again with the bus after columns 1 and 3, so
every tile leaves reset with the same delay as the bus that feeds it.

Tile
~~~~

The tile is a 4x4 array of cells. Cell n = 4r + c takes dish 4a+r from ``s_x`` (x)
and dish 4b+c from ``s_y`` (y) and forms P = x * conj(y)::

    P.real = xr*yr + xi*yi      (-112 to 128)
    P.imag = xi*yr - xr*yi      (-120 to 120)

Both are 9-bit signed. In a valid slot with bank k, every cell adds P to its bank k.
A bank holds two 20-bit two's complement components and wraps, which a sum of at
most 2,048 products never reaches. If ``s_dump`` is set and n equals ``s_cell``, that
cell instead sends the old value of bank k out and loads P (a restart). ``d_data``
is {imag[19:0], real[19:0]}, and ``d_valid`` is high for exactly one cycle per dumped
bank. ``s_dump`` outside a valid slot has no effect. Each bank has its own clock gate.

The dump leaves through a 16:1 OR tree instead of a mux, because only the restarting
cell drives a value other than zero. The four cells of a row are ORed into a row
register, the four rows into a second register, and that feeds the output register.
``d_data`` is therefore zero whenever ``d_valid`` is low.

Every tile input except ``clk`` and ``scan_en`` is registered at the port, and so is
every output. ``scan_en`` goes through buffers only, because a registered scan enable
would itself shift on the first shift clock. Registered input to bank update takes
three cycles (input register, operand register, product register, bank). Control
and operands sampled at the tile pins on clock edge E appear on ``d_valid`` and
``d_data`` after edge E+5.

Banks are not reset. The first dump of each bank after reset is a partial sum, which
the top discards. Every valid and control flop is reset from the registered copy of
``rst_n``. That copy is still asserted at the first clock edge at which the tile's
``rst_n`` is high again, so a slot sampled at that edge is dropped.

Dump schedule and epoch
~~~~~~~~~~~~~~~~~~~~~~~

The ingest head counts accepted sets s from an epoch. The first set accepted after
reset is s = 0, and later the boundary set described below starts a new epoch. With N
the short-term length (256 to 2,048 sets) and L the long-term length (dumps per
integration)::

    x = s mod N                      position in the pass
    j = s div N                      pass number, 0 to L-1
    if x < 192:
        tile t = x div 16 and cell n = x mod 16 restart all their banks in set s,
        bank k in slot k, as dump number v = 3x + k

Cell n of tile t therefore restarts in every set s with (s - 16t - n) mod N = 0. Each
tile dumps its 48 sums in 16 consecutive sets, and the twelve tiles dump one after
another over 192 sets.

The count wraps at s = L*N. That set becomes s = 0 of a new epoch, and any N and L
written since the last boundary are loaded in exactly that set, so every boundary
set carries the L-th dump of visibility 0. Pass 0 of an epoch holds the final (L-th)
dumps of the integration in force before the boundary, with that integration's own L.
Passes 1 to L-1 hold dumps 1 to L-1 of the new integration, whose L-th dumps are pass
0 of the next epoch. With L = 1, every pass is both the first and the final dump of
its integration. After reset, pass 0 of the first epoch holds partial sums and is
discarded whole. The first epoch always runs with N = 256 and L = 1, so values of N
and L written before set 0 take effect at the first wrap, in set 256.

The ingest head works out three flags for every dump in the slot of its request:
discard (pass 0 of the first epoch after reset, and for BANKS = 2 and 4 the unused
slots), first and final. It delays them through ten registers, with a strobe that
marks an expected dump, so that they reach the accumulator in the cycle in which the
dump reaches the join. The accumulator counts dump numbers from the strobe.

Every visibility is therefore the sum of exactly L consecutive windows of exactly N
accepted sets. The windows of different visibilities are offset by up to 191 sets.
Only accepted sets are counted, so idle frames stretch a window in time without
changing its content.

Visibility store
~~~~~~~~~~~~~~~~

The store is six ``fakeram_256x64`` SRAMs behind ``xcor_sram``. Half 0 is SRAMs 0 to 2
and half 1 is SRAMs 3 to 5. Dump v of a pass is stored in SRAM 3h + (v mod 3) of the
integrating half h, at address v div 3 (0 to 191). A word holds the real part in bits
31:0 and the imaginary part in bits 63:32, each 32-bit two's complement.

Visibility v holds V(i, j), the sum of x\ :sub:`i` * conj(x\ :sub:`j`), where::

    t = v div 48    n = (v div 3) mod 16    k = v mod 3
    p = 3t + k = (a, b)    r = n div 4    c = n mod 4
    i = 4a + r    j = 4b + c
    v = 48t + 3n + k

SRAM k of a half thus holds the pairs served in slot k.

Each dump is added to its visibility by a read-modify-write. The read is issued in
the cycle the dump arrives at the east end, the sum is registered in the next cycle,
and it is written in the cycle after that. Consecutive dumps go to consecutive SRAMs
(v mod 3) and arrive at least one cycle apart, so a write never meets a read on one
SRAM, with or without idle slots. The 20-bit dump is sign-extended, and each
component saturates on its own at -2\ :sup:`31` and 2\ :sup:`31` - 1. The first dump
of an integration is written without adding. Discarded dumps write nothing.

Long-term integration and swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the final dump of the last visibility (v = 575, slot 2 of set 191 in pass 0)
has been written, the halves swap if the solver is idle. The finished half goes to the
solver with its block exponent, the other half integrates next, and a solve starts.
The swap and the solver's start pulse come two cycles after the cycle in which that
dump is written, and the solver is busy from the cycle after the pulse. A last final
dump whose control word leaves the ingest head in cycle C is written in cycle C + 12,
the halves swap in cycle C + 14 and the solver is busy from cycle C + 15.
If the solver is busy, the finished half is discarded, the same half integrates again
and the sticky overrun bit is set. The next dump into the newly integrating half
comes in set N, at least 65 sets after the swap, so the swap always precedes it.
Before the first swap after reset, half 0 integrates and the solver holds half 1,
whose contents are unspecified.

While the final dumps are written, the accumulator ORs the magnitudes of both
components of every final value it writes, each taken as a 32-bit unsigned magnitude
(the magnitude of -2\ :sup:`31` is 2\ :sup:`31`). The half's block exponent e is the
smallest e >= 0 for which the OR is below 2\ :sup:`17+e`, so e is 0 to 15.

Solver weights
~~~~~~~~~~~~~~

At solve start the solver samples FLAGS, FLOOR, REFERENCE and ITERATIONS and reads
the 32 autocorrelations V(d, d). Dish d gets weight w(d) = 0 if FLAGS bit d is set or
the real part of V(d, d), compared as a 32-bit unsigned number, is below FLOOR. Every
other dish gets w(d) = 1.

Block exponent and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each 32-bit component u of a visibility is brought to 18 bits by the half's
exponent e::

    e = 0:   q = u
    e > 0:   q = (u + 2^(e-1)) >>> e        arithmetic shift, rounds half up
    q = +131072  ->  q = +131071

The clamp catches a value rounded up past the 18-bit range. The exponent rule keeps
every other result in range.

.. list-table:: Shift and round examples
   :header-rows: 1

   * - u
     - e
     - shifted and rounded
     - result
   * - 262,143
     - 1
     - 131,072
     - 131,071
   * - 2,147,483,647
     - 14
     - 131,072
     - 131,071
   * - -2,147,483,648
     - 15
     - -65,536
     - -65,536
   * - imaginary part -131,072, conjugated
     - any
     - 131,072
     - 131,071

Lookup and conjugation
~~~~~~~~~~~~~~~~~~~~~~

For i = 4a + r and j = 4b + c with a <= b, V(i, j) is stored at pair (a, b), cell
(r, c). For a > b the solver reads V(j, i) at pair (b, a), cell (c, r) and
conjugates it, negating the shifted 18-bit imaginary part and clamping +131,072 to
+131,071.

Jacobi iteration
~~~~~~~~~~~~~~~~

Gains are 16-bit signed complex numbers. At solve start the working gains are those
of the last completed solve (all (32767, 0) after reset), and the reference dish's
gain is forced to (32767, 0). Each iteration computes, for every dish
i = 0 to 31 in order, the sum over j = 0 to 31, j != i, in increasing order::

    Sr(i) = sum of w(j) * (Vr(i,j)*gr(j) - Vi(i,j)*gi(j))
    Si(i) = sum of w(j) * (Vr(i,j)*gi(j) + Vi(i,j)*gr(j))

Each product is 18 x 18 signed, with the gain sign-extended to 18 bits, and the sums
are exact in 48-bit two's complement. The new g(i) is the phasor of S(i) defined
below. If S(i) = (0, 0), g(i) keeps its previous value, and the reference dish's gain
is (32767, 0) whatever its sum. The iteration is Jacobi: every new gain is computed
from the previous iteration's gains. A solve runs I iterations (ITERATIONS, 1 to 16).

One complex multiply-accumulate is done per cycle by four 18 x 18 Booth radix-4
multipliers with a reduction tree. Each component's two products are added into its
48-bit accumulator in carry-save form, and one lookahead adder per component
resolves the sum. The pipeline has three stages (operand register, multiply to carry
save, compress and accumulate). The phasor of dish i is computed while the products
of dish i+1 accumulate, and takes 23 cycles from the accumulated sum.

Solver sequence and gain stores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A solve first reads the 32 autocorrelations for the weights, one per cycle. Each
iteration then gives every dish i 32 read slots, j = 0 to 31 in order. Slot j = i
reads no visibility and captures the dish's previous gain for the zero-sum rule, so
an iteration is 1,024 slots. The next iteration cannot start before the phasor of
dish 31 is done, which adds 30 cycles, so an iteration takes 1,054 cycles without
register reads.

The working gains are two rings of 32 x 32 bits. The ring of previous gains turns
once per slot, so its head shows g(j) in slot j. New gains enter the other ring at its
tail in dish order, and after dish 31 the two rings swap roles. After reset a flag
makes the previous ring read as (32767, 0) until the end of the first iteration, so
neither ring is reset. After the last iteration the ring of previous gains holds the
result, and the next solve starts from it.

Each ring is clocked through its own clock gate (``u_first_ring_gate`` and
``u_second_ring_gate``), which is open only in the cycles in which that ring turns.
The ring of previous gains turns in each slot with an operand and in each output
cycle, and the ring of new gains when a phasor is done. A ring that does not turn is
not clocked, so a ring bit has no hold select and only the tail word has a load
select. The roles swap in the cycle after dish 31's phasor is done, in which neither
gate is open.

The ring flops have only an inverting output, so the rings store their words with
alternating polarity. Word k is held inverted when k is odd, and a turn loads each
flop from the next flop's inverting output without an inverter between them. Word 0,
the head, holds the true word, and word 31, the tail, takes the inverted new gain or
the inverted head. Each turn keeps this rule, so it holds whatever the number of
turns and across the swap. The encoding is internal and changes no port.

The result store is a third ring of 32 x 32 bits, clocked through its own clock gate
(``u_result_gate``). The gate is open only in the 32 cycles in which the gains leave.
In each of them the ring turns once and its tail takes the leaving gain, so the tail
has no load select and the store is not clocked between solves. A counter m counts
the turns modulo 32. It advances only in those cycles and is cleared by reset, and
every output is exactly 32 turns, so m is 0 whenever an output starts and dish d is
loaded into the tail in the cycle where m is d. Word k holds dish (k + m) mod 32. The
output does not wait for the store. Dish 0 is loaded in the second cycle after the
working rings last swap roles, and ``gain_valid`` rises in the cycle after that. The
result store uses the same alternating polarity as the working rings. A register read
of dish d takes word (d - m) mod 32, inverted when that word number is odd, and a
word not loaded since reset reads (32767, 0).

Phasor
~~~~~~

The phasor of a 48-bit sum (Sr, Si) is computed exactly as follows. All shifts are
arithmetic, and every pair of assignments on one line uses the old values of both
registers::

    ls(z) = number of leading bits of the 48-bit z equal to its sign bit, minus 1
    n  = min(ls(Sr), ls(Si))
    mr = (Sr << n) >>> 30            bits 47:30 of the shifted word, 18-bit signed
    mi = (Si << n) >>> 30

    q = (mr < 0)
    if q: mr = -mr, mi = -mi         in 20 bits, so -(-131072) is exact

    x = mr, y = mi                   20-bit signed
    for i = 0 to 15:
        if y >= 0: x, y = x + (y >>> i), y - (x >>> i);  d[i] = +1
        else:      x, y = x - (y >>> i), y + (x >>> i);  d[i] = -1

    c = 79592, s = 0                 20-bit signed, four times the gain
    for i = 0 to 15:
        if d[i] = +1: c, s = c - (s >>> i), s + (c >>> i)
        else:         c, s = c + (s >>> i), s - (c >>> i)

    gr = (c + 2) >>> 2, clamped to -32767 to 32767
    gi = (s + 2) >>> 2, clamped to -32767 to 32767
    if q: gr = -gr, gi = -gi

The quadrant step is needed because 16 rotations reach only 99.9 degrees. The
vectoring loop turns (mr, mi) clockwise by atan 2\ :sup:`-i` where d[i] = +1, and the
rotation loop turns (c, s) the opposite way, so (c, s) ends at the angle of
(mr, mi). The start value 79,592 is 4 * 32,767 / K = 79,591.4 rounded up, with
K = 1.6467602581 the gain of 16 rotations. Two guard bits above the 18-bit
magnitude let x hold the vectoring gain (see Sizes and margins).

Gain output and result store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last iteration the 32 gains leave on ``gain_valid`` and ``gain_data`` in 32
consecutive cycles, dish 0 first, as {imag[15:0], real[15:0]}. Each word is loaded
into the result store as it leaves, and the store is clocked only in those cycles.
Gain register reads are served from the result store, so they return the last
completed solve.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request and acknowledge handshake on ``reg_clk``.
All registers are in the compute domain. A visibility read that goes to the SRAM
takes the solver's SRAM read slot for one cycle, and the solver's read sequencer
pauses for that cycle. On the compute side an access is decoded in one cycle. A gain
read then takes one more cycle, and a visibility read from the SRAM three more. The
handshake, the register map and the outcome of every meeting of requests are
specified in the interface document.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Unit
     - Level
     - Function
   * - ``xcor_tile``
     - tile
     - the cells, the port registers, operand fan-out, 16:1 dump OR tree, scan and
       clock tree
   * - ``xcor_cell``
     - tile
     - operand registers, conjugate multiply, bank controls, three 40-bit banks
       with one clock gate each
   * - tile edge
     - tile
     - input registers, operand fan-out buffers, 16:1 dump OR tree with two
       register levels, dump register
   * - ``xcor_ingest``
     - top
     - ingest handshake, slot frame, set counter and epoch, dump schedule, dump
       flag delay
   * - ``xcor_spine_stop``
     - top
     - group select and registers for two tiles, dump chain merge, spine pipeline
   * - ``xcor_vis_acc``
     - top
     - dump ordering, saturating read-modify-write, block exponent, half swap
   * - ``xcor_solver``
     - top
     - weights, read sequencer, shift and round (``xcor_shift_round``), complex
       multiply-accumulate (``xcor_complex_mac``, ``xcor_booth_mul``,
       ``xcor_prefix_adder``), phasor (``xcor_cordic``), two working gain rings, each
       behind its own clock gate, and the result ring (3 x 32 x 32 bits)
   * - ``xcor_regport``
     - top
     - ``reg_clk`` front end, handshake synchronizers, register file, readback mux
   * - SRAM input buffers
     - top
     - hold buffers on the 74 inputs of each of the six SRAMs, about five per
       input, for the SRAM model's 50 ps hold requirement
   * - ``xcor_sram``, ``xcor_clock_gate``, ``xcor_sync``
     - both
     - wrappers of ``fakeram_256x64``, ``ICGx1_ASAP7_75t_L`` (SE on ``scan_en``) and a
       two-flop synchronizer

Planned size
~~~~~~~~~~~~

The planned size of each unit is its cell count in the synthesis of tile route 2 and
top route 2, at BANKS = 3. The solver's rows and the top's total are from the
synthesis after the working gain rings were given clock gates and the three rings
alternating polarity (``make top-synth NUM_CORES=2``), which changed only the
solver's own logic, and before the result store was given its clock gate. Both levels
are synthesized hierarchically, so every module keeps its own cells, and the count
below assigns each gate of a module to the registers or ports that its output
reaches. Flops are ``DFFHQNx1_ASAP7_75t_L`` in synthesis, and the floorplan replaces
them by ``SDFHx1_ASAP7_75t_L`` scan flops. The estimates are the figures that the
design started from, 23,000 cells per tile and 19,000 in the top's own logic, with
the split by unit where one was made.

.. list-table:: Planned size by unit
   :header-rows: 1
   :widths: 20 13 13 54

   * - Unit
     - Estimate
     - Synthesized cells
     - What the cells are
   * - ``xcor_cell``, sixteen
     - 16 x 1,200
     - 17,983 (1,098 to 1,180 each)
     - 256 operand flops. The conjugate multiplies with 288 product flops (9,100).
       1,920 bank flops with the 3:1 bank selects and the 20-bit update adders
       (7,454). The dump gating (700). The bank controls, 64 flops, and 48 clock
       gates (473).
   * - tile edge
     - 3,800
     - 743
     - 73 input port flops and 8 operand-stage control flops with 17 gates. The dump
       OR tree with its 200 register bits, the 40 ``d_data`` flops and the four
       valid flops (645, of which 194 are inverters). Synthesis adds no operand
       fan-out buffers.
   * - ``xcor_tile``
     - 23,000
     - 18,726
     - 2,853 flops
   * - ``xcor_ingest``
     - 800
     - 1,116
     - 373 flops, 256 of them the held set, and 333 inverters on flop outputs. The
       set counter, epoch, integration lengths, dump schedule and the ten-stage flag
       delay (350 gates). One clock gate.
   * - ``xcor_spine_stop``, six
     - 6 x 700
     - 6,462 (831 to 1,328 each)
     - 1,404 flops (the tile input registers of every stop, the set bus registers of
       stops 1 and 3, the chain registers of stops 1, 3 and 5) and 1,404 inverters on
       their outputs. 1,076 buffers that carry the set bus through stops 0, 2, 4 and
       5. The 3:1 group selects and the chain merges (2,061 gates) and 449 other
       buffers.
   * - ``xcor_vis_acc``
     - 2,000
     - 2,632
     - 245 flops. The two 33-bit adders of the saturating sums and the two 32-bit
       negators of the magnitudes, as prefix adders (832). The 6:1 read select,
       saturation, magnitude OR and SRAM address and enable selects (1,128 gates),
       with 260 inverters and 140 buffers. The SRAM wrappers' 24 cells, six of them
       read-valid flops, and one clock gate.
   * - ``xcor_solver``, working gain rings
     - none by part
     - 2,238
     - 2,049 flops without output inverters, the tail words' load selects and the
       gate enables (167 gates), 20 buffers and two clock gates
   * - ``xcor_solver``, result store
     - none by part
     - 3,456
     - 1,024 ring flops, 294 of them with an output inverter, 32 load flags, 32
       read-data flops, the tail's load select, the 32-bit 32:1 read mux for gain
       register reads with its polarity correction, and about 240 buffers
   * - ``xcor_solver``, multiply-accumulate
     - none by part
     - 9,122
     - four 18 x 18 Booth radix-4 multipliers with their reduction trees (1,612
       each), the carry-save stages of both components with the bias correction and
       327 pipeline flops (1,736), two 48-bit prefix adders (469 each)
   * - ``xcor_solver``, phasor
     - none by part
     - 3,971
     - 235 flops, the leading-sign normalisation, the step shifts and the quadrant
       step (2,389 gates, with 569 inverters and buffers), four 21-bit prefix adders
       (194 each)
   * - ``xcor_solver``, shift and round
     - none by part
     - 936
     - two 32-bit to 18-bit shifters with rounding and clamp (468 each)
   * - ``xcor_solver``, the rest
     - none by part
     - 1,887
     - weights, read sequencer and visibility index, settings sampled at solve start,
       gain operand select, self and previous gain, operand register (356 flops in
       all)
   * - ``xcor_solver``
     - 8,000
     - 21,610
     - 4,055 flops and two clock gates
   * - ``xcor_regport``
     - 1,500
     - 1,237
     - 334 flops (front end, synchronizers, register file, access and capture
       registers), the readback mux (378) and 12 clock gates
   * - top glue
     - none given
     - 105
     - reset synchronizers and the reset register (5 flops), the join of the two dump
       chains (81 gates)
   * - SRAM input buffers
     - 2,200
     - none
     - hold buffers, which hold repair adds after the clock tree (top clock tree 2
       had 2,545 hold cells in all, not counted by SRAM input)
   * - top's own logic
     - 19,000
     - 33,162
     - 6,422 flops and 3,083 inverters on flop outputs

The estimates counted storage in bits and logic in gates, but the flops used here
have only an inverting output and no enable, so most flops of the top carry an
output inverter and every flop that holds its value carries a two-gate select. In
the release synthesis this made the solver's three 1,024-bit rings about 10,900
cells, the working rings 6,815 of them with 4,254 select gates and 477 control
buffers, and the top's own logic 38,296 cells against its ceiling of 38,000. Clock
gates on the working rings removed the selects and the control buffers, though
each ring bit then had an output inverter that the select had absorbed, and the top
came to 35,730 cells with 5,770 inverters on flop outputs. Storing the three rings
with alternating polarity removed the working rings' 1,984 output inverters and 698
of the result store's, so the top's own logic is now 33,162 cells. In that synthesis
the result store still turned every cycle, and its 32:1 read mux needed a true or
inverted bit from each ring flop, which left 294 output inverters. The store has
since been given a clock gate of its own, which removes the tail's load select and
stops the clock of its 1,024 flops between outputs. With four multipliers of 1,612
cells each the solver comes to 21,610 against 8,000, while the tile came in under its
estimate because its edge is an OR tree of 743 cells.

The top's count includes 1,251 cells that the flow removes before placement. They
are the 1,076 set bus buffers of the stops and logic whose outputs reach nothing or
only an assertion. That logic holds the 32 bus register bits of group 0 in stop 3,
which no tile east of column 3 uses, the south chain's valid flops in stops 1, 3 and
5 and the SRAM wrappers' read-valid flops, which only assertions read, and unused
gates of the negators and of the phasor's adders.

Tile placement 1 placed 18,033 logic cells. The top's own logic had 37,504 placed
cells in top placement 2, before the clock tree and hold repair, and 46,655 in top
route 2 (eco1), with ties, the clock tree, hold cells and ECO cells.

Area to recover
~~~~~~~~~~~~~~~

Each module is synthesized for any value at its ports, so logic that a constant
makes redundant is kept. The synthesized top of release 1.0 has 191 gates with a
constant output and 953 gates with a constant input, besides the tie cells that drive
them. The ECO of top route 2 replaced 5 of the former by ties and gave 689 constant
inputs ties of their own, and the rest stay in the routed top. They come from these
constants:

- the ``negate`` input of the four Booth multipliers (595 gates with a constant input
  and 52 with a constant output)
- the bias correction and the zero low bits of the carry vectors in the
  multiply-accumulate's own carry-save stages and adders (76 and 22, two of the 76
  being stage-2 flops that always hold 0)
- the constant addend of the two magnitude negators in ``xcor_vis_acc`` (136 and 104)
- the ``negate`` input of the real shift and round, which is always 0 (44 and 13)
- the zero chain inputs of stop 0, whose 81 merge gates pass the tile's dump
  unchanged
- the constant operand bits of the phasor's four adders (21)

The top's synthesis now removes most of this logic. ``XCOR_FLATTEN_LEAVES`` in the
top's synthesis settings names the arithmetic that is flattened into its parent
before synthesis: the shift and round into ``xcor_solver`` and the prefix adders into
``xcor_vis_acc`` and ``xcor_cordic``. Every other module keeps its hierarchy, so the
instance paths of the units, stops, clock gates, synchronizers and SRAM wrappers are
unchanged. The Booth multiplier takes its negation as the parameter ``NEGATE``, and
stop 0 has no chain merge. The multipliers and final adders of the
multiply-accumulate stay separate modules, because flattening them into it added 847
cells under the flow's delay-driven mapping. The multiply-accumulate therefore keeps
76 gates with a constant input and 46 with a constant output, 24 of the latter being
buffers on the multipliers' constant output bits. The synthesized top's own logic went
from 38,296 to 37,557 cells and lost 139 um\ :sup:`2` of cell area, and its inverters
on flop outputs went from 3,846 to 3,788.

The tile has no such logic apart from the tie on its ``scan_out``.

Sizing parameter
----------------

BANKS, the number of accumulator banks per cell, is set once in ``xcor_pkg`` and is
never overridden at an instance. It is 3. The values 2 and 4 were accepted if the
first synthesis put the cell counts nearer to the estimates of 23,000 per tile and
19,000 in the top's own logic. Everything in the table follows from it.

BANKS stays 3. Yosys mapping at LVT SS, which counts fewer cells than the flow's
synthesis, gives about 14,900 tile cells with BANKS = 4 against 13,900 with BANKS =
3, and BANKS = 4 would give the top 36 dishes and 1,260 products per iteration. BANKS
= 2 makes both levels smaller. The tile is under its estimate and the top over its
own, so no value of BANKS brings both near their estimates, and 3 is the nearest
overall.

.. list-table::
   :header-rows: 1

   * - Quantity
     - BANKS = 2
     - BANKS = 3
     - BANKS = 4
   * - dishes, groups of four
     - 24, 6
     - 32, 8
     - 36, 9
   * - group pairs, slots (12 tiles x BANKS)
     - 21, 24
     - 36, 36
     - 45, 48
   * - cycles per set, rate per dish
     - 2, 531 MS/s
     - 3, 354 MS/s
     - 4, 266 MS/s
   * - ``in_data`` width (8 x dishes)
     - 192
     - 256
     - 288
   * - visibilities (pairs x 16)
     - 336
     - 576
     - 720
   * - dumps per pass, words per SRAM (dumps / 3)
     - 384, 128
     - 576, 192
     - 768, 256
   * - bank bits per tile (16 x BANKS x 40)
     - 1,280
     - 1,920
     - 2,560
   * - products per iteration (dishes x (dishes - 1))
     - 552
     - 992
     - 1,260

Unused slots (BANKS = 2 and 4) still run and dump, and the top discards their dumps.
The 256-word SRAM holds the dumps of one pass up to BANKS = 4. The dump window is 192
sets for every BANKS. The register map of the interface document is the BANKS = 3
map. BANKS = 4 would need 36 flag bits and a 6-bit reference dish, which that map does
not provide.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - tile and top
     - 941 ps (1.0625 GHz)
     - 10 ns
     - 28 ps, 8 ps
   * - ``reg_clk``
     - top
     - 5 ns (200 MHz), asynchronous to ``clk``
     - 10 ns
     - 28 ps, 8 ps

Setup is met at SS, 0.63 V, 100 C and hold at both SS and FF, with extracted
parasitics and 5% OCV. Every crossing between ``clk`` and ``reg_clk`` is either a
two-flop synchronizer (``xcor_sync``) or data held stable under a synchronized
handshake. Each crossing path is bounded by ``set_max_delay 0.941`` with
``set_false_path -hold``, because the receiving side samples it only after the
synchronized request or acknowledge has arrived, and the bound keeps its delay below
one synchronizer stage.

Clock gates are ``ICGx1_ASAP7_75t_L`` behind ``xcor_clock_gate``, with SE on
``scan_en``, so every gated clock runs during shift.

Clock tree of the top
~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers of ``clk``, so
every register on a port path must land near that mean (within 5% of the period, 47
ps, at every corner). The tree of the top has one latency target, the mean arrival of
the registers that no clock gate drives, and the following parts are hung from it.

.. list-table::
   :header-rows: 1

   * - Part
     - Registers
     - Placed in the tree
   * - register tree
     - every free register
     - built by the tree builder from the root beside the clock port
   * - gains port group
     - 33 behind ``gain_valid`` and ``gain_data``
     - a tree of its own under one buffer, hung from the tap that puts the group at
       the target
   * - ingest port group
     - 3 behind ``in_valid`` and ``in_ready``
     - the same
   * - accepted set
     - 256 behind ``u_ingest/u_set_gate``
     - the clock gate, hung from the tap that puts its registers at the target
   * - gain rings and result store
     - 1,024 behind each of ``u_solver/u_first_ring_gate``,
       ``u_solver/u_second_ring_gate`` and ``u_solver/u_result_gate``
     - the same
   * - other clock gates
     - their own
     - the same
   * - SRAMs
     - none
     - a BUFx12 beside each SRAM's clock pin, hung from the tap within 100 um that
       puts the pin 40 ps ahead of the target for the read path, with up to two more
       buffers ahead of it where every tap is too early
   * - tiles
     - inside the tiles
     - the macro tree, balanced by the builder against the tiles' insertion delay,
       and a BUFx12 beside each tile's clock pin

A register leaf that the builder hangs more than 100 um from its driver is hung again
from a tap of the tree within 60 um, because the builder reaches such leaves through
long-wire repeaters. The figures are recorded in ``runs/`` (top clock tree 3).

The builder also stretches some leaves along the spine, up to 135 um. A BUFx24 leaf
whose registers all lay within 45 um of it gave at most 33 ps of clock slew at TT
(clknet_leaf_115_clk_regs in clean sign-off run 3: 22 registers up to 44.8 um away,
30.3 ps), against a limit of 60 ps, while a buffer whose 13 registers spread over
90 um gave 82.4 ps. Every register more than 45 um from its leaf buffer therefore moves
to a new BUFx24 leaf, one for each group of such registers no wider than 40 um. A leaf
of the free tree is hung from the tap nearest its old leaf buffer's arrival, and one
behind a clock gate or port buffer beside its old leaf buffer. Until clean sign-off run
3 the ECO split such leaves after routing, which moved their arrival without repair.

On the port groups' trees only registers farther than 80 um from their leaf move, since
their arrival counts against the port budgets. In top route 7c a split of
``u_ingest/in_ready``, 69 um from its leaf, left it 35 ps later at SS than it was unsplit
in top route 8, where it and ``u_ingest/bus_valid`` (67 um) met the slew limit. Unsplit,
``u_solver/gain_valid``, 104 um from its leaf, reached 76.9 ps at TT in top route 8;
split in top route 7c, it landed within 6 ps of the other gains registers.

The ECO times the ports from the register nearest the mean clock arrival on the routed
parasitics. The pin chosen in the clock tree stage on placement estimates was 59 ps early
at SS on the routed database of top route 8, so its ECO repaired the ports' hold against
the wrong pin. Sign-off takes the pin at each corner in a session of its own, while the
ECO rounds load the slow and the fast corner together and take the register nearest the
mean at both. On the eco3 database of clean sign-off run 4 their pin's early arrival
differed from sign-off's by -1.44 ps at FF and +6.48 ps at SS. The last ECO stage, eco4
(``flow/top/port_hold.tcl``), therefore reads each input path's hold with that difference
added, and gives the data pins under 8 ps a delay cell.

The builder clusters the tiles' clock pins in groups of up to four and drives each
group from one buffer, up to 144 um from a pin, which gave slews of 20 to 241 ps at
the tiles' clock pins at SS. The tile's timing views take their checks at one clock
slew, and a check moves by about 0.085 ps for each ps of it, so each tile's clock pin
gets a BUFx12 of its own 1.5 um outside the tile. That brings the slews to 20 to 28 ps
at SS, near the 24 ps of the SS view, and moves the tiles' arrival later by 20 to
45 ps (a trial on the clock tree of top route 5).

Resets
------

No flip-flop has an asynchronous reset, because no ASAP7 scan flop has one.

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Reset
     - Path
     - Minimum length
     - Clears
   * - ``rst_n``
     - asynchronous, active low at the pin, two-flop synchronized to ``clk``, then a
       registered synchronous reset that reaches each tile's ``rst_n`` through the
       spine stops
     - 16 ``clk`` cycles
     - the whole compute domain and every tile, except the tile banks and the SRAM
       contents
   * - ``reg_rst_n``
     - asynchronous, active low at the pin, two-flop synchronized to ``reg_clk``
     - 4 ``reg_clk`` cycles
     - the ``reg_clk`` front end of the register port
   * - tile ``rst_n``
     - synchronous, active low, registered at the tile port
     - 5 ``clk`` cycles
     - every valid and control flop of the tile

The reset is registered on its way through the spine, which delays every flop's
reset by a fixed number of cycles but does not shorten it. The tiles of columns 0
and 1 leave reset two cycles after the top's own logic, those of columns 2 and 3
three cycles after it and those of columns 4 and 5 four cycles after it, which are
the delays of the bus slots that feed them. The length of ``rst_n`` is set by the
register handshake. The reset clears the compute side's acknowledge
level, and that level reaches the front end through a two-flop synchronizer in up to
three ``reg_clk`` periods (15 ns). Sixteen ``clk`` cycles (15.06 ns) cover that
crossing, so the front end has seen the acknowledge level low before the compute
side leaves reset. ``reg_rst_n`` needs two cycles for its synchronizer, one for the
alignment of an asynchronous edge and one to clear the front end's registers. The tile
minimum is the tile's pin-to-pin depth of five cycles, and the top always gives more.

A reset of one domain leaves the other running. ``rst_n`` alone ends every sample,
dump, solve and gain transfer in flight, returns every register to its reset value
and starts a new epoch. ``reg_rst_n`` alone abandons the register transfer at the port, and the compute
domain carries on. The interface document gives the outcome at each port.

Modes and scan chains
---------------------

``scan_en`` is 0 in ``func`` and 1 in ``shift``. Both levels are full scan, and a
chain never mixes clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
     - Flops
   * - 0
     - ``clk``
     - the top's own ``clk`` flops
     - 6,294 (top placement 2)
   * - 1
     - ``reg_clk``
     - the register port's front end
     - 87 (top placement 2)
   * - 2
     - ``clk``
     - tiles 0 to 5 in series (each tile's ``scan_out`` to the next ``scan_in``)
     - 6 x 2,853 = 17,118
   * - 3
     - ``clk``
     - tiles 6 to 11 in series
     - 17,118

Each tile has one chain of its 2,853 flops, inserted in layout. The top's own chains
0 and 1 are inserted in layout as well, so the RTL leaves ``scan_in[1:0]`` open and
ties ``scan_out[1:0]`` to 0. One load of chain 2 or 3 takes 17,118 shift cycles,
171 us at 100 MHz.

Floorplan
---------

Tile floorplan
~~~~~~~~~~~~~~

The tile is 89.1 x 59.4 um (3:2) at 56% utilization, sized from the first synthesis
(see Tile area). All ports are on the south (long) edge on M5, which faces the spine
in the north row. The south row places the tile mirrored about the x axis (MX), so
its port edge faces the spine as well. The input registers and the dump register sit
along the port edge. The cells form a 4x4 grid in the rest of the tile, with row r
carrying dish 4a+r along x and column c carrying dish 4b+c along y, so each sample
bit fans out to four cells (eight multipliers) through the per-cell operand
registers.

A placement script, rebuilt by make, puts every operand register and bank register
on its bit-slice site inside its cell, with bit i of every bank stacked in one column.
In the routed tile every scripted register lies within 1 um of its site.

The M6 band over the third of the tile next to the port edge (19.8 um) carries no
tile wire or strap. It is reserved for the top's spine buses, and the tile's abstract
shows it free. The tile routes on M1 to M6, its grid is M1 and M2 rails with M5 and M6
straps, and its power pins are the M6 straps over the other two thirds.

Top floorplan
~~~~~~~~~~~~~

The top is planned at about 690 x 150 um, and its floorplan script computes the
outline from the tile's abstract. Tiles 0 to 5 form the north row and tiles 6 to 11
the south row, west to east, with plain routing channels of 6 um between tiles (at most
12 um) and a spine of about 14 um between the rows. The spine's cell rows hold the six
stops, the bus pipeline and the dump chains, and its buses also run on the reserved
M6 bands over the tiles.

The east end holds SRAM column A (SRAMs 0 to 2, half 0, mirrored so that the pins face
east), then the accumulator, solver and register port, then SRAM column B (SRAMs 3 to
5, half 1, pins facing west).

.. list-table:: Top pin sides
   :header-rows: 1

   * - Pins
     - Edge
   * - ``in_valid``, ``in_data``, ``in_ready``
     - west, at the spine
   * - ``gain_valid``, ``gain_data``, ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - east
   * - ``clk``, ``rst_n``
     - north, at the middle

The scan pins are not tied to an edge by this plan and are placed by the pin script.

.. list-table:: Layers
   :header-rows: 1

   * - Use
     - Tile
     - Top
   * - signal routing
     - M1 to M6, M6 band reserved
     - up to M7
   * - power
     - M1 and M2 rails, M5 and M6 straps, pins on M6
     - M8 and M9 over the whole die from a regular 30 um bump array, M7 straps
       down to the tiles' M6 pins, to the SRAMs through M5 and M6 straps and to
       the top's own rows through M5 and M6 straps

Sizes and margins
-----------------

Tile area
~~~~~~~~~

The plan assumed about 2,600 scan flops at 0.36 um\ :sup:`2` (``SDFHx1_ASAP7_75t_L``
is 1.35 x 0.27 um) and about 20,400 other cells at 0.11 um\ :sup:`2`, which gave a
tile of 93 x 62 um. The first ORFS synthesis of the tile has 18,726 cells of
2,568 um\ :sup:`2`, with its 2,853 flops mapped as ``DFFHQNx1_ASAP7_75t_L``. Scan flops
in their place add 208 um\ :sup:`2`, so 56% needs 4,958 um\ :sup:`2` of core. The core
is 212 rows of 86.94 um (4,976 um\ :sup:`2`) inside a die of 89.1 x 59.4 um with
1.08 um margins. The tile placement run places 18,033 logic cells at 55.5%
utilization, counted over every placed cell, taps included.

.. list-table:: Tile flops
   :header-rows: 1

   * - Group
     - Bits
   * - banks (16 cells x 3 banks x 40)
     - 1,920
   * - operand registers (16 cells x 16)
     - 256
   * - product registers (16 cells x 18)
     - 288
   * - input port registers (``s_valid``, ``s_bank``, ``s_dump``, ``s_cell``,
       ``s_x``, ``s_y``, ``rst_n``)
     - 73
   * - output port registers (``d_valid``, ``d_data``)
     - 41
   * - bank controls (16 cells x 3 bank enables and a restart)
     - 64
   * - operand-stage controls (valid, bank, dump, cell)
     - 8
   * - dump OR tree registers (4 rows x 40, then 40)
     - 200
   * - dump valid pipeline ahead of ``d_valid``
     - 3
   * - total, as in the first synthesis
     - 2,853

The reserved band is one third of 59.4 um, 19.8 um or 309 M6 tracks at the 64 nm
pitch. The tile has 118 signal pins, about one per 0.76 um of its 89.1 um port edge,
on an edge of 1,856 M5 tracks.

Top area
~~~~~~~~

The figures below use the planned tile of 93 x 62 um. The built tile of 89.1 x
59.4 um gives a shorter and lower array with the same channels.

The tile rows are 6 x 93 + 5 x 6 = 588 um long and 2 x 62 + 14 = 138 um high. The
east end gets the remaining 102 um of the 690 um length, of which the two SRAM
columns take 2 x 16.72 = 33.4 um, and a column of three 42 um SRAMs is 126 um high.
The top's own logic synthesizes to 33,162 cells of 4,553 um\ :sup:`2` with 6,422
flops (see Planned size). Top route 2 (eco1), built before the ring clock gates from
38,296 cells of 5,009 um\ :sup:`2`, holds 6,499 um\ :sup:`2` of its cells. The spine
(588 x 14 um) and the east end between the SRAM columns (about 68 x 138 um) offer
about 17,700 um\ :sup:`2`, so the top's rows are lightly filled and the solver's
wiring has room.

The spine carries 351 east-west wires (256 sample bits, the 12-bit control word, the
compute reset and two 41-bit dump chains). The spine's own 14 um holds 218 M6 tracks,
so the buses also use the two reserved bands next to it, which add 2 x 328 tracks.
The bus registers two columns apart are 2 x (93 + 6) = 198 um of M6 wire from each
other.

Accumulator widths
~~~~~~~~~~~~~~~~~~

The largest product component is 128 (both parts -8 times -8), so a bank sums at most
2,048 x 128 = 2\ :sup:`18` = 262,144. The real part stays within -229,376 and 262,144
and the imaginary part within +/-245,760. 262,144 does not fit 19-bit signed, so the
bank is 20 bits per component with one bit to spare.

A long-term component saturates after 2\ :sup:`31` / 2\ :sup:`18` = 8,192 full-scale
dumps, which L (up to 65,535) can reach.

In the solver each product is below 2\ :sup:`17` x 2\ :sup:`15` = 2\ :sup:`32`, and a
component sums 62 of them, below 2\ :sup:`38`. The 48-bit accumulator leaves 9 bits to
spare.

The normalised sum has components below 2\ :sup:`17` and a magnitude below
sqrt(2) x 2\ :sup:`17`. Vectoring grows it by K = 1.6468 to below 2.33 x 2\ :sup:`17`,
so x needs 20-bit signed registers (below 2\ :sup:`19`). With one guard bit (19 bits,
below 2\ :sup:`18`), x wraps once the magnitude reaches 2\ :sup:`18` / K = 1.2145 x
2\ :sup:`17`, which a sum whose larger component is near full scale reaches between
34.6 and 55.4 degrees from an axis. The rotation registers end at 79,592 x K =
131,069, below 2\ :sup:`17`.

Dump window
~~~~~~~~~~~

Twelve tiles of 16 cells dump in 12 x 16 = 192 sets, and N >= 256 leaves at least 64
sets in every pass with no dump. The last final dump is in set 191 and the first dump
into the next half in set N, so the swap has at least 65 sets (195 cycles) before that
dump arrives.

Pipeline latency
~~~~~~~~~~~~~~~~

Registered tile input to bank update is three cycles, against a limit of five, which
leaves room for one more stage. The top's dump schedule assumes five cycles from the
tile pins to ``d_data``, and ten from the ingest head to the join.

Iteration and solve time
~~~~~~~~~~~~~~~~~~~~~~~~

An iteration is 32 x 32 = 1,024 read slots, 992 of them with a product, plus the 30
cycles that the last product needs to reach the multiply-accumulate and the 23-cycle
phasor. That is 1,054 cycles against a limit of 2,000, as the solver unit bench
(``tests/unit/run_solver.sh``) shows without stalls. The top bench's workload run
(test=workload) reports ``FIGURE iteration_cycles 1058``. It measures from the
acceptance of the last set of the final pass to the first ``gain_valid`` and divides
by the 16 iterations, so the dump latency, the swap and the weight reads are charged
to the iterations as well. Register traffic cannot stretch
this much. A register transfer needs four
crossings, two of them into ``reg_clk`` at two or more periods each, so transfers are
at least 20 ns (21 ``clk`` cycles) apart and cost the solver at most one cycle each,
under 5%.

A solve of I iterations takes 32 weight reads, I x 1,054 cycles and 32 cycles of
output. The first gain word is taken at the (52 + 1,054 I)th ``clk`` edge after the one
that accepts set 191 of pass 0 (the set that carries the last final dump), and each
visibility read from the SRAM during the solve delays it by at most one cycle. The
solver unit bench measured 16,931 cycles for each of its two solves of 16 iterations
without stalls, which is 5,644 sets at one set per 3 cycles, so with sets back to back
such a solve completes before the next swap when L x N is at least about 5,700 sets. At the 2,000-cycle limit it needs 10,700 sets, and an integration of 16
full-length dumps is 32,768 sets.

IR drop
~~~~~~~

The static drop of 3% per rail is split into 2% for the top, from the bumps to the
tile pins, and 1% inside the tile, because the two drops add. Sign-off takes the drop
at the typical corner (0.7 V), where these are 14 mV and 7 mV. Each SRAM counts 3 mW.

The workload draws about 232 mW at TT, 2.4 W/mm\ :sup:`2` over the die, and each tile
about 14 mW (20 mA) through its M6 pins. The kit's rules give M7 to M9 0.401 ohm a
square, so the top's grid is sized by width rather than by layer. It uses M7 straps
0.544 um wide at a 5.4 um pitch, which cross every tile's M6 pins, and M8 and M9
straps 2.0 um wide (the layers' widest wire) at a 6.0 um pitch for each rail, 1 um
apart as the spacing table asks of wide wires, so each rail covers a third of both
layers. The bumps form a 30 um checkerboard of 16 um pads, 44 for each rail, and
every M9 strap under a pad is a feed point. With 1.6 um straps at 10 um, M7 at
10.8 um and 40 um bumps, the first routed top read 4.70% on VDD and 3.15% on VSS.

SLVT
~~~~

At most 25% of the cells at each level may be SLVT, which at the synthesized counts
is 4,681 cells in the tile and 9,574 in the top's own logic (5,750 and 4,750 at the
estimates). LVT is the base flavour and gives the flops and clock buffers. The tile's
synthesis maps to LVT only, so SLVT enters the tile only where repair needs it. The
top's synthesis may also map to SLVT. A project script counts the placed cells at
both levels.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Path
     - Outside
     - Inside, before OCV
   * - tile input to port register
     - 420 ps
     - 941 - 420 - 28 = 493 ps
   * - tile port register to output
     - 420 ps
     - 493 ps
   * - top stop to tile input register
     - 420 ps in the stop
     - 493 ps in the tile, 420 + 493 + 28 = 941
   * - ``in_valid``, ``in_data`` to register
     - 420 ps
     - 493 ps
   * - register to ``in_ready``
     - 420 ps
     - 493 ps
   * - register to ``gain_valid``, ``gain_data``
     - 380 ps
     - 533 ps
   * - ``reg_*`` inputs and outputs on ``reg_clk``
     - 2.5 ns
     - 5 - 2.5 - 0.028 = 2.472 ns
   * - ``scan_*`` in ``shift``
     - 4 ns
     - 10 - 4 - 0.028 = 5.972 ns
   * - SRAM read to the saturating sum register
     - 218 ps x 1.1 = 240 ps
     - 941 - 28 - 240 = 673 ps
   * - register to SRAM input
     - setup 50 ps
     - 941 - 28 - 50 = 863 ps

The SRAM model has only a typical view, so its clock-to-output time of 218 ps is
derated by 10%, and every figure on an SRAM path is an estimate. The tile's longest
stage is the 20-bit bank update with its 3:1 bank select, because the 16:1 dump OR
tree is split over two registers. The top's are the solver's multiply to carry save,
its compress and accumulate, the SRAM read to the saturating add, and the spine bus
between registers 198 um apart.

Results from runs
-----------------

Sign-off figures are taken from ``runs/``, where each names its run. The first
figures in the last column name the run or test that made them.

.. list-table::
   :header-rows: 1
   :widths: 34 12 20 34

   * - Figure
     - Limit
     - Derived or planned
     - First figure
   * - placed cells, tile
     - 46,000
     - 18,726 synthesized (estimate 23,000)
     - 18,033 (tile placement 1)
   * - placed cells, top's own logic
     - 38,000
     - 33,162 synthesized (estimate 19,000)
     - 37,504 (top placement 2), 46,655 with the clock tree, hold and ECO cells (top
       route 2, eco1)
   * - tile utilization
     - 56%
     - 55.8% at 89.1 x 59.4 um
     - 55.5% (tile placement run, CI floorplan check)
   * - worst setup slack, ``func`` at SS, both levels
     - 0 ps
     -
     -
   * - worst hold slack, every mode at SS and FF
     - 0 ps
     -
     -
   * - static IR drop per rail, tile and top
     - 1%, 2%
     -
     -
   * - SLVT share, tile and top
     - 25%
     -
     -
   * - mean cycles per solver iteration (``FIGURE iteration_cycles``)
     - 2,000
     - 1,054
     - 1,058 (top bench test=workload)
   * - scripted registers off their site by more than 1 um
     - 0
     -
     -
