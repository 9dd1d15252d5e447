Top clock tree 3: far leaves hung again, port registers on trees of their own
============================================================================

The routed top of top route 2 missed setup in the solver's CORDIC and MAC and hold in
the MAC's valid path, and its port skew was 55.5 ps on ``u_solver/gain_data[30]``. The
worst setup path of its routed base shows the cause in the clock, not the logic. The
launching register hangs from a leaf 130 ps later than the capturing one, behind two
long-wire repeaters::

    clkbuf_5_0_0_clk_regs/Y (BUFx24_ASAP7_75t_L)     0.5827
    wire6634/Y (BUFx12f_ASAP7_75t_SL)                0.6331
    wire6633/Y (BUFx16f_ASAP7_75t_SL)                0.6694
    clkbuf_leaf_225_clk_regs/Y (BUFx24_ASAP7_75t_L)  0.7999
    u_solver/u_cordic/rotation_step[0]$_DFF_P_/CLK   0.8021
    ...
    -0.0086   slack (VIOLATED)

``clkbuf_5_0_0_clk_regs`` stands at x = 358 um, near the clock entry, and drives five
leaf buffers at x = 645 um. Twelve more leaves of the east end hang from repeaters at
x = 512 to 528 um. The tree builder splits the sinks at each level of its H-tree with a
cap of 60% on either branch (``-clustering_unbalance_ratio``, default 0.6). Three
quarters of the register sinks sit in the east end (4,707 of 6,381 at x above 550 um),
so the first splits must push part of the east end's clusters into the western
branches, which the builder then reaches with long wires and ``-repair_clock_nets``.

Three fixes were tried on copies of the placement of top route 2 (4 threads each, the
lead's CTS trials A to F), each judged on the register arrivals at SS with placement
parasitics and, where it was promising, with global-route parasitics.

- No cap (``-clustering_unbalance_ratio 1.0``, trials A and C). The far leaves were
  gone at placement, but one branch point then drove 89 leaf buffers, and with
  global-route parasitics those leaves came 210 ps late (hold -161 ps at FF,
  ``clkbuf_leaf_57_clk_regs`` at 321 ps). Dropped.
- Every leaf hung again from the tap that best fits the mean (trials B and D). The tap
  loads changed more than the estimate allowed, and the spread grew in every round.
  Dropped.
- The default cap, and only the register leaves more than 100 um from their driver
  hung again from a tap within 60 um inside the tree (trials E and F, now in
  ``flow/top/post_cts.tcl``). 14 leaves moved, the long-wire repeaters lost their
  loads and were removed.

The port registers of ``clk`` that no clock gate drives (33 behind ``gain_valid`` and
``gain_data``, 3 behind ``in_valid`` and ``in_ready``) now get a buffer of their own in
``flow/top/pre_cts.tcl``, so the builder gives each group one small tree.
``post_cts.tcl`` hangs the buffer, like each clock gate, from the tap whose arrival
puts the group's registers at the mean arrival of the free registers. The 256
registers of the accepted set behind ``u_ingest/u_set_gate`` were already hung so.

=======================================  ==================  ==================  ==================
register arrival at SS, ps               top route 2 tree    trial C (no cap)    trial F (now)
=======================================  ==================  ==================  ==================
p1 / mean / p99, placement parasitics    615 / 663 / 798     504 / 579 / 651     496 / 571 / 646
latest register, placement parasitics    801                 652                 647
p1 / mean / p99, global-route            not measured        529 / 645 / 856     527 / 604 / 683
latest register, global-route            not measured        857                 685
34 port registers, global-route          not measured        606 to 637          582 to 602
=======================================  ==================  ==================  ==================

The figures come from the same script in every trial (arrival of each register's clock
pin, ``arrival_max_rise``, with the flow's SDC); the mean counts every register of
``clk``. The routed base of top route 2 read 607 / 645 / 818 ps (p1, mean, p99) with its
extracted parasitics.

Global route of trial F (six threads) had no overflow. Its repair met setup (+6.0 ps
after fixing five endpoints at ``u_solver/gain_word[11]``, -56.5 ps before) and hold
(+10.1 ps, 163 hold buffers for 153 endpoints), where top clock tree 2 had needed 322
hold cells. These are the flow's figures on the
tile's routed views and the SRAMs' typical-only model, so they are estimates.

The leaves hung again still land 40 to 80 ps off the mean (``clkbuf_leaf_233`` and
``clkbuf_leaf_235`` 75 ps early), since a tap's own arrival moves with the leaves that
it takes; the tree's spread from p1 to p99 stays 156 ps, which repair has to cover on
paths between distant leaves.
