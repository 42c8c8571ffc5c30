.. ============================================================================
.. release.rst : release 1.0 of Algieba-BWCA
.. ============================================================================

====================
Release 1.0
====================

1 Status
========

Release 1.0 is the state of commit e53acf1, built and signed off by the
release build of section 2: ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout with an empty build folder, 2026-12-27, which rebuilt the
frozen and the kit-update ECO design of both levels and ran their sign-off
runs, flat timing and the project's own checks. Every level of both designs
gives SIGNOFF PASS in the build's recorded run and with ``signoff run
--release``:

================  ======================  ======================  ===============
Level             Recorded run (make)     ``--release``           Own checks
================  ======================  ======================  ===============
bwca_lane         PASS, 27 passed         PASS, 28 passed         pass
bwca              PASS, 29 passed         PASS, 30 passed         pass
bwca_lane_eco     PASS, 29 passed         PASS, 30 passed         pass
bwca_eco          PASS, 30 passed         PASS, 31 passed         pass
================  ======================  ======================  ===============

The build ran as three make invocations in one clone and build folder
(section 2.1), on commits that changed only make files and records, for
10 h 14 min of make time in all. The recorded figures of all four levels
are in ``runs/signoff.csv``; the README's table takes every figure from
this build. Section 3 keeps the earlier partial rehearsal.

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
Top ECO, placement            17:11      15,856 banned instances replaced
Top ECO, route                18:21      37,523 nets; 29,990 -> 2,298 -> 1,411 ->
                                         59 -> 2 -> 2 -> 0 markers
Top ECO, repair, clean-up     20:33      DRT-1231 twice; 398 markers, clean-up -> 0;
                                         setup -6.5 ps at SS, raised rules (flow)
============================  =========  ==========================================

The make run was then stopped at 20:44, ten minutes into the top ECO's
clock round, so that the frozen top's release run could have the machine's
memory (section 2.3); the round's database is written last, so nothing
that had ended was lost. The ECO part started again at 21:01 in the same
clone with::

    make -j3 SIGNOFF_ARGS=--record signoff-eco

which goes on from the clock round; ``signoff-eco`` leaves out the frozen
sign-off runs and checks that had ended.

============================  =========  ==========================================
Stage                         Ended      Result
============================  =========  ==========================================
Top ECO, clock round, fill    21:29      no clock stage needed; 313 cells, 1,911
                                         nets; 4,209 -> 460 -> 363 -> 5 -> 0 markers
Top ECO, final report, GDS    21:32      -
ECO checks                    21:33      ``eco_check.py`` passes on both levels
Lane ECO, sign-off (recorded) 21:35      SIGNOFF PASS, 29 passed
Top ECO, sign-off (recorded)  21:50      SIGNOFF PASS, 30 passed
Flat timing, ECO levels       21:53      pass, skew 69.2 ps at SS
``make checks-eco``           22:03      pass
============================  =========  ==========================================

The make run ended at 22:03 with exit status 0.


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

The frozen top's release run was first started beside the top ECO's route
(``-j 6``) and stopped five minutes in: the route took 25 GB, the machine
had 5 GB left, and it has no swap. It ran alone once the top ECO's repair
had ended (``-j 14 --out`` a folder of its own, 20:44-21:01)::

    SIGNOFF PASS bwca: 30 passed; not applicable: frozen, antenna, rebuilt, faults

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

The lane ECO's hand-off views (``make views-lane VIEWS_VARIANT=eco``) were
written in the clone at 21:02-21:04.

The top ECO of this build replaced 15,856 banned instances (16,036 on the
stage-by-stage top ECO, whose frozen top had one more split clock leaf and
another skew plan). Its reroute took the wires of 37,523 nets (335 clock
nets, 25,802 signal nets touched by the ECO and 11,386 beside them) and
ended with 0 markers in 70 minutes, without a stop. Its repair (extraction
with the raised rules: -17.7 ps of setup at SS; 25 slew buffers, 10 hold
buffers, 10 resizes; +11.1 ps and +1.2 ps on estimates) routed 278
nets again, stopped on a pin without an access point
(``u_record_fifo.mem[82]$_DFFE_PP_/SI``), routed every signal net again
and stalled at 398 markers for 60 passes; the clean-up route met the same
stop once more (``u_gain.accumulator[3][3]$_DFF_P_/SE``, 54 nets around it
routed again) and took the markers to 257, 240, 240, 11 and 0. The flow
then read -6.5 ps of setup at SS with the raised rules (function mode);
the clock round that follows repairs setup with a 10 ps margin. Its clock
plan, made in the ten minutes before the stop, found the top's registers at
731.7 to 800.5 ps at SS and the lanes' at 739.9 to 787.1 ps, inside the
74 ps window, so it added no clock stage (the stage-by-stage top ECO's
round had added four).

