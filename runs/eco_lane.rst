.. ============================================================================
.. eco_lane.rst : kit-update ECO of the element lane
.. ============================================================================

==========================
Element lane, kit update
==========================

1 Runs
======

The kit update was taken by ECO on the lane's frozen routed database
(``6_final.odb`` with its SDC and SPEF). Two lanes were used. The first run
was made on 2026-12-25 with the stage's scripts of commit 22d2159, by
``make eco-lane NUM_CORES=4``, on the lane as the flow had written it that
day. The later runs were made on 2026-12-26 on a copy of the balanced lane
(the balanced tree of the run record "Element lane, routed"), with the
ECO stage run under ORFS as ``eco/eco.mk`` runs it, at 3 threads, from the
commits named below. The kit update of section 2 was written again for
them and came out the same.

===========  ==============  ===================================================
Commit       Lane            Change to the stage
===========  ==============  ===================================================
22d2159      first           detailed placer for every replacement, touched
                             nets routed again
c1ad39a      balanced        replacements placed in their rows
abd1eb0      balanced        every signal net routed again
b33e919      balanced        full rows give up the cells whose nets reach
                             highest
20da3a7      balanced        touched nets routed again, markers every pass
===========  ==============  ===================================================

Every figure below names its run by the commit. The first run is kept for
comparison, and the lanes differ in their hold buffers (2,304 against
2,047), so its counts are not those of the balanced lane.

2 Kit update
============

``eco/kit_update.py`` read the installed platform and printed the bans and
the raised capacitance. The bans of the weakest drive are these, with the
figures of the LVT flavor. The SRAM, RVT and SLVT flavors of the same five
cells are banned as well, and so are 32 other SLVT sequential cells, each
replaced by its LVT twin (52 cells in all).

=============  ==================  ==========  ==========  ====================
Family         Banned              R (kohm)    Area (um2)  Replacement
=============  ==================  ==========  ==========  ====================
BUF            BUFx2               1.526       0.07290     BUFx3
CKINVDC        CKINVDCx5p33        0.613       0.32076     CKINVDCx6p67
HB             HB1xp67             4.560       0.05832     HB2xp67
ICG            ICGx1               2.890       0.26244     ICGx2
INV            INVxp33             9.162       0.04374     INVxp67
=============  ==================  ==========  ==========  ====================

The capacitance per micron of M2 to M7 and of the two default wires was
raised by 10% in ``setRC.tcl``, and the coupling and fringe columns of 1,845
rows of the extraction rules by the same factor.

==============  ============  ============  =========
Layer           Kit (fF/um)   Update        Rule rows
==============  ============  ============  =========
M2              0.18454       0.20300       244
M3              0.15396       0.16935       304
M4              0.18943       0.20838       340
M5              0.17159       0.18875       352
M6              0.17615       0.19376       327
M7              0.14703       0.16173       278
Signal wire     0.17332       0.19066       -
Clock wire      0.14455       0.15900       -
==============  ============  ============  =========

3 Margin for the kit update
===========================

The frozen database was extracted once with the kit's rules and once with
the raised ones, each in a session of its own, and its setup was timed at
the slow corner in both sign-off modes. The balanced lane already misses
setup in the functional mode with the kit's rules (obs_k to gain_in, as its
sign-off run found), and the update costs it a further 25.1 ps there and
10.6 ps in shift mode (run 20da3a7). The first lane lost 8.7 and 10.0 ps.

======================  ==============  ==============  ===========
Mode (SDC)              Kit rules       Raised rules    Loss
======================  ==============  ==============  ===========
func, worst slack       -76.87 ps       -102.01 ps      25.14 ps
func, TNS               -464.07 ps      -754.33 ps      290.26 ps
shift, worst slack      +5634.83 ps     +5624.26 ps     10.57 ps
shift, TNS              0               0               0
======================  ==============  ==============  ===========

With the flow SDC and the raised rules, the ECO session read -109.94 ps of
setup at the slow corner (TNS -889.02 ps) and +9.04 ps of hold at the fast
corner before any change.

4 Replacement
=============

The balanced lane holds 17,457 standard cells, 3,020 of them banned, as
listed below. No SLVT sequential cell and no HB1xp67 is placed in it.

========================  ==========================  =========
Instances                 Banned cell                 Count
========================  ==========================  =========
Hold buffers              BUFx2 (RVT)                 2,047
Placement buffers         BUFx2 (LVT)                 469
Input buffers             BUFx2 (LVT)                 429
Output buffers            BUFx2 (LVT)                 56
Dummy clock loads         BUFx2 (RVT)                 9
Dummy clock loads         CKINVDCx5p33 (4 SLVT,       9
                          3 LVT, 2 RVT)
