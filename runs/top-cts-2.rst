Top clock tree 2: chains ordered by leaf net, delay cells for hold
=================================================================

Top clock tree 1 met timing after repair, but with 6,755 hold buffers. Its hold repair
log showed where they went: the first endpoints were scan inputs, not functional paths::

    [INFO RSZ-0046] Found 2371 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -135.934 | -41572.156 | u_solver/solve_floor[16]$_DFF_P_/SI
     ...
         3610 |       0 |    6640 |            0 |    +0.7% | -12.191 | -172.526 | u_ingest/bus_set[118]$_DFF_P_/SI

The top's own chains are stitched by location after global placement, before any tree
exists. Neighbours in a 10 um strip then often hang on different leaf nets, whose
arrivals at SS spread from 559 to 757 ps, and every hop whose capturing flop is clocked
later than its launching one needs delay on the QN to SI wire.

``flow/top/scan_restitch.tcl`` now runs in ``post_cts.tcl`` once the clock gates and
SRAMs have joined the tree. It traces each chain from ``scan_in`` to ``scan_out``,
groups its flops by leaf net, and orders the leaf nets within 30 um strips from west to
east by falling arrival, with a nearest-neighbour walk inside each net. Only the hops
from one strip to the next can then capture late. The platform's ``*xp*`` dont-use
pattern also bars the HB delay cells, so hold repair after the tree unsets it for the
LVT HB cells. Both changes were first tried on copies of top placement 3 (variant A:
reordering alone; variant B: reordering and HB cells), four threads each, and variant B
was then run in the flow (eight threads, identical result).

=================================  ===================  ===================  ===================
figure (flow timing, SS and FF)    top clock tree 1     variant A            top clock tree 2
=================================  ===================  ===================  ===================
chain 0 / chain 1 leaf nets        not ordered          294 / 10             294 / 10
hold endpoints before repair       2,371                1,343                1,343
hold WNS / TNS before repair       -135.9 / -41,572 ps  -117.5 / -27,327 ps  -117.5 / -27,325 ps
hold cells after repair            6,755 buffers        2,211 buffers        1,711 HB, 719 buffers
hold WNS after repair              +9.8 ps              -94.1 ps (RSZ-0064)  -0.6 ps (RSZ-0064)
own cells after the tree           about 44,700         42,152               39,671
=================================  ===================  ===================  ===================

The remaining 1,343 endpoints are mostly functional paths between leaf nets of the
register tree, whose spread the reordering does not change. In variant A the repair
stopped at ``u_solver/operand_last`` SI with -94.1 ps.

Global route of top clock tree 2 (eight threads) had no overflow on any layer, 448,649
um of wire and the highest use on M2 (24.7%). Its repair added 322 hold cells and
resized 177 instances; the flow's report then read setup -0.92 ps at SS, on the
solver's multiply-accumulate (``stage1_visibility_imag[4]`` to ``stage2_real_sum[21]``),
and hold +10.0 ps at FF. Own cells: 40,216, of which 2,545 are hold cells and 164 SLVT.
These are the flow's figures on the tile's routed views and the SRAMs' typical-only
model, so they are estimates. No sign-off run was made at this stage.
