Clean sign-off run 5: release 1.1 from an empty cache
=====================================================

``make signoff RECORD=1`` ran in a clean clone of 4911576, the layout sources of release
1.1, with an empty ``build/`` and eight threads (``NUM_CORES = 8``), on seven cores while
clean sign-off run 4's last part used the others. It started at 19:45. At 21:05, before
any sign-off of the top, the clone was brought to 2750a97, which changes no stage input
and empties the pending list that the top's sign-off reads.

The run rebuilt every stage of both levels in one go and came to the same layouts as
clean sign-off run 4, which was built in five parts across several commits. Its DEFs equal
run 4's byte for byte:

==================  ==============  ======================================================
database            finished        against clean sign-off run 4
==================  ==============  ======================================================
tile, 6_final       20:31           same DEF
top, 1_synth        20:32           same netlist (``1_2_yosys.v``)
top, 4_cts          20:47           same database
top, base           21:27           same DEF (routed, 0 violations)
top, eco1           22:18           same DEF
top, eco2           22:44           same DEF
top, eco3           23:11           same DEF
top, eco4           23:44           same DEF, the same three delay cells of port_hold.tcl
==================  ==============  ======================================================

Both sign-offs passed, with the same figures as clean sign-off run 4's part 5, and
``--record`` wrote runs/signoff.csv with no change::

    SIGNOFF PASS xcor_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xcor_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================  ===========  ===========  ===============================================
step               started      minutes      result
=================  ===========  ===========  ===============================================
tile_layout        19:45        46           pass
tile_views         20:31        1            pass
tile_checks        20:31        1            pass
tile_bitslice      20:32        0            pass
tile_scan          20:32        1            pass
tile_signoff       20:33        8            SIGNOFF PASS, 27 checks
tile_view_check    20:41        1            pass
top_layout         20:31        193          pass, synthesis to eco4
top_checks         23:44        0            pass, 1,010 hold cells
top_scan           23:44        2            pass
top_signoff        23:46        32           SIGNOFF PASS, 29 checks
flat_timing        00:18        5            pass
four_state         00:23        1            pass
check_tests        00:24        10           pass, 13, 4, 3 and 4 cases
views              00:33        10           pass, 21 files, 17 read-backs
top_view_check     00:43        0            pass, 0.0 ps over 687 figures
=================  ===========  ===========  ===============================================

The run ended at 00:43 with 16 steps passed and none failed. Flat timing annotated all
303,660 nets and read setup +20.9 ps and hold +15.1 ps at SS, and setup +167.0 ps and
hold +6.9 ps at FF. ``signoff run --release`` was not run on this run's databases.
