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
both levels (``make signoff`` runs the ECO's sign-off, flat timing and the
ECO levels' own checks after the frozen design's), and ``signoff run
--release`` on each level where all four give SIGNOFF PASS. The release
build of section 2 started on 2026-12-27 and has not ended: it stopped at
the end of a working session, and goes on from its build folder (section
2.4). Section 3 keeps the earlier partial rehearsal.

2 Release build
===============

2.1 Checkout and command
------------------------

A clean clone of main at commit 608260a, with its ``build`` folder a
link to an empty folder, ran (2026-12-27, 10:51 UTC, no other flow run on
the machine, committed thread counts)::

    make -j3 SIGNOFF_ARGS=--record signoff-lane eco-lane top-final

as the first part of ``make signoff SIGNOFF_ARGS=--record``; the second
part runs ``make -j3 SIGNOFF_ARGS=--record signoff`` in the same clone and
build folder, which rebuilds only what is missing or older than its inputs.
The clone was brought forward twice while the build ran, each time with
the build stopped between stages and started again with the same command
(without ``signoff-lane``, which had passed):

- 12:17, to 22837e1: the top's route chain became one make target for
  each pass, and ``make checks-eco`` was added. The top's global placement
  and the lane ECO's route, both running, were stopped and run again; no
  stage that had ended was rebuilt, since the commits change only make
  files, which no stage names as an input.
- 14:18, to 8dc2e53: the top's first repair round had stopped after
  12 minutes with ``can't read "::env(LANE_VIEWS)"`` in ``clock_plan.tcl``
  (design review L-33); the top's stages now get ``LANE_VIEWS`` on the
  flow's command line. The round then ran again from the router's
  database.

2.2 Stages
----------

The stages ended at these times (the files' write times, UTC).

============================  =========  ==========================================
Stage                         Ended      Result
============================  =========  ==========================================
Lane, synthesis               10:52      -
Lane, placement               10:56      -
Lane, tree and global route   11:01      -
Lane, detailed route          11:28      -
Lane, hold round, fill        12:02      0 markers
Lane, final, GDS, views       12:05      views of one corner a session
Lane, sign-off                12:10      SIGNOFF PASS (section 2.3)
Top, synthesis                10:52      lane as a black box
Top, floorplan                12:08      after the lane's views
Top, placement                12:31      run again from 12:17
Top, tree                     12:41      -
Top, global route             12:51      -
Top, detailed route           14:13      17,487 -> 2,457 -> ... -> 0 markers
Lane ECO, placement           12:07      -
Lane ECO, route               12:53      run again from 12:17
Lane ECO, repair, clean-up    14:10      DRT-1231, 169 markers, clean-up -> 0
Lane ECO, final, views        14:13      ``eco_check.py`` passed, 2.32%
Top, repair round             15:13      0 markers; setup -0.05 ps, hold -2.50 ps
Top, fix-up pass              15:43      5 hold buffers, 3 resizes, 42 nets; 0 markers
Top, join pass                15:47      no split buffer at a lane's clock pin
Top, skew pass                16:17      16 clock stages, 109 cells; 0 markers
Top, final report, GDS        16:21      flow's setup +8.68 ps at SS
============================  =========  ==========================================

2.3 Results so far
------------------

The frozen lane's sign-off (``signoff run signoff/bwca_lane.toml
--record``, the build's own run)::

    SIGNOFF PASS bwca_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

It wrote the same 17 figures as the recorded run of 2026-12-26:
``runs/signoff.csv`` is unchanged, so the rebuilt lane equals the signed-off
one in every recorded figure (setup +65.7 ps, hold +10.0 ps and the rest of
the README's lane column). The lock check was not applicable because the
clone's parent folder held no copy of the locked limits; a link to them
was made for the later runs of this build. The ``--release`` run repeats
the lock check.

The lane ECO rebuilt as in the rehearsal (section 3): the repair's route
met DRT-1231 on ``cap_write_data[64]``, held 169 markers, and the
clean-up route took them to 0; setup +32.02 ps at SS with the raised rules
(functional mode), the same figure as the rehearsal's. ``eco_check.py``:
3,210 banned instances replaced, 0 left, 406 other cells changed (39
added, 2 resized, 366 moved; 2.32% against 4%), no macro or pin moved.

The top's detailed route ended with 0 markers after the same marker counts
as the sixth run's (17,487, 2,457, 1,515, 80, 5, 5, 0), at 8 threads. The
repair round made 3 clock stages (window 693.8 to 761.8 ps at SS), split
5 clock leaves, inserted 60 slew buffers and 563 hold buffers, resized 7
cells for setup and routed 10,068 nets again (one DRT-1231 fallback); the
sixth run's round had split 6 leaves, inserted 562 hold buffers and routed
10,069 nets.

2.4 Where the build stands
--------------------------

The first part ended at 16:21 with exit status 0, 5 h 30 min after it
started (with the two restarts of section 2.1): every frozen stage of both
levels, the lane's sign-off run and the lane's ECO with its views and
check are built. The flow's own figures at the passes' starts: after the
round setup -0.05 ps and hold -2.50 ps, after the fix-up pass +12.71 ps and
+3.50 ps (the sixth run's: +3.63 / -2.89 and +11.3 / +3.7 ps); the skew
pass planned its window at 717.8 to 785.8 ps at SS. These are the flow's
figures, not sign-off's.

The frozen top of this build was then signed off beside it, without
recording, in a folder of its own (``signoff run signoff/bwca.toml -j 14
--out /var/cache/bwca/rel2_try_top``, 16:29-16:46)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bwca: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +8.7 ps at SS, hold +4.6 ps at FF and power 156.49 mW; the
record check found every figure within 2% of the sixth run's row. The
lock and levels checks passed (the lane's run of this build).

Not yet run: the recorded sign-off of the frozen top, the project's checks of the
routed levels (``signoff-checks``), the top's ECO with its clock round, the
sign-off of both ECO levels, flat timing on them, ``make checks-eco``, the
hand-off views of this build, and ``signoff run --release``. The second
part is ``make -j3 SIGNOFF_ARGS=--record signoff`` in the same clone and
build folder (``/var/cache/bwca/rel2``); make rebuilds nothing that has
ended, and the sign-off runs, being phony targets, run again. If the
build folder is lost, the release build starts again from an empty one.

3 Rehearsal from a clean clone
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

4 What the release run needs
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
