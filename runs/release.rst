.. ============================================================================
.. release.rst : release 1.0 of Algieba-BWCA
.. ============================================================================

====================
Release 1.0
====================

1 Status
========

Release 1.0 has not been made. It needs one ``make signoff`` from a clean
checkout with an empty build folder, for the frozen and the ECO design of
both levels (``make signoff`` runs the ECO's sign-off and flat timing after
the frozen design's), and ``signoff run --release`` on each level where all
four give SIGNOFF PASS. Neither has run. This record keeps a partial
rehearsal of that build, which found the lane ECO's stop described below.

2 Rehearsal from a clean clone
==============================

A clean clone of commit e710994 with an empty build folder ran
``make -j2`` on the ECO lane's views and the top's detailed route
(``build/bwca_lane_eco/views/bwca_lane.lef`` and
``build/bwca/results/asap7/bwca/base/5_2_drt.odb``), 2026-12-27, with the
committed thread counts, beside other runs on the same machine. The stages
ran at these times (the files' write times).

============================  =============  ===========================
Stage                         UTC            Result
============================  =============  ===========================
Lane, synthesis to route      04:36-05:13    0 markers
Lane, repair round, final,    05:13-05:54    views written
views
Lane ECO, placement           05:54-05:56    -
Lane ECO, route               05:56-06:45    0 markers
Lane ECO, repair              06:45-07:42    stopped, 169 markers
Top, synthesis                04:36-04:38    -
Top, floorplan to placement   05:54-06:14    after the lane's views
Top, tree                     06:14-06:30    -
Top, global route             06:30-06:43    -
Top, detailed route           06:43-         held, then stopped
============================  =============  ===========================

The lane ECO's repair met DRT-1231 on ``cap_write_data[64]``, routed every
signal net again and held 169 markers, the same count as the one-pass
rebuild of run F (run record "Element lane, kit update", section 12); the
stage stopped on them (``FLW-0983``), as the script at that commit did.
Its routed database was kept.
The top's detailed route was held (SIGSTOP) as soon as it started, since
the top ECO's clock round (run record "Top, kit update", section 7) needed
the memory at the same time, and the clone's make was then stopped. No
level of the rehearsal reached sign-off by make.

The repair's route now gets the frozen flow's clean-up routes before the
stage may stop (eco README, section 4, step 9). They were run on the
rehearsal's stopped lane ECO database with the new scripts
(``route_finish.tcl`` and ``eco/eco_finish.tcl`` by their ORFS run
commands, 2026-12-27, 8 threads, 28 minutes with the extractions): the
first clean-up route took the 169 markers to 80, 80, 80, 8, 8 and 0 in six
passes, the Vt swap took one driver, and setup read
+32.02 ps at SS (functional mode, raised rules). ``make eco-lane`` then
wrote the final report, GDS and views; ``eco/eco_check.py`` passed with
406 other cells changed (2.32%), the same counts as run F.

That clone's lane ECO was then signed off without recording
(``signoff run signoff/bwca_lane_eco.toml -j 4``, 2026-12-27)::

    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.032025, recorded as 0.084099 (within 0.0235)
    SIGNOFF FAIL bwca_lane_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

Every other check passed, DRC, LVS, routing, slack, clocks and electrical
among them. The recorded row is run E's, which was built stage by stage
with earlier scripts and keeps ``res_weight[10]`` resized; the rebuild
keeps 32.0 ps of setup at SS, over the 0 ps limit. The release run will
therefore record the rebuilt lane ECO's figures in place of run E's
(``--record``), and the top's ECO will read the rebuilt lane's views.

3 What the release run needs
============================

From the rehearsal's times, the clean build reaches the top's detailed
route about two hours in, and the lane ECO ends about three hours in. The
top's route chain (route, repair round, fix-up, join and skew passes took
between 20 and 60 minutes each in their own runs), its final stages, the
top ECO with its clock round (about two hours in section 7 of the top's
ECO record), four sign-off runs of 5 to 25 minutes and the project's
checks put the whole build at eight hours or more, beyond one working
session here. The build is left for a session that starts with it and
gives it the machine alone.
