Design review
=============

The plan was reviewed against the requirements before design work began, in three
passes. Each pass worked concrete cases through the plan for one class of failure
(ordinary operation, limits and mode changes, and the budgets). A second review of
the revised plan found R2-1 and R2-2. The bit-exact model's solve tests found M1,
which has no fix in this design. Clock gates on the solver's working gain rings
changed the architecture after RTL freeze, and that change was reviewed the same
way. CG1 is its reason, and CG2 to CG8 are the cases worked through the gated
rings. CG9 stores the three rings with alternating polarity, and its row works the
same cases through the new encoding. CG10 gates the result store as well, so that it
turns only while the gains load, and its rows work the reads, resets, solves and
scan through that gate. They were worked from the plan of the change before its RTL
was read, and checked in simulations of copies of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The dump chains were registered at every stop and the set bus only at every
       second one. With sets back to back, tile 0's last dump (set 15, slot 2) and
       tile 1's first (set 16, slot 0) reached stop 1's merge in one cycle. Six
       visibilities per pass were lost and every later dump went to the wrong word.
     - serious
     - The chains are registered at exactly the boundaries of the set bus, so every
       dump reaches the east end a fixed number of cycles after its slot.
     - model test test_back_to_back_pass_dr1, top bench run test=back_to_back
   * - DR2
     - The control word of set 16 equalled that of set 0, so every tile dumped
       together.
     - serious
     - The word carries the dump index 16t + n, and a stop raises ``s_dump`` only at
       its own tile.
     - tile bench run test=all_cells, model test test_dump_order_dr2, top bench run
       test=back_to_back
   * - DR3
     - N changed from 2,048 to 300 at the swap gave windows of 52 sets for
       visibilities 140 to 191 and of 352 for 0 to 139, and dump 0 received tile 8
       cell 12's sum. Restarting the count at the swap gave windows of about 196
       sets.
     - serious
     - N and L are loaded in the set that carries visibility 0's L-th dump, the
       count restarts there, and a later write waits for the next boundary.
     - model test test_windows_after_n_change_dr3, top bench run
       test=config_writes
   * - DR4
     - The CORDIC gave the conjugate phasor, (0, -32767) for a sum of (0, S), and
       16 rotations covered only 99.9 degrees, so a sum at 179.4 degrees came out
       near 99.9. A model written from the same text had the same fault.
     - serious
     - A quadrant step negates a sum with a negative real part, (1/K, 0) is turned
       by the opposite angle, and the negation is applied to the result.
     - model tests test_phasor_quadrants and test_phasor_sweep, solver unit bench
       (``tests/unit``, 1,057 phasors including 179.4 degrees), top bench runs
       test=workload and test=model_compare
   * - DR5
     - A saturated 2,147,483,647 got e = 14 and rounded to 131,072, which wraps to
       -131,072 in 18 bits. Conjugating -131,072 overflowed the same way, and halves
       with equal leading bits could need different shifts.
     - serious
     - e is the smallest shift that puts the OR of magnitudes below
       2\ :sup:`17+e`, and a rounded or conjugated 131,072 is clamped to 131,071 in
       the model and the RTL.
     - model test test_exponent_and_rounding at 262,143, 2,147,483,647 and
       -131,072, unit bench of the shift and round stage (1,514 vectors), unit bench
       of ``xcor_vis_acc`` (saturation, exponents 14 and 15)
   * - DR6
     - An 80 x 53 um tile at 56% allows 2,374 um\ :sup:`2`. The 2,578 scan flops take
       939 um\ :sup:`2`, which leaves 0.070 um\ :sup:`2` for each other cell against
       about 0.11 for a datapath mix. The top drawn from it did not fit its SRAM
       columns.
     - serious
     - The tile is planned at 93 x 62 um, the top at 690 x 150 um, the M6 band at
       21 um and the spine register spacing at about 200 um, all resized from the
       first synthesis, which gave a tile of 89.1 x 59.4 um.
     - CI floorplan check (``flow/check_floorplan.tcl``) of the placed tile's
       utilization, 56 +- 3% (55.5% in the tile placement run)
   * - DR7
     - A swap between the reads of a visibility's real and imaginary words returned
       parts of two integrations.
     - minor
     - Reading the real word captures the imaginary part for the next read.
     - top bench run test=regs_under_traffic across a swap at N = 256, L = 1
   * - DR8
     - Registering every tile input made ``scan_en`` a scan flop, which loads shifted
       data on the first shift clock.
     - minor
     - ``clk`` and ``scan_en`` are not registered at the tile port.
     - scan shift simulation through every chain of both levels
       (``tests/scan/run.sh``)
   * - DR9
     - The unit sizes summed to 17,500 cells against 23,000 per tile and left out
       about 2,200 SRAM hold buffers at the top.
     - minor
     - The unit sizes were restated, with the hold buffers listed, and then
       corrected to the synthesized count of each unit, 18,726 per tile and 38,296
       in the top's own logic against the estimates of 23,000 and 19,000.
     - synthesized cell count of each unit (specification, Planned size), from the
       synthesis of tile route 2 and top route 2
   * - DR10
     - The clock-gate wrapper named ``ICGx1_ASAP7_75t_R``, a third threshold
       flavour beside LVT and SLVT.
     - minor
     - The wrapper uses ``ICGx1_ASAP7_75t_L``.
     - threshold flavour count script (``flow/vt_count.tcl``) at both levels
   * - R2-1
     - With one guard bit the CORDIC's x register wrapped for sums 35 to 55 degrees
       from the real axis with large mantissas. (0.99, 0.746) at 37 degrees came out
       at 46.7.
     - serious
     - x and y are 20 bits, two guard bits above the 18-bit normalised sum.
     - model tests test_two_guard_bits_at_37_degrees with (0.99, 0.746) and
       test_cordic_registers_never_wrap, top bench run test=model_compare
   * - R2-2
     - A gain register read during a solve had no defined result, and the next solve
       overwrote the completed gains.
     - minor
     - A 32 x 32-bit result store is loaded as the gains leave, and gain reads are
       served from it.
     - top bench run test=regs_under_traffic, whose gain reads during a solve
       return the last completed solve
   * - M1
     - Forcing the reference dish to (32767, 0) pulls the common rotation of the
       other dishes back by only about 1/30 per iteration, so a solve from unity
       leaves a common rotation against the reference dish. In the model's seed-7
       scenario one solve ends at -22.4 degrees, and each further solve of 16
       iterations leaves 58% of the rotation. The top bench's workload run measured
       12.2 and 6.9 degrees in its two phase checks, after 16 iterations each.
     - minor
     - None in this design, because the algorithm is the plan's. Each solve starts
       from the previous result, so the rotation dies away over about ten
       successive solves.
     - model test test_solve_recovers_dish_phases. The top bench checks every gain
       burst bit-exactly against its own reference solve, and test=model_compare
       against the model's gain words. Its runs test=workload and test=flags_floor
       also check the phases to within 8 degrees after removing the common
       rotation.
   * - CG1
     - The working gain rings have flops without an enable, so each of their 2,048
       bits held its value through a two-gate select (4,254 gates, with 477 buffers
       on the ring controls). The synthesized top's own logic came to 38,296 cells
       against its ceiling of 38,000.
     - serious
     - Each ring is clocked through its own clock gate (``u_first_ring_gate``,
       ``u_second_ring_gate``), open in the cycles in which the ring turns. A ring bit
       is then a plain shift stage, and only the tail word keeps its load select.
     - top synthesis (``make top-synth``), 35,730 cells, of which the working rings
       take 4,229 (specification, Planned size)
   * - CG2
     - A gated ring turns at the edge that ends a cycle with its enable high, as a
       flop with an enable would, so the enables were followed where they change.
       At a solve start both gates stay closed through the 32 weight reads, which
       are not slots, and the old ring's gate first opens with the operand of the
       first product slot. At the end of an iteration dish 31's gain enters the new
       ring in the cycle of its phasor's done (cycle T). ``iteration_done`` is high in
       T+1 and the roles swap at the end of T+1. The last operand of the iteration
       arrived before dish 31's phasor started and the next iteration requests its
       first visibility in T+2, so neither gate opens in T+1 and the swap falls
       between two closed cycles.
     - none
     - None needed.
     - solver unit bench (``tests/unit``, 12 solves of 1 to 16 iterations, each at
       0, 10 and 50% stalls), top bench runs test=workload and test=model_compare
   * - CG3
     - A register read in mid-solve. A gain read is served from the result store,
       never from the working rings (CG10a and CG10b for the gated store). A visibility read
       takes the solver's SRAM slot and the sequencer pauses for that cycle, so the
       operands have a gap of one cycle, in which the old ring's gate stays closed
       where the hold select used to keep the ring.
     - none
     - None needed.
     - solver unit bench stall runs (up to 16,176 stalled requests in one solve),
       top bench run test=regs_under_traffic
   * - CG4
     - A reset of either domain in mid-solve. In the first cycle of ``rst_n`` the
       gates still follow the state before the reset, so a ring can turn once more,
       as it could load before. From the second cycle the operand, phasor and phase
       flops are cleared and both gates stay closed. ``unity_start`` makes the old
       ring read (32767, 0) until the new ring has taken all 32 gains of the first
       iteration, so no ring word from before the reset is read, and neither the
       rings nor the gate's latch, which follows its enable in every low clock
       phase, needs a reset. ``reg_rst_n`` does not reach the solver.
     - none
     - None needed.
     - solver unit bench (a reset at a random cycle of a solve, then a start in the
       first cycle after it, in three solves), top bench runs test=reset_compute,
       test=reset_register and test=reset_both, four-state check (``make
       four-state``)
   * - CG5
     - Scan shift through the gated flops. ``scan_en`` drives SE of both ring gates,
       so the ring clocks run in every shift cycle. The stitcher traces a clock pin
       through clock gates to its port, so the 2,048 ring flops stay on chain 0 of
       ``clk``.
     - none
     - None needed.
     - scan shift simulation through every chain (``tests/scan/run.sh``), which needs
       the next top layout
   * - CG6
     - The gate's enable. The ICG holds its enable in a latch that closes at the
       rising edge of its own clock pin, so the enable has a full period less the
       gate's setup. The clock tree hangs a gate early by the insertion delay of its
       own subtree, which is deeper for 1,024 flops than for the 256 behind
       ``u_ingest/u_set_gate``, whose enable from ``in_valid`` holds the top's worst
       setup slack. The ring enables come from flops (operand valid and weight tag,
       phase, phasor done, ``new_in_second``) through about three gates, with no port
       or datapath in their cone.
     - none
     - None needed.
     - setup at SS in the next sign-off run of the top
   * - CG7
     - Hold inside a ring. A ring bit's D now comes from its neighbour's output
       through the output inverter alone, where the select added two gates, and
       launch and capture sit on one gated subtree. Skew inside that subtree above
       the path delay less 8 ps of hold uncertainty needs hold buffers.
     - minor
     - None in the RTL. Hold repair after the clock tree covers these paths, as it
       covers every scan path from QN to SI.
     - hold at SS and FF in the next sign-off run of the top
   * - CG8
     - The top's clock tree. ``flow/top/pre_cts.tcl`` takes the SRAM clock pins off
       ``clk`` and gives the ungated port registers of ``in_*`` and ``gain_*`` a buffer
       each, and touches no ring flop. ``flow/top/post_cts.tcl`` finds every ICG whose
       clock comes from ``clk`` through buffers alone, follows its output to its
       registers and hangs its clock pin from the tap within 150 um that puts their
       mean arrival on that of the free registers. It finds the two ring gates by
       that query, so neither script needs a change.
     - none
     - None needed.
     - next top clock tree run, whose log names each gate with its register count
       and the tap it was hung from
   * - CG9
     - Without the selects every ring bit carries an inverter on its flop output
       (1,984 in the working rings and 992 in the result store), because the flops
       have only QN. Word k of each ring is therefore stored inverted when k is odd.
       A turn loads each flop with the next flop's QN, and the tail (word 31) takes
       the inverted head or new word. Five cases were worked through. (1) At an
       iteration boundary the new ring's last load is inverted at the tail like every
       other, and after the swap the old ring's turns copy the true head into the
       inverted tail, so every turn keeps the rule and the head (word 0) stays true
       whatever the number of turns. (2) After reset the rings hold unknown words in
       either polarity, and ``unity_start`` hides them until the new ring has taken
       all 32 gains, each written through the tail. (3) A register read in mid-solve
       takes result word (d - m) mod 32, which is stored inverted when that position
       is odd, so the read is corrected by the position's low bit after the 32:1
       select. (4) In scan shift a flop takes SI, not D, so the chain shifts the
       stored bits and its inversion count is one per flop as before. The
       equivalence check compares the final netlist with the synthesized one, which
       carry the same encoding. (5) A ring bit's D is now its neighbour's QN with no
       gate between them, in all three rings, so hold inside a ring rests on
       clock-to-output delay against skew, as CG7 describes for the gated rings.
     - minor
     - The encoding is in ``xcor_solver``, and no port bit changes. The top's own
       logic came down from 35,730 to 33,162 cells, and its inverters on flop
       outputs from 5,770 to 3,083 (``make top-synth NUM_CORES=2``, specification,
       Planned size).
     - solver unit bench (``make unit-test``), which checks every gain word and
       ``gain_word`` at a random dish in every cycle of its solves, across every
       swap and after a reset in mid-solve. Top bench runs test=workload,
       test=regs_under_traffic, test=reset_compute and test=reset_both, the
       four-state check (``make four-state``), the scan shift simulation
       (``tests/scan/run.sh``) at the next top layout, and hold at SS and FF in the
       next sign-off run of the top
   * - CG10a
     - A gain read during the load of the gated result store. The register port
       samples the store in its decode cycle. In load cycle k, m is k and a read of
       dish d takes word (d - k) mod 32, which is the new word for d < k and the old
       word for d > k. With d = k the head is shifted out while g(d) enters the tail
       at the same edge, so ``gain_word`` takes the whole old word, and a read one
       cycle later returns the new one. Each turn keeps the polarity rule of CG9, so
       the position's low bit still corrects the read. The interface's outcome (old
       or new word, never a mix) holds.
     - none
     - None needed.
     - solver unit bench (``make unit-test``), which checks ``gain_word`` at a random
       dish in every cycle, so in the first and last cycle of every load. Top bench
       run test=regs_under_traffic reaches a read inside a load only by chance.
   * - CG10b
     - A gain read between solves. The store does not turn outside a load and m
       stays 0, so word d holds dish d, inverted when d is odd, or reads
       (32767, 0) when dish d has not been loaded since reset.
     - none
     - None needed.
     - solver unit bench, top bench runs test=workload, test=back_to_back,
       test=config_writes, test=flags_floor, test=overrun and test=weight_stalls
   * - CG10c
     - Back-to-back solves. m wraps to 0 at the end of load cycle 31, and the gate
       is closed from that cycle on, so the weight reads and iterations of the next
       solve leave the store alone and its load starts again at m = 0. The top
       cannot start a solve in the first IDLE cycle, because ``busy`` is still high
       in it and the accumulator registers its start.
     - none
     - None needed.
     - top bench run test=back_to_back. No run starts the solver in the first IDLE
       cycle after a load (the unit bench starts in the second at the earliest).
   * - CG10d
     - ``rst_n`` in load cycle k (0, 15 or 31), then the next solve. In the first
       reset cycle ``phase`` is still OUTPUT, so the store turns once more. At that
       edge m and ``result_loaded`` clear and ``phase`` goes to IDLE. The store's
       rotation then no longer matches m = 0, but every word reads (32767, 0)
       through the cleared load bits, and the next load starts at m = 0 and
       replaces all 32 words.
     - none
     - None, since m and ``result_loaded`` keep their reset on ``clk`` (CG10g).
     - The reset bench of the top's ports (``make reset-test``) lowers ``rst_n``
       after the 12th gain word, so that the reset reaches the solver in load cycle 15,
       and then reads (32767, 0) from every GAIN(d). It does not run the next solve.
       An uncommitted copy of the unit bench with a reset in load cycles 0, 1, 13, 30
       and 31 passed on the gated RTL. The top bench's test=reset_compute resets
       before its first solve completes.
   * - CG10e
     - ``reg_rst_n`` during the load. The solver has no input from the ``reg_clk``
       domain. A gain read decoded in the load completes on the compute side with
       the address held in ``access_addr`` and is dropped with the abandoned
       transfer. The load and the store are not affected.
     - none
     - None needed.
     - No run reaches it. test=reset_register resets around other transfers and
       passed on the gated RTL.
   * - CG10f
     - Scan through the gated store. ``scan_en`` drives SE of ``u_result_gate``, so
       the store is clocked in every shift cycle, and a shift keeps one inversion
       per flop (CG9 case 4). m and ``result_loaded`` shift on the free clock. In a
       capture cycle the gate opens only when the shifted-in ``phase`` decodes as
       OUTPUT. Chain 0 ends on ``u_solver/gain_data[31]``, not on a store flop.
     - none
     - None needed.
     - scan shift simulation (``make scan-top``) at the next top layout. Scan
       capture is simulated by no run, because ``tests/scan`` holds ``scan_en``
       high throughout.
   * - CG10g
     - m or the load bits moved behind the gate. Their synchronous reset would act
       only while the gate is open. With the load bits there, gain reads after a
       reset outside a load return the old gains where the interface gives
       (32767, 0). With m there, m is never reset, and from a power-up value j the
       first load sends only 32 - j words.
     - serious
     - ``result_phase`` and ``result_loaded`` stay on ``clk``, with the load as an
       enable and the reset first.
     - the load bits by the solver unit bench's mid-solve reset, m by the
       gate-level runs of the sign-off command, which start from random values
       and all ones (no RTL run starts m away from 0)
   * - CG10h
     - ALIGN left waiting for m = 31. m stays 0 outside a load, so the solver would
       never leave ALIGN, no gains would leave and ``busy`` would stay high.
     - serious
     - ALIGN moves to OUTPUT in its first cycle. A solve ends up to 32 cycles
       sooner, and the workload's iteration is 1,058 cycles.
     - solver unit bench (time-out), the watchdog of every top bench run, and the
       four-state check (fewer than 32 gain words)
   * - CG10i
     - The gate's enable and clocks. The enable (``phase == OUTPUT``) is decoded
       from the phase register by one compare and held by the gate's latch through
       the high phase, so decode glitches never reach the clock. The gate hangs
       early by the insertion delay of its 1,024 flops, as CG6 gives for the ring
       gates. Each store bit's D is its neighbour's QN on the same gated subtree
       (CG7). The tail takes ``ring_head`` from the working rings' subtrees, and
       the read goes from the store to ``gain_word`` on the free tree.
     - minor
     - None in the RTL. Hold repair after the clock tree covers these paths, and
       ``flow/top/post_cts.tcl`` hangs the new gate as it hangs every ICG on
       ``clk``.
     - setup and hold at SS and FF in the next sign-off run of the top, and the
       clock tree stage's log, which names the gate with its register count
