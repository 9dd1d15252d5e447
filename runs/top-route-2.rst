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

Sign-off
--------

``signoff run signoff/xcor_top.toml -j 8 --record`` on eco1 gave 24 passes and five
failures, SIGNOFF FAIL (the pending list was rewritten with these rows while the run was
going, after it had been read):

======================  =====================================================================
check                   result
======================  =====================================================================
slack                   setup -36.9 ps at SS, stage1_visibility_imag[17] to
                        stage2_imag_sum[35] in the solver's MAC (23 endpoints, -296 ps in all);
                        hold -4.9 ps at FF into u_vis_acc/u_port_gate's enable (one endpoint)
clocks                  port skew 55.5 ps at SS on u_solver/gain_data[30], clocked late (limit
                        47.05 ps); clock slew 37.3 ps at the registers, all within 60
parasitics              4 nets partly extracted: eco_port_scan_out[0], eco_port_scan_out[1]
                        and their input nets
power, ir               no result: the parasitics did not match the layout at
                        ``eco_output_scan_out\[0\]:A``
electrical              pass (the 337 pins of top route 1 are gone)
drc, lvs, routing       pass (0 router and 0 judged DRC markers)
bench, gatesim          16 of 16 and 24 of 24
coverage, mutants       100% of lines and branches; 30 of 30 and 20 of 20
======================  =====================================================================

The power, IR and parasitics failures have one cause: the ECO named the port buffers
and their nets after the ports, with bus brackets, which the extracted names do not
match. flow/top/eco.tcl now names them without brackets, and numbers the ties that
replace constant gates; that version has not been run. A sign-off run of the routed base
(before the ECO, ``--out build/signoff/top_base2``) passed power, IR (1.90% and 1.50%),
parasitics, routing and DRC, and failed slack (setup -8.6 ps, hold -10.6 ps), clocks (the
same gain_data[30] skew) and electrical (110 slew pins in the multipliers' constant nets
and the two unbuffered scan outputs), which the ECO mended.

Flat timing of eco1 (``make flat-timing``, one session a corner, 227 s and 4.2 GB at SS)
read the same setup and hold misses, +24.6 ps of hold into the tiles, +11.8 ps out of
them and +8.4 ps inside a tile at FF, and one net not fully annotated (the port net
above). The top checks (``make top-checks``) and the scan shift of all four chains pass
on eco1. The cells of the top's own logic: 38,296 synthesized, 46,655 placed with taps,
cell area 6,499 um2.

==========================  ===============  ===============  ================
figure                      top route 1      top route 2      top route 2 eco1
==========================  ===============  ===============  ================
setup WNS at SS             -49.5 ps         -8.6 ps          -36.9 ps
hold WNS at FF              -24.1 ps         -10.6 ps         -4.9 ps
slew pins over, SS          337              110              0
port skew                   61 ps            55.8 ps          55.5 ps
IR drop VDD / VSS           4.70% / 3.15%    1.90% / 1.50%    no result
==========================  ===============  ===============  ================

A second ECO round (``make top-eco2``) was started on eco1 and stopped unfinished to
leave time for this run; the setup miss it should address came from hold cells that the
first round put on the MAC's paths while its new nets had no parasitics.
