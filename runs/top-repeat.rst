Repeatability of the top build
==============================

Clean sign-off runs 1 and 2 built the same commit at eight threads and gave two
different tops (setup +16.9 ps and +22.6 ps on the routed base in the flow's report).
Two builds of the release 1.1 sources were compared stage by stage to find the first
step that differs: top route 6 (``/work`` checkout, ``make top-eco`` at eight threads)
and clean sign-off run 3 (a clean clone, ``make signoff`` at eight threads), which read
the same input files at every stage.

Every result of the tile was equal byte for byte, but for the SPEF's ``*DATE`` line and
the date fields of the GDS. The top's results were equal through placement and differed
from the clock tree on::

    same 3_5_place_dp.odb
    same 3_place.odb
    same 3_place.sdc
    DIFF 4_1_cts.odb
    DIFF 5_1_grt.odb

The two clock-tree logs first part at the tree of ``u_regport/port_clock``, whose 45
sinks the builder clustered in two ways::

    top route 6          Fanout distribution for the current clock = 6:1, 8:2, 11:1..
    clean run 3          Fanout distribution for the current clock = 6:1, 7:1, 8:1, 12:1..

Stage by stage from one input database, each stage run twice:

====================================  =======  ======================================
stage and input                       threads  result
====================================  =======  ======================================
pin access, top route 5's clock tree  4 and 8  four equal databases
global route stage, the same          8        two equal databases
clock tree stage, top route 6's       2        two equal databases
placement
clock tree stage, the same            1        two equal databases
====================================  =======  ======================================

The clock tree stage differs at eight threads, although its input is equal, and repeats
in one thread. ``flow/top/pre_cts.tcl`` now sets one thread for that stage (commit
8b0c889), and also sorts the port registers by name rather than by their database
handles, whose order follows memory addresses. The change came after release 1.1's
clean run and is not part of release 1.1, and no clean run has built it yet. The
global route stage repeated at eight threads. The top's detailed route was not run
twice from one input, but the tile's repeated in both builds at eight threads.
