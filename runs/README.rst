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
there. Slack after detailed routing is from extraction.

==========================  ==================  =========  =======  =========  ========  =====  ==========
Run                         Stage reached       WNS        TNS      Worst      Overflow  DRC    Cell area
                                                           (ns)     hold                         (um2)
==========================  ==================  =========  =======  =========  ========  =====  ==========
Lane, 16 chains             detailed placement  +108.7 ps  0        -          -         -      -
Top, 16 chains              detailed placement  +69.6 ps   0        -          -         -      -
Lane, macros abutted        detailed route      +72.0 ps   0        -26.1 ps   0         2      -
Top, 32 chains              detailed placement  +82.7 ps   0        -          -         -      -
Lane, macros apart          GDS, hold ECO       +25.6 ps   0        +9.3 ps    0         0      -
Top, routed lane            GDS                 -111.2 ps  -4.2     -71.6 ps   0         0      -
Lane, macro grids           GDS, repair         +49.7 ps   0        +9.5 ps    0         0      2,164
Lane, balanced gates        GDS, repair         -76.9 ps   -0.46    +5.2 ps    0         0      2,147
Top, lane branch            post-route repair   -101.7 ps  -1.06    -76.1 ps   0         -      -
Top, balanced on GR         see top_route.rst   -96.8 ps   -2.91    -75.2 ps   0         -      -
Lane, repaired again        GDS, repair         +65.7 ps   0        +10.0 ps   0         0      2,146
Top, views read back        GDS, repair         -13.1 ps   -0.02    -27.7 ps   0         1,689  7,997
Top, second repair round    GDS, two rounds     +16.2 ps   0        +6.1 ps    0         1,086  8,080
Top, slew ECO               GDS, Vt swap        +16.2 ps   0        +6.1 ps    0         1,086  8,080
Top, closing round          GDS, clock plan     +15.6 ps   0        -1.7 ps    0         840    8,353
Top, pin fields free        GDS, round and fix  +11.3 ps   0        +3.7 ps    0         0      8,276
Top, lanes joined, skew     GDS, two passes     +10.6 ps   0        +3.5 ps    0         0      8,298
Lane, release build         GDS, repair         +65.7 ps   0        +10.0 ps   0         0      2,146
Top, release build          GDS, four passes    +8.7 ps    0        +4.6 ps    0         0      8,284
Lane ECO, release build     GDS, ECO            +32.0 ps   0        +6.6 ps    0         0      2,198
Top ECO, release build      GDS, ECO, clock     +8.2 ps    0        +3.8 ps    0         0      8,615
Top, gain repair            global route        -42.9 ps   -0.69    -39.9 ps   0         -      -
Top, gain repair            detailed route      -71.5 ps   -        -25.8 ps   0         0      -
Lane, range repair          GDS, repair         +11.1 ps   0        +9.6 ps    0         0      2,219
Top, range repair           placement, repair   +0.1 ps    0        -          -         -      -
==========================  ==================  =========  =======  =========  ========  =====  ==========