Slew buffer               BUFx2 (LVT)                 1
========================  ==========================  =========

Every banned instance was swapped for its replacement in place. A BUFx3 is
one site wider than a BUFx2 and a CKINVDCx6p67 two sites wider than a
CKINVDCx5p33, and the swap keeps the cell's origin, so the replacement
overlaps its right neighbour unless a free site lies there. After the swap
1,550 replacements overlapped no other cell and kept their place. The
other 1,470 had to be legalized.

5 Legalization
==============

5.1 Cause
---------

The earlier stage ran the detailed placer on every replacement with all
other cells LOCKED, first within 5 um sideways and 2 um up or down. On the
first lane it found no site for 628 replacements within that reach, and at
the next reach it moved 1,255 replacements more than 5 um, up to 43.8 um.

The rows of the channel's bottom 22 um, at the memories' inputs and the
ports, are filled with hold, input and output buffers. The 46 row segments
between y = 1.08 and 21.6 um have 6 to 30 free sites each, against 14 to
61 extra sites that their replacements need, and 524 sites too few in all.
The bottom row has 6 free sites for 59. No gap exists there for the wider
twins within any reach, and the sites that the locked placer took next are
those of the first rows above the band, up to about 20 um away. Around 90 cells
must leave the band whatever the method, since its rows cannot hold the
wider twins.

5.2 Fix
-------

``eco_legalize`` in ``flow/common/reroute.tcl`` now places the replacements
itself, row by row, with every cell kept in its order along the row:

* A replacement takes the gap beside it (its own row or a row within
  1.1 um) if one is there, and moves as little as it can.
* Otherwise it pushes its neighbours along the row by the fewest cells and
  the fewest sites, at most two unchanged cells and at most 3 um each.
  Other replacements may be pushed as well, and do not count.
* A row segment whose free sites are fewer than its cells need first gives
  up cells to the detailed placer, those whose nets already reach furthest
  above them first, weighed over a 15 um rise. An unchanged cell is charged
  a quarter of the rise more, because it counts against the budget
  (run b33e919 on).
* What is left goes to the detailed placer with every other cell LOCKED, at
  the earlier reaches.

