Interface
=========

``xcor_top`` takes sample sets on ``clk``, sends gains on ``clk`` and has a register
port on ``reg_clk``. ``xcor_tile`` is reached only from the top's spine stops. No
port accepts a transfer while the logic behind it is in reset.

Ports of xcor_top
-----------------

Budgets are the outside delay in ``func`` relative to the named clock, with a
minimum of 0. Modelled drivers are ``BUFx2_ASAP7_75t_R`` and loads are 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 22 30

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - 941 ps period
     - compute clock
   * - ``reg_clk``
     - in
     - 1
     -
     - 5 ns period
     - register port clock, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous
     - compute reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - none
     - asynchronous
     - register port reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - input 420 ps
     - a set is offered
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - input 420 ps
     - dish d in bits 8d+7 to 8d (imaginary in the upper nibble)
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - output 420 ps
     - high in the first cycle of each slot frame
   * - ``gain_valid``
     - out
     - 1
     - ``clk``
     - output 380 ps
     - a gain word is on ``gain_data``
   * - ``gain_data``
     - out
     - 32
     - ``clk``
     - output 380 ps
     - {imag[15:0], real[15:0]}
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - input 2.5 ns
     - request level
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - input 2.5 ns
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - input 2.5 ns
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - input 2.5 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - output 2.5 ns
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - output 2.5 ns
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - none
     - static in ``func``, 4 ns in ``shift``
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 4
     - bit 1 ``reg_clk``, others ``clk``
     - 4 ns in ``shift``
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - bit 1 ``reg_clk``, others ``clk``
     - 4 ns in ``shift``
     - chain outputs

Ports of xcor_tile
------------------

Every port except ``clk`` and ``scan_en`` is registered inside the tile. The budget
is 420 ps of outside delay on every input and output in ``func``, and the top's
stops are held to the same figure. In ``shift`` the scan ports take the top's 4 ns.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset, active low, at least 5 cycles, registered at the port (a
       slot sampled at the first edge with ``rst_n`` high is dropped)
   * - ``s_valid``
     - in
     - 1
     - ``clk``
     - the slot carries a set
   * - ``s_bank``
     - in
     - 2
     - ``clk``
     - bank k of the slot, 0 to 2 (3 is never sent)
   * - ``s_dump``
     - in
     - 1
     - ``clk``
     - restart cell ``s_cell`` in this slot
   * - ``s_cell``
     - in
     - 4
     - ``clk``
     - cell n = 4r + c
   * - ``s_x``
     - in
     - 32
     - ``clk``
     - dish 4a+r in bits 8r+7 to 8r
   * - ``s_y``
     - in
     - 32
     - ``clk``
     - dish 4b+c in bits 8c+7 to 8c
   * - ``d_valid``
     - out
     - 1
     - ``clk``
     - one cycle per dumped bank, five cycles after the request at the pins
   * - ``d_data``
     - out
     - 40
     - ``clk``
     - {imag[19:0], real[19:0]}, zero while ``d_valid`` is low
   * - ``scan_en``
     - in
     - 1
     - none
     - buffered to the scan flops and clock gates, not registered
   * - ``scan_in``
     - in
     - 1
     - ``clk``
     - chain input
   * - ``scan_out``
     - out
     - 1
     - ``clk``
     - chain output (tied to 0 in the RTL, the chain is inserted in layout)

Sample input
------------

A set is transferred on the rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. ``in_ready`` is high in one cycle of every three and does
not depend on ``in_valid``, so the source may hold a set until it is taken. A set
offered while ``in_ready`` is low is not taken. There is no other flow control, and
the block never stalls an accepted set.

Gain output
-----------

After each solve, ``gain_valid`` is high for 32 consecutive cycles with the gains of
dishes 0 to 31 in order. The output has no ready and cannot be held. ``gain_data`` is
not specified while ``gain_valid`` is low.

Register port
-------------

Handshake
~~~~~~~~~

A transfer is a four-phase handshake:

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``,
   and holds all four until ``reg_ack`` is high.
2. The block performs the access and raises ``reg_ack``. For a read, ``reg_rdata``
   holds the read data while ``reg_ack`` is high. For a write it is 0.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. ``reg_req`` must not rise again before ``reg_ack``
   is low.

