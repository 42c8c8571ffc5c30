.. ============================================================================
.. README.rst : decisive implementation runs of both levels
.. ============================================================================

=============
Flow runs
=============

1 Runs
======

Each decisive run of the two levels is listed below. Setup is taken at the
slow corner and hold at the fast corner, with the flow SDC of the level.
Slack before the clock tree is with ideal clocks, so hold is not timed
there. The routed lane's slack is that of global route, and its DRC count
that of the detailed router after its third pass, which was still running.
Area is the standard-cell area without macros.

================  ==================  =========  ====  =========  ========  =====  =========
Run               Stage reached       WNS        TNS   Worst      Overflow  DRC    Area
                                                       hold
================  ==================  =========  ====  =========  ========  =====  =========
Lane, 16 chains   detailed placement  +108.7 ps  0     -          -         -      1,828 um2
Top, 16 chains    detailed placement  +69.6 ps   0     -          -         -      6,787 um2
Lane, routed      detailed route      +72.0 ps   0     -26.1 ps   0         430    2,162 um2
Top, 32 chains    detailed placement  +82.7 ps   0     -          -         -      6,944 um2
================  ==================  =========  ====  =========  ========  =====  =========

The first two rows are the earlier runs, before the scan ports were
widened. The records of the others are these.

===================  ==========================================================
Record               Content
===================  ==========================================================
trial_synthesis.rst  cell counts per unit and level, lane-count decision
mutants.rst          mutant survivors and the tests added for them
lane_route.rst       memory clocks, repair after the tree, global route
top_place.rst        chain allocation, placement, clock-tree trial
===================  ==========================================================

2 Pictures
==========

``make pictures`` writes ``bwca_lane.png`` and ``bwca.png`` from the latest
database of each level, named by ``LANE_PICTURE_STAGE`` and
``TOP_PICTURE_STAGE`` (``6_final`` unless given). The pictures kept here
show the lane at global route and the top at detailed placement.
