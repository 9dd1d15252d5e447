Design review
=============

The plan was reviewed against the requirements before design work began, in three
passes. Each pass worked concrete cases through the plan for one class of failure
(ordinary operation, limits and mode changes, and the budgets). A second review of
the revised plan found R2-1 and R2-2. The bit-exact model's solve tests found M1,
which has no fix in this design.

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