Only one transfer is in flight at a time. ``reg_rdata`` is 0 while ``reg_ack`` is
low.

The front end registers the request at the port and holds the address and data. The
request level crosses to ``clk`` through a two-flop synchronizer. The compute side
performs the access once per request level, registers the read data and raises its
acknowledge level, which crosses back to ``reg_clk`` through a two-flop synchronizer.
The front end then registers the read data and raises ``reg_ack``.

On the compute side the access is decoded in the cycle after the request level
arrives, and a register access raises the acknowledge level in the next cycle. A
GAIN read takes one cycle more, and a visibility read that goes to the SRAM three
cycles more.

``reg_ack`` rises four to six ``reg_clk`` cycles after the edge that first samples
``reg_req`` high, later only while either domain is in reset or leaving it. The front
end lowers its request level when it raises ``reg_ack``, lowers ``reg_ack`` two
``reg_clk`` cycles after the edge that first samples ``reg_req`` low, and takes a new
request only once the acknowledge level has returned low.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Addresses not listed read 0 and ignore writes, and
writes to read-only words are ignored. A read returns the stored value, which may
not yet be in force.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 10 40 16

   * - Address
     - Name
     - Access
     - Reset
     - Content
     - Takes effect
   * - 0x000
     - STATUS
     - RO, bit 0 W1C
     - 0
     - see the STATUS table
     -
   * - 0x001
     - SHORT_LENGTH
     - RW
     - 256
     - N, the 32-bit ``reg_wdata``, taken as unsigned, clamped to 256 to 2,048
     - next long-term boundary
   * - 0x002
     - LONG_LENGTH
     - RW
     - 1
     - L from ``reg_wdata[15:0]``, 0 is stored as 1
     - next long-term boundary
   * - 0x003
     - FLAGS
     - RW
     - 0
     - bit d flags dish d
     - next solve start
   * - 0x004
     - FLOOR
     - RW
     - 0
     - 32-bit autocorrelation floor, unsigned
     - next solve start
   * - 0x005
     - REFERENCE
     - RW
     - 0
     - reference dish from ``reg_wdata[4:0]``
     - next solve start
   * - 0x006
     - ITERATIONS
     - RW
     - 16
     - I, the 32-bit ``reg_wdata``, taken as unsigned, clamped to 1 to 16
     - next solve start
   * - 0x400 + 2v
     - VIS_REAL(v)
     - RO
     -
     - real part of visibility v (0 to 575) in the solver's half
     -
   * - 0x401 + 2v
     - VIS_IMAG(v)
     - RO
     -
     - imaginary part of visibility v, see the capture rule
     -
   * - 0xC00 + d
     - GAIN(d)
     - RO
     - 0x00007FFF
     - {imag[15:0], real[15:0]} of dish d from the result store
     -

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - overrun
     - sticky, set when a finished half is discarded, cleared by writing 1
   * - 1
     - busy
     - a solve is running, from the cycle after its start to the cycle after its last
       gain, and falls in the cycle in which solves counts it
   * - 2
     - integrating half
     - 0 or 1
   * - 11:8
     - exponent
     - block exponent of the solver's half
   * - 31:16
     - solves
     - completed solves, counted when busy falls, wrapping (a solve cut off by
       ``rst_n`` is not counted)
   * - others
     -
     - 0

Visibility v of pair p = (a, b) and cell n = 4r + c is v = 48 (p div 3) + 3n +
(p mod 3), and holds V(4a+r, 4b+c). Its contents before the first swap after reset are
unspecified.

A visibility read that goes to the SRAM takes the solver's SRAM read slot for one
cycle, and the solver's read sequencer pauses for that cycle. The solver's results do
not depend on register traffic.

