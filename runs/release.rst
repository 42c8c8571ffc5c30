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
build of section 2 started on 2026-12-27 in a clean clone. Its frozen
design is complete: both frozen levels give SIGNOFF PASS in the build's
recorded runs, every project check and flat timing pass, and the frozen
lane gives SIGNOFF PASS with ``--release``. The lane ECO gives SIGNOFF PASS
recorded and with ``--release``. The top's ECO was still being built when
this record was written (section 2.4). Section 3 keeps the earlier partial
rehearsal.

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

The second part started on 2026-12-27 at 17:01 in the same clone and build
folder, brought forward to af89bd1 (records and README only), with::

    make -j3 SIGNOFF_ARGS=--record signoff

Two minutes in it was stopped: ``signoff-checks`` had started beside the
lane's sign-off run, and its flat timing would have read the top's
sign-off outputs before the top's run had written them (design review
L-34). The clone was brought forward to e53acf1, which moves flat timing,
idle power and their test into ``signoff-flat`` after ``signoff-top``, and
the same command started again at 17:04. Only the lane's sign-off run, the
top ECO's placement and the first project checks had begun; each ran again
from its start.

2.2 Stages
----------

The first part's stages ended at these times (the files' write times, UTC).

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

The second part's stages ended at these times (UTC; the sign-off runs' own
logs, and the files' write times).

============================  =========  ==========================================
Stage                         Ended      Result
============================  =========  ==========================================
Lane, sign-off (recorded)     17:08      SIGNOFF PASS, 27 passed
Top, sign-off (recorded)      17:30      SIGNOFF PASS, 29 passed
Project checks, routed        17:10      every check passes, each test rejects its
levels                                   bad input
Flat timing, idle power,      17:49      pass, each test rejects its bad input
their tests
Top ECO, placement            17:11      -
Top ECO, route                (running)
============================  =========  ==========================================

2.3 Results
-----------

First part. The frozen lane's sign-off (``signoff run
signoff/bwca_lane.toml --record``, the build's own run)::

    SIGNOFF PASS bwca_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

wrote the same 17 figures as the recorded run of 2026-12-26:
``runs/signoff.csv`` came out unchanged, so the rebuilt lane equals the
signed-off one in every recorded figure. The lock check was not applicable
there, because the clone's parent folder held no copy of the locked
limits; a link to them was made for the later runs.

The lane ECO rebuilt as in the rehearsal (section 3): the repair's route
met DRT-1231 on ``cap_write_data[64]``, held 169 markers, and the
clean-up route took them to 0; setup +32.02 ps at SS with the raised rules
(functional mode). ``eco_check.py``: 3,210 banned instances replaced, 0
left, 406 other cells changed (39 added, 2 resized, 366 moved; 2.32%
against 4%), no macro or pin moved.

The top's detailed route ended with 0 markers after the same marker counts
as the sixth run's (17,487, 2,457, 1,515, 80, 5, 5, 0), at 8 threads. The
repair round made 3 clock stages (window 693.8 to 761.8 ps at SS), split
5 clock leaves, inserted 60 slew buffers and 563 hold buffers, resized 7
cells for setup and routed 10,068 nets again (one DRT-1231 fallback); the
sixth run's round had split 6 leaves, inserted 562 hold buffers and routed
10,069 nets. The flow's figures at the passes' starts: after the round
setup -0.05 ps and hold -2.50 ps, after the fix-up pass +12.71 ps and
+3.50 ps; the skew pass planned its window at 717.8 to 785.8 ps at SS; the
final report read setup +8.68 ps. These are the flow's figures, not
sign-off's.

Second part, frozen design. The make run's recorded sign-off runs::

    SIGNOFF PASS bwca_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS bwca: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's run again left ``runs/signoff.csv`` unchanged. The top's run
renewed the top's row from the sixth run's: setup +8.7 ps at SS (+10.6 ps
before), hold +4.6 ps at FF (+3.5), power 156.49 mW (156.51), cell area
8,284.1 um2 (8,298.1), wire length 538,603 um (539,389); its other figures
are the same. The main figures of both frozen levels:

==================================  ==================  ==================
Figure                              bwca_lane           bwca
==================================  ==================  ==================
Setup, SS; hold, FF                 +65.7 ps; +10.0 ps  +8.7 ps; +4.6 ps
Clock slew (TT); port skew (SS)     49.1 ps; 12.1 ps    47.2 ps; 35.7 ps
Sign-off size figure (cells)        13,633 (14,392)     42,004 (44,239)
Placed cells                        17,496              60,810
Static IR drop                      0.66%               1.53%
Router markers, DRC, LVS            0, pass, pass       0, pass, pass
Power at TT, workload               32.83 mW            156.49 mW
Gate-level runs                     22 of 22            22 of 22
Mutants, all and control            28 of 30, 16 of 20  29 of 30, 18 of 20
Coverage, lines and branches        100%, 97.8%         100%, 98.6%
==================================  ==================  ==================

The project's checks of the routed levels (``signoff-checks``): the
four-state reset run passes (4,000 ``clk_stream`` edges after release);
SLVT 0.17% in the lane (29 of 17,496 cells) and 0.41% in the top (249 of
60,810); the outline check passes (1.6000, 4 lanes, 23 macros, 52.13%
starting utilization); scan shift 3 of 3 chains in the lane and 32 of 32
in the top; the floorplan and scan targets pass on both levels; and every
test rejects its bad input. ``signoff-flat``: flat timing across both
levels passes with setup +8.7 ps at SS and hold +1.4 ps at FF, core clock
skew 64.2 ps at SS, 56.0 ps at TT and 59.0 ps at FF (limit 80 ps); idle
standard-cell power 3.83 mW, 10.2% of the workload's 37.40 mW (limit
15%); the flat timing and idle power tests reject their bad inputs.

``signoff run --release`` on the frozen lane (``-j 4 --out`` a folder of
its own, 17:14-17:21)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bwca_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The frozen top's release run (``-j 6``) was stopped five minutes in: with
the top ECO's route beside it (25 GB) the machine had 5 GB left, and the
machine has no swap. It runs once the top ECO's routes have ended.

``make views`` in the clone (17:38-17:47) wrote the frozen hand-off views
of both levels, the SDC check passing on each mode's file; the lane's
views equal the earlier ones in every figure of the integration notes, and
the top's give 545.7 to 833.7 ps of ``clk_core`` insertion at SS. ``make
pictures`` drew the committed pictures from this build's top.

Second part, ECO design. The lane ECO, built in the first part, was
signed off in the clone ahead of the make run's own ECO sign-off, so that
its release run could start early (``signoff run
signoff/bwca_lane_eco.toml --record -j 4 --out`` a folder of its own,
17:40-17:47)::

    SIGNOFF PASS bwca_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It recorded the rebuilt lane ECO's figures in place of run E's: setup
+32.0 ps at SS (+84.1 before), hold +6.6 ps at FF (+1.3), power 32.96 mW,
cell area 2,197.6 um2, wire length 157,028 um; clock slew 54.0 ps at TT,
port skew 13.5 ps at SS, IR 0.66%, 0 router markers, the frozen table's
five items unchanged, and sign-off's change counts 39 added, 0 removed,
3,212 resized, 2,590 moved. Its release run (``-j 4``, 17:49-17:57)::

    SIGNOFF PASS bwca_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

2.4 Where the build stands
--------------------------

At 18:00 the make run was in the top ECO's reroute (its first stage after
placement), and the top ECO's repair, clock round, final stages and both
ECO sign-off runs, flat timing on the ECO levels and ``make checks-eco``
were still to run. The frozen top's ``--release`` run and the top ECO's
follow them. Make rebuilds nothing that has ended; the sign-off runs, being
phony targets, run again.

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

From the stage-by-stage top ECO's times (run record "Top, kit update",
sections 3, 4 and 7): reroute about 1 h 40 min, repair about 1 h, clock
round with its clean-up about 2 h 20 min, then final stages, two sign-off
runs (about 10 and 22 minutes), flat timing and ``make checks-eco``. The
second part of the build therefore ends about six hours after it started,
and the two ``--release`` runs of the top follow it, each alone beside the
other or the make run, since a top sign-off run takes about 17 GB and the
top's detailed routes about 26 GB of the machine's 47 GB.