The clock round then repaired setup and hold with the banned cells barred
(313 new, resized or moved cells; 1,911 nets routed again, 1,286 of them
beside the changes) and routed with 0 markers in 27 minutes, no pin
without an access point this time. ``eco/eco_check.py`` on the top ECO's
final database against the frozen one::

    Banned instances replaced              15856  15856 required
    Banned instances remaining                 0  0 allowed
    Other cells added                        891
    Other cells resized                       25
    Other cells moved                        830
    Other cells changed                     1742  under 2432 (4%)
    Other cells changed, % of frozen        2.86  under 4%
    Macros moved or changed                    0  0 allowed
    Pins moved or changed                      0  0 allowed

and on the lane ECO the same counts as in the first part (406 other cells,
2.32%). Sign-off's own change counts for the top ECO: 891 added, 0
removed, 15,881 resized and 8,764 moved (replacements included).

The make run's ECO sign-off runs::

    SIGNOFF PASS bwca_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bwca_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The lane ECO's run wrote the same figures as the run ahead of it. The top
ECO's renewed its row from the stage-by-stage top ECO's: setup +8.2 ps at
SS (+6.4 before), hold +3.8 ps at FF (+4.3), power 157.33 mW (157.41), cell
area 8,615.4 um2 (8,647.6), wire length 540,872 um (541,452). Its other
figures: clock slew 53.2 ps at TT, port skew 36.1 ps at SS, IR drop 1.54%,
0 router markers, DRC, LVS and the frozen table (logic, ports, pins, pin
order, outline) pass, 61,701 placed cells, gate-level runs 22 of 22,
mutants 29 of 30 and 18 of 20. Flat timing across both ECO levels
(``make check-flat-timing`` on their sign-off outputs) passes with setup
+8.2 ps at SS, hold +0.3 ps at FF, and core clock skew 69.2 ps at SS,
67.4 ps at TT and 71.2 ps at FF. ``make checks-eco``: SLVT 0.18% in the lane
(32 of 17,535 cells) and 0.44% in the top (269 of 61,701), scan shift 3 of
3 and 32 of 32 chains through the frozen chain lists, idle standard-cell
power 3.98 mW, 10.4% of the workload's 38.30 mW.

``make views-top VIEWS_VARIANT=eco`` wrote the top ECO's hand-off views
in the clone (21:50-21:55), the SDC check passing on both modes; the slow
view gives the top's registers 158.6 / 662.3 / 800.4 ps of insertion
(min / mean / max).

The top ECO's release run, started once the make run's top ECO sign-off
had recorded its figures (``signoff run signoff/bwca_eco.toml --release
-j 12 --out`` a folder of its own, 22:04-22:22)::

    SIGNOFF PASS bwca_eco: 31 passed; not applicable: antenna, rebuilt, faults

With it, all four levels give SIGNOFF PASS with ``--release``.

2.4 What the build showed
-------------------------

- Under ``make -j3``, flat timing had started beside the lane's sign-off
  run; it now waits for the top's run (design review L-34).
- The top's route chain had never run under make before this build
  (``LANE_VIEWS``, design review L-33).
- The pin-access stop DRT-1231 came again in the lane ECO's repair and
  twice in the top ECO's; each time the clean-up route took the markers to
  0 (design review L-32, L-35).
- A top sign-off run (about 17 GB) and a top detailed route (about 26 GB)
  do not fit beside each other in the machine's 47 GB without swap; the
  release runs of the tops waited for the routes.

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

4 Durations
===========

==================================  ===================  ============
Invocation                          UTC, 2026-12-27      Make time
==================================  ===================  ============
First part, three commits           10:51-16:21          5 h 30 min
Second part (after a 3-minute       17:01-20:44          3 h 42 min
start that was stopped)
ECO part, ``signoff-eco``           21:01-22:03          1 h 02 min
==================================  ===================  ============

The release runs with ``--release`` ran beside the make run or between its
invocations (section 2.3), and the hand-off views in the same clone.