A read of VIS_REAL(v) also captures the imaginary part of v, with v, and replaces any
earlier capture. A read of VIS_IMAG(v) returns the captured part if a capture is held
for v, and reads the SRAM otherwise. Every VIS_IMAG read, whichever v it names, ends
the capture, and so does ``rst_n``. Nothing else ends it, so reads of other registers
and writes in between leave it. A VIS_IMAG read served from the capture does not use
the SRAM.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - write of N or L during an integration
     - The value is loaded in the next boundary set (the set that carries the L-th
       dump of visibility 0) and the set count restarts there. Until then the
       integration runs with the old N and L. A write performed by the compute side
       up to the cycle in which the boundary set is accepted is loaded there, and a
       later one waits for the following boundary. A second write before the
       boundary replaces the first. After ``rst_n`` the first boundary is set 256,
       so values written before set 0 take effect there.
   * - write of FLAGS, FLOOR, REFERENCE or ITERATIONS during a solve
     - The running solve keeps the values it sampled at its start. The new value is
       sampled at the next solve start. A write performed in the start cycle is
       taken at the following start.
   * - read of VIS_REAL or VIS_IMAG during a solve
     - A read that goes to the SRAM takes the solver's slot for one cycle and the
       solver pauses. The read returns the solver's half and the gains are
       unchanged.
   * - read of a visibility across a swap
     - The data comes from the half the solver holds in the cycle of the SRAM read.
       A VIS_IMAG(v) read that follows VIS_REAL(v), with no other visibility read
       between, returns the part captured with the real word, so both parts come
       from one integration.
   * - read of GAIN(d) during a solve
     - The result store returns the last completed solve.
   * - read of GAIN(d) while the gains leave
     - Word d of the result store changes in the cycle dish d leaves. The read
       returns the old or the new word, never a mix of the two.
   * - end of an integration while the solver is busy (overrun)
     - The finished half is discarded, the same half integrates again, and STATUS
       bit 0 is set and stays set until written with 1. The running solve and its
       gains are not affected.
   * - overrun in the cycle of a write that clears STATUS bit 0
     - The overrun wins and the bit stays set.
   * - read of STATUS across a swap or a solve
     - The fields are those of the cycle in which the compute side performs the read.

The master cannot place a request on a given ``clk`` cycle, because each request
crosses two synchronizers. A write or read that reaches the compute side within a
few cycles of a boundary set, a solve start, a swap or the departure of a gain can
therefore take either outcome of its row, and the order between them is free. The
sample input never meets a register access, and only one register transfer is in
flight at a time.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
     - both
   * - sample input
     - ``in_ready`` and ``gain_valid`` are low from the fourth ``clk`` edge after
       ``rst_n`` falls (the fifth with the synchronizer's alignment), and ``in_ready``
       first rises at the sixth or seventh edge after ``rst_n`` rises. Sets in flight and the partial
       integration are lost. The first set taken afterwards is s = 0 of a new epoch
       with N = 256 and L = 1.
     - not affected
     - as for ``rst_n``
   * - gain output
     - ``gain_valid`` falls as ``in_ready`` does, a gain sequence in flight is cut off, and the result
       store returns to (32767, 0) for every dish.
     - not affected
     - as for ``rst_n``
   * - register port
     - The compute side's acknowledge level drops and no access is performed while
       the compute domain is in reset. A request not yet acknowledged and still high
       afterwards is performed then, a write into the reset registers and a read of
       post-reset data. A transfer whose ``reg_ack`` has risen is complete. It is not
       performed again, even with ``reg_req`` still high, and a write that it made is
       lost.
     - ``reg_ack`` goes low and ``reg_req`` is ignored. The transfer in flight is
       abandoned, and a write the compute side had already performed stays. After
       the reset the front end waits for the acknowledge level to be low before it
       takes a request, so a request held high through the reset is performed again.
     - Every handshake state is cleared. The release order is free, and a request
       is taken once both domains are out of reset.

At power-up, ``rst_n`` must stay low until ``reg_rst_n`` has been low for its minimum
length.

A repeated write stores the same value, except that a repeated STATUS write also
clears an overrun that came between the two. A request raised in the first cycle
after either reset ends is held by the master and served normally, and the first set
offered after ``rst_n`` is taken at the first cycle with ``in_ready`` high. Resets
shorter than the minimum lengths (16 ``clk`` cycles for ``rst_n``, 4 ``reg_clk``
cycles for ``reg_rst_n``) have no specified outcome.
