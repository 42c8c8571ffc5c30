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
there. Slack after detailed routing is from extraction. Area is the
standard-cell area without macros.

=====================  ==================  =========  ====  =========  ========  =====
Run                    Stage reached       WNS        TNS   Worst      Overflow  DRC
                                                            hold
=====================  ==================  =========  ====  =========  ========  =====
Lane, 16 chains        detailed placement  +108.7 ps  0     -          -         -
Top, 16 chains         detailed placement  +69.6 ps   0     -          -         -
Lane, macros abutted   detailed route      +72.0 ps   0     -26.1 ps   0         2
Top, 32 chains         detailed placement  +82.7 ps   0     -          -         -
Lane, macros apart     GDS, hold ECO       +25.6 ps   0     +9.3 ps    0         0
Top, routed lane       GDS                 -111.2 ps  -4.2  -71.6 ps   0         0
=====================  ==================  =========  ====  =========  ========  =====

The first two rows are the earlier runs, before the scan ports were
widened. The last two rows give the sign-off runs' slack at GDS, the top's
TNS in nanoseconds. The records of the runs are these.

===================  ==========================================================
Record               Content
===================  ==========================================================
trial_synthesis.rst  cell counts per unit and level, lane-count decision
mutants.rst          mutant survivors and the tests added for them
lane_route.rst       stacked macros, hold ECO, router patches, hand-off views
top_place.rst        chain allocation, placement, clock-tree trial
top_route.rst        the top's clock tree against the lanes, global route
signoff.rst          the sign-off runs of both levels and the own checks
idle_power.rst       idle power by level and clock tree, against sign-off
===================  ==========================================================

The sign-off runs write their figures to ``signoff.csv`` (``signoff run
--record``).

2 Pictures
==========

``make pictures`` writes ``bwca_lane.png`` and ``bwca.png`` from the latest
database of each level, named by ``LANE_PICTURE_STAGE`` and
``TOP_PICTURE_STAGE`` (``6_final`` unless given). The pictures kept here
show both levels at GDS.
