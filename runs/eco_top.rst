.. ============================================================================
.. eco_top.rst : kit-update ECO of the top
.. ============================================================================

====================
Top, kit update
====================

1 Run
=====

The kit update was taken by ECO on the top's frozen routed database, the
sixth sign-off run's (top flow record, section 9), with the ECO lane of run
E of the run record "Element lane, kit update" (its views, GDS and sign-off
run). The stages of ``eco/eco.mk`` (``6_0_eco``, ``6_0_eco_route``,
``6_0_eco_repair``, then ``do-6_report do-gds``) were run by their ORFS run
commands in a work folder outside ``build/``, with ``ECO_START`` at the
frozen database and the kit update and ECO lane of that run, on
2026-12-26 and 2026-12-27: the placement stage at 3 threads, the rest at
12.

2 Placement stage
=================

The first attempt stopped in the legalization: two hold buffers that stood
flush with the edge of lane 0's pin field (a placement blockage of the
frozen floorplan) grew into it as BUFx3, stayed where they stood, and failed
the placer's check (``DPL-0004``, cells not in rows). The rows are now cut
at the database's own hard placement blockages, and a replacement that no
longer lies within its row segment is placed again (design review L-27).
The second attempt read::

    [INFO FLW-0971] bwca_lane: 4 instances take the master of .../bwca_lane.lef, whose abstract differs from the database's.
    [INFO FLW-0953] Replaced 16036 banned instances.
    [INFO FLW-0971] Legalizing 5421 of 16036 new or resized instances.
    [INFO FLW-0986] 22 of them stand in the 4 pin keep-out bands and leave them.
    [INFO FLW-0974] Placed 2500 in a gap beside them, 2127 by shifting other new cells, 672 by shifting neighbours and 122 by the detailed placer, which also moved 0 unchanged cells out of full rows. 756 other cells have moved.
    [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
    [INFO RSZ-0051] Resized 10 instances: 2 up, 0 up match, 0 down, 8 VT
    [INFO RSZ-0032] Inserted 220 hold buffers.

With the raised rules the frozen database read -21.4 ps of setup at SS and
-0.4 ps of hold; after the replacements -20.7 ps and -4.1 ps, and after
the stage's repair -10.0 ps of setup and +4.9 ps of hold at FF, with the
changed nets on placement estimates. ``eco/eco_check.py`` on the stage's
database counted 541 other cells added, 10 resized and 829 moved, 1,380
other cells changed (2.26% of 60,998, under 4%), no banned instance left
and no macro or pin moved.

3 Reroute
=========

``eco_route.tcl`` took the wires of 37,750 nets (331 clock nets and 26,008
signal nets touched by the ECO, and 11,411 signal nets of cells beside
them); the incremental global route had no overflow. The detailed router
went from 30,950 markers to 2,488 in two passes (about 30 minutes), then
stopped on a pin without an access point
(``u_gain.g_lane[0].sum_reg[0]/SI``), and the stage then routed every
signal net again from the guides, as it is written to do.
That route ended with 2,488 markers, the same count over its last 60
passes (``FLW-0956``), and the stage wrote its database with them
(design review L-28). The markers are net-to-net spacing, end-of-line and
shorts, about a fifth of them against the supply rails, most of them at
x 70 to 130 um and y 10 to 40 um. The standard cells fill 54.7% of that
area after the ECO, against 53.2% frozen, so the replacements did not
crowd it.

4 Repair
========

``eco_repair.tcl`` extracted the rerouted database with the raised rules:
-18.0 ps of setup at SS and -23.9 ps of hold at FF. Its repair added 36
buffers for 35 slew violations, changed 13 cells' threshold for setup and
buffered 12 hold endpoints, to +10.2 ps of setup and +1.8 ps of hold on
estimates. The reroute of its 272 nets stopped on a pin without an access
point of an untouched register (``u_gain.accumulator[3][3]/SE``), and the
stage again routed every signal net from the guides (17,571 markers after
the first pass, 1,922 after the second).