The replacements were placed as follows. The repair's 53 new buffers were
legalized the same way after it (14 in a gap, 4 by pushing other new
cells, 35 by the detailed placer, up to 34.7 um from where the repair put
them at the memories' inputs).

==================================  ===========  ===========  ===========
Replacements (of 3,020)             22d2159      c1ad39a      b33e919
==================================  ===========  ===========  ===========
Kept their place                    528          1,550        1,550
In the gap beside them              -            442          473
By pushing other replacements       -            449          467
By pushing unchanged neighbours     -            353          343
By the detailed placer              2,749        226          187
Unchanged cells moved out of        -            -            48
full rows by the detailed placer
Unchanged cells moved in all        0            462          469
Largest move, um                    43.8         33.4         36.3
==================================  ===========  ===========  ===========

The first column is from the first lane, whose 3,277 replacements the
placer took all at once. In run b33e919 and 20da3a7, 469 unchanged cells
moved, 53 were added and at most 17 resized, which is 539 cells or 3.09%
of the frozen standard cells, against a budget of 698 (4%).

5.3 Congestion
--------------

The cells that leave the band take their nets with them, and with
c1ad39a these ran back down through the channel. A global route of each
placement from scratch (M2 to M6, 0.25 adjustment, five congestion
iterations, no repair) shows it.

==========================  ============  ============  ============
Global route                Frozen        c1ad39a       b33e919
==========================  ============  ============  ============
Wire length, um             188,681       203,333       197,931
Growth                      -             +7.8%         +4.9%
Overflow, M3                6             831           121
Overflow, all layers        19            2,896         303
==========================  ============  ============  ============

With c1ad39a, 2,868 of the 2,896 overflow lay below y = 30 um (488 below
10 um, 1,803 from 10 to 20 um and 577 from 20 to 30 um), and with b33e919
288 of 303. Given the full 50 iterations, the frozen placement cleared its
overflow by the 23rd, while that of c1ad39a still had some at the 37th,
after 15 minutes, when it was stopped.

6 Repair
========

The repair found 7 slew violations and inserted 4 buffers, swapped the
Vt of 17 cells on the 17 failing setup endpoints, and inserted 49 hold
buffers at 53 endpoints (the memories' write data). The slacks are these,
with the flow SDC, setup at the slow corner and hold at the fast corner,
on the raised extraction. After the swap, the nets that the ECO changed are
estimated from placement with the raised ``setRC.tcl``. Every balanced
run gave the same figures.

===============================  ============  ============  ============
Point                            Setup slack   Hold slack    Setup TNS
===============================  ============  ============  ============
Frozen, raised rules             -109.94 ps    +9.04 ps      -889.02 ps
Replaced and legalized           -96.85 ps     +6.18 ps      -689.33 ps
Repaired and legalized           +19.41 ps     +10.05 ps     0
===============================  ============  ============  ============

7 Rerouting
===========

The ECO session never extracts, so the router works on the frozen wires as
the lane's router left them. The detailed router's counts at the end of
each pass are these. The lane's own route from scratch is given for
comparison (18,198 nets, 6 threads).

==================  =========  ==========  ==========  ==========  ==========
Run                 Nets       Pass 0      Pass 1      Pass 2      Threads
                    routed
==================  =========  ==========  ==========  ==========  ==========
Lane from scratch   18,198     4,664       760         473         6
22d2159             4,860      62,243      39,671      35,178      4
c1ad39a             5,217      31,495      -           -           3
abd1eb0             18,254     27,822      -           -           3
20da3a7             5,195      23,297      8,708       6,977       3
==================  =========  ==========  ==========  ==========  ==========

A pass of the ECO router took 14 to 21 minutes at 3 or 4 threads, against
5 to 8 minutes for the lane's own route at 6. With c1ad39a, the first pass
ended with these markers. Most are shorts on M3, the channel's vertical
layer, where the displaced cells' nets run.

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0   1329      0    643      0     57      0
    Short                0   2514    391   9495     75    920     53   1031     10     45
    eolKeepOut           0   2214      0   3466      0   2700      0    873      0     39

Routing every signal net again from the guides (abd1eb0), with the clock
wires kept, gave 27,822, so the frozen wires are not the cause, and the
stage went back to routing only the touched nets. The runs of c1ad39a and
abd1eb0 were stopped after their first pass, and that of b33e919 a few
minutes in, to run 20da3a7 with the same placement and markers written
every pass.

With the placement of b33e919, run 20da3a7 routed the 5,195 touched nets
again, 102 of them clock nets (the dummy clock loads and registers pushed
aside). Its first pass ended a quarter below that of c1ad39a, and its
second removed 63% of the rest. The markers of the second pass sit where
the global route was congested: 8,320 of the 8,708 lie below y = 30 um
(1,260 below 10 um, 3,579 from 10 to 20 um and 3,481 from 20 to 30 um),
and 4,433 are on M3.

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    353      0    224      0      8      0
    Short                0    499     94   2137     20    202     15    302      0      2
    eolKeepOut           0    630      0   1122      0    738      0    444      0      0

The third pass removed a fifth of the rest (6,977, in 14 minutes), and
6,749 of its markers lie below y = 30 um.

The fourth pass stood at 6,523 after 17 minutes, 90% of the way through,
and the run was stopped there at the end of the time given to it. The
reroute falls pass by pass, but by a fifth or less from the third pass on,
so it was not let run on.

8 Sign-off
==========

The ECO database, its GDS and its views were not written, so neither
``eco/eco_check.py`` nor ``signoff run signoff/bwca_lane_eco.toml`` was run
on an ECO result. The cell counts of section 5 are the stage's own. The
check script was run earlier with the first lane as its own ECO
(``make test-eco-check``), which it rejects as it must::

    Banned instances remaining              3277  0 allowed
    FAIL: banned instances remain, for example clkload10, clkload14, clkload15, clkload17, clkload27
    ECO check failed on build/bwca_lane/results/asap7/bwca_lane/base/6_final.odb

9 Open items
============

The reroute of the balanced lane has not converged in the time given to
it, so the ECO database, its fill, extraction and timing, GDS and views,
``eco/eco_check.py`` on an ECO result and the ECO sign-off are still to
run. These are the items that remain.

* The bottom 22 um of the channel has 524 sites too few for the wider
  twins, so about 90 cells must leave it, and their wires are what the
  router has to fit. The legalization can weigh that wire more, moving more
  unchanged cells out of the band, with 159 cells of the budget left.
* A pass of the ECO router takes 17 to 20 minutes at 3 threads while the
  markers are many. The router should be let run its passes, at more
  threads where they are free.
* The frozen balanced lane misses setup by 76.87 ps in the functional mode
  with the kit's rules. With the flow SDC, the ECO's repair brought setup
  from -96.85 to +19.41 ps on placement estimates by 17 Vt swaps. Whether
  that holds on the extracted ECO is not known.
* The top's ECO was not run.