The first two rows are the earlier runs, before the scan ports were
widened. The lane rows from "macros apart" on, the "routed lane" row and
the last row give the sign-off runs' slack at GDS. The "lane branch" and
"balanced on GR" rows are the top's slack after detailed route and at
global route, from runs that were stopped (top_route.rst). The DRC column
counts the router's own markers; the last row's 1,689 are left from a
reroute that stalled (top_route.rst, section 4), and the sign-off's DRC
and routing checks passed on that run. The "second repair round" row is
the top's second sign-off run, on the database of that round (SIGNOFF
OPEN, 43 pins over the slew limit at SS after its full reroute,
top_route.rst, section 5), and the "slew ECO" row the third, after 38
drivers took the SLVT version of their cell (SIGNOFF FAIL on 19 pins of
slew at FF, section 6). The "closing round" row is the fourth, after the
clock plan and the buffering of the lanes' inputs (SIGNOFF FAIL on routing,
DRC, LVS and hold at the entry to lane 0, flat skew 69.0 ps at SS,
section 7). The "pin fields free" row is the top built again from its
synthesis with no cells under the lanes' pin fields, one repair round and
a fix-up pass, and its fifth sign-off run (SIGNOFF PASS, flat skew 104.3 ps
at SS, section 8). The "lanes joined, skew" row is that database after a
join pass (the split buffers in front of lanes 2 and 3 taken out) and a
skew pass (a clock plan for the frozen and the kit-update ECO's case, hold
repair), and its sixth sign-off run (SIGNOFF PASS, flat skew 66.5 ps at SS,
section 9). The four "release build" rows are the levels that ``make
signoff`` rebuilt from a clean checkout for release 1.0, each with its
recorded sign-off run (SIGNOFF PASS on all four; the ECO rows with the kit
update's raised parasitics; release.rst). The cell area is the sign-off's
standard-cell area without macros, where one was run. The "gain repair"
rows are the top with the repaired gain unit at global route and after its
detailed route, the latter read by the repair round on its own extraction
before it changed anything (TNS not printed there), in the build that lays
out the repair (gain_repair.rst, section 2). The "range repair" rows are
the lane with the second repair, widened, and its recorded sign-off run
(SIGNOFF PASS), and the top's first placement with that repair, which read
-467.1 ps before its repair and was replaced by a build with the preset
registered (gain_repair.rst, section 3).

The records of the runs are these.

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
eco_lane.rst         the lane's kit-update ECO: bans, legalization, reroute
eco_top.rst          the top's kit-update ECO on the sixth run's database
                     and its clock round
views.rst            the hand-off views of both levels, frozen and
                     kit-update ECO
release.rst          release 1.0: the release build from a clean clone, its
                     sign-off and release runs, and an earlier rehearsal
gain_repair.rst      the gain unit's saturation repair, its bench runs and
                     the layout build of the repaired design
recovery.rst         release 1.1 (deferred, flow at 56a02ca): release 1.0's
                     measured hold cells and the recovery's figures
lane_tree.rst        release 1.1 (deferred): the lane's shallow tree trials
top_trials.rst       release 1.1 (deferred): the top's tree and global-route
                     trials
===================  ==========================================================

The sign-off runs write their figures to ``signoff.csv`` (``signoff run
--record``).

2 Pictures
==========

``make pictures`` writes one picture of the lane and three of the top from
the latest database of each level, named by ``LANE_PICTURE_STAGE`` and
``TOP_PICTURE_STAGE`` (``6_final`` unless given). The lane's picture is
drawn by KLayout, and the top's by ``scripts/layout_maps.py`` from the facts
that ``scripts/layout_facts.tcl`` reads out of the database. Each PNG of the
top names its stage, commit and date in its comment. The pictures are listed
in this table.

===================  ==========================================================
File                 Contents
===================  ==========================================================
bwca_lane.png        the lane's macros, cells and wires on M1 to M4
bwca.png             standard-cell area over the area free of macros, in bins
                     of 2.16 um (eight rows), white for 0 to dark blue for
                     100%, with each lane's own cells and macros drawn inside
                     its green outline
bwca_clocks.png      each clock sink of the top at its late arrival of the
                     rising edge at the slow corner, on the routed SPEF,
                     ``clk_core`` from blue to red and ``clk_stream`` from dark
                     to light purple, the clock pins of the lanes and
                     memories as framed squares
bwca_congestion.png  usage over capacity of every gcell after global routing,
                     summed over M2 to M7, white for 0 to dark red for 100%
                     and purple above, macros and lanes in grey
===================  ==========================================================

The pictures kept here show the routed top of the release build (run
record "Release 1.0", section 2) with its routed lanes, made in that build's
clone on 2026-12-27. The table below gives the figures that ``make
pictures`` printed for them.

======================================  ==========================
Figure                                  Value
======================================  ==========================
Placeable bins above 90% density        5.3%
``clk_core`` late arrival, top          765 to 834 ps
registers
``clk_core`` late arrival, clock pins   388 to 631 ps
of the lanes and memories (7)
``clk_stream`` arrival, registers       187 to 240 ps
Open gcells above 80%, above 90%,       2.4%, 0.6%, none
above 100%
======================================  ==========================

The lanes' clock pins are reached about 300 ps before the top's registers,
which leaves the lanes' own insertion delay to close the difference. A bin's
density counts each cell in the bin of its centre, so single bins read up to
120%.
