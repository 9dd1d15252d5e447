Top route 2: new power grid and the first ECO round
==================================================

The top was rebuilt from its floorplan with the grid of top route 1's record (M7 straps
at 5.4 um, M8 and M9 straps 2.0 um wide at 6.0 um, bumps at 30 um), then routed, filled
and streamed (eight threads), and ``flow/top/eco.tcl`` ran its first round (variant
eco1) on the routed database. A first try at 2.0 um straps 0.5 um apart was stopped
before routing: from 1 um up the M8 and M9 spacing table asks 1 um between long straps.

The rebuild routed with no violation and no global-route overflow; the flow's own final
report read setup -8.6 ps and TNS -40.0 ps at SS. A sign-off run of the routed base with
``--only ir`` passed before the ECO, with 1.90% on VDD and 1.50% on VSS (13.3 mV and
10.5 mV at the east end, against 4.70% and 3.15% in top route 1).

The ECO round replaced 5 gates of constants by ties and gave 689 tie loads ties of their
own, buffered ``scan_out[0]`` and ``scan_out[1]``, split 2 clock leaf nets, delayed the
clocks of ``in_ready`` and ``accepted`` (38.5 and 40.2 ps ahead of the port registers'
mean) and buffered 15 nets over the slew limit; 6,382 cells were new or resized and
5,601 nets were routed again. The router stopped once with DRT-1231 on two pins beside
new cells whose nets had kept their wires::

    [ERROR DRT-1231] Pin u_ingest/bus_set\[192\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin g_column\[3\].u_stop/east_set\[121\]$_DFF_P_/SE does not have access point

The script now reads such pins back from its log, removes their nets' wires and routes
again, which the second attempt did.

SIGNOFF_RESULT
