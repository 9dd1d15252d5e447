Runs
====

One row for each run that decided something. WNS, TNS and hold are at SS and FF from the
flow's own reports up to placement, and from ``signoff`` once routed. DRC counts the
judged rules (the stock markers are in the run's record). Area is the standard-cell area.

=================  ===========  ========  ========  ========  ========  =====  ==========  ==========================
run                stage        WNS       TNS       hold      overflow  DRC    area (um2)  record
=================  ===========  ========  ========  ========  ========  =====  ==========  ==========================
tile placement 1   placed       0 ps      0 ps      -0.4 ps   not run   --     2,764       tile-place-1.rst
tile route 1       GDS          0 ps      0 ps      +6.0 ps   0         0      2,970       tile-route-1.rst
tile route 2       GDS          0 ps      0 ps      +14.4 ps  0         0      3,169       tile-route-2.rst
top placement 1    placed       -63.0 ps  --        --        not run   --     --          top-place-1.rst
top placement 2    placed       -2.1 ps   -19.5 ps  -9.5 ps   0 (*)     --     5,457       top-place-1.rst
top placement 3    placed       -15.6 ps  -228 ps   --        not run   --     --          top-place-1.rst
top clock tree 1   clock tree   +0.4 ps   0 ps      +9.8 ps   not run   --     --          top-cts-1.rst
top clock tree 2   global rt.   -0.9 ps   -0.9 ps   +10.0 ps  0         --     --          top-cts-2.rst
top route 1        GDS          -49.5 ps  -149 ps   -24.1 ps  0         0      5,866       top-route-1.rst
top route 2 base   GDS          -8.6 ps   -40 ps    -10.6 ps  0         0      --          top-route-2.rst
top route 2 eco1   GDS, ECO     -36.9 ps  -296 ps   -4.9 ps   0         0      6,499       top-route-2.rst
top clock tree 3   global rt.   +6.0 ps   0 ps      +10.1 ps  0         --     --          top-cts-3.rst
top route 3 base   GDS          +16.9 ps  0 ps      -1.0 ps   0         --     --          signoff-clean-1.rst
top route 3 eco2   GDS, ECO     +24.3 ps  0 ps      -4.9 ps   0         0      6,402       signoff-clean-1.rst
top route 4 base   GDS          +22.6 ps  0 ps      +0.3 ps   0         --     --          signoff-clean-2.rst
top route 4 eco1   GDS, ECO     -46.5 ps  -187 ps   -4.4 ps   0         --     --          signoff-clean-2.rst
top route 4 eco2   GDS, ECO     +2.4 ps   0 ps      +5.7 ps   0         0      6,408       signoff-clean-2.rst
tile route 3       GDS          +46.4 ps  0 ps      +10.9 ps  0         0      3,160       tile-route-3.rst
top route 5        clock tree   --        --        --        --        --     --          top-route-6.rst
top route 6 base   GDS (f)      -2.3 ps   -2.3 ps   -12.1 ps  0         --     5,432       top-route-6.rst
top route 6 eco1   ECO (f)      -33.7 ps  --        -4.3 ps   0         --     5,482       top-route-6.rst
top route 6 eco2   GDS, ECO     +7.3 ps   0 ps      +3.2 ps   0         0      5,382       top-route-6.rst
clean run 3 eco2   GDS, ECO     +10.8 ps  0 ps      +6.6 ps   0         0      5,385       signoff-clean-3.rst
top route 6 eco2b  GDS, ECO     -41.5 ps  --        -27.5 ps  0         --     --          top-route-6.rst
top route 7 eco2   GDS, ECO     +6.2 ps   0 ps      -9.7 ps   0         0      5,353       top-route-7.rst
top route 7b grt   global (f)   -61.2 ps  --        -4.0 ps   stopped   --     --          top-route-7.rst
top route 7c grt   global (f)   -26.4 ps  --        +7.0 ps   0         --     --          top-route-7.rst
top route 7c base  GDS          -7.4 ps   --        -7.8 ps   0         0      5,319       top-route-7.rst
top route 8 grt    global (f)   -27.7 ps  --        --        0         --     --          top-route-8.rst
top route 8 eco2   GDS, ECO     +20.4 ps  0 ps      +4.5 ps   0         0      5,341       top-route-8.rst
top route 9 grt    global (f)   -23.6 ps  --        --        0         --     --          top-route-8.rst
top route 9 eco2   GDS, ECO     +20.7 ps  0 ps      +5.9 ps   0         0      5,329       top-route-8.rst
clean run 4 grt    global (f)   -32.3 ps  -139 ps   --        0         --     --          signoff-clean-4.rst
clean run 4 eco2   GDS, ECO     +17.4 ps  0 ps      +6.6 ps   0         0      5,316       signoff-clean-4.rst
clean run 4 eco3   GDS, ECO     +20.8 ps  0 ps      +4.1 ps   0         0      5,316       signoff-clean-4.rst
clean run 4 eco4   GDS, ECO     +20.9 ps  0 ps      +6.9 ps   0         0      5,316       signoff-clean-4.rst
clean run 5 eco4   GDS, ECO     +20.9 ps  0 ps      +6.9 ps   0         0      5,316       signoff-clean-5.rst
=================  ===========  ========  ========  ========  ========  =====  ==========  ==========================

(*) a global route of an earlier placement of the same floorplan.

(f) from the flow's own report, not from ``signoff``.

Top route 3 is the top of clean sign-off run 1 (``make signoff`` on a clean clone of
88bb4f6); its base figures are the flow's own final report, and its eco2 has 145 open
nets (see the record). The tile's hold before the tree is not a result. The top's figures rest on the tile's
placed abstract and the SRAMs' typical-only model, so they are estimates.

Top route 4 is the top of clean sign-off run 2 (``make signoff`` on a clean clone of
7fe4298, release 1.0); its base and eco1 figures are the flow's own final reports, and
its eco2 figures are from ``signoff``, whose worst hold is at SS.
