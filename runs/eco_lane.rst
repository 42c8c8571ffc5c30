.. ============================================================================
.. eco_lane.rst : kit-update ECO of the element lane
.. ============================================================================

==========================
Element lane, kit update
==========================

1 Run
=====

The kit update was taken by ECO on the lane's frozen routed database
(``6_final.odb`` with its SDC and SPEF, as the lane's flow wrote it on
2026-12-25). The run was ``make eco-lane NUM_CORES=4`` with the stage's
scripts of commit 22d2159, on 2026-12-25. The frozen level was passed to
make as old (``-o build/bwca_lane/results/asap7/bwca_lane/base/6_final.odb``),
because the checkout is newer than the level and make would otherwise
rebuild it. Every figure below is from that run unless it says otherwise.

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
the slow corner in both sign-off modes. The update costs the lane 8.7 ps of
setup slack in the functional mode and 10.0 ps in shift mode, and no
endpoint fails.

======================  ==============  ==============  ===========
Mode (SDC)              Kit rules       Raised rules    Loss
======================  ==============  ==============  ===========
func, worst slack       +49.71 ps       +41.04 ps       8.67 ps
func, TNS               0               0               0
shift, worst slack      +5591.58 ps     +5581.56 ps     10.02 ps
shift, TNS              0               0               0
======================  ==============  ==============  ===========

The flow SDC, which times the shift paths with the functional ones, gives
+38.01 ps at the slow corner and +8.35 ps of hold at the fast corner on
the raised rules, against +46.67 ps and +10.02 ps that the lane's hold ECO
reported on the kit's rules.

4 Replacement and repair
========================

The frozen lane holds 17,697 standard cells, 3,277 of them banned, as
listed below (2,313 of the BUFx2 are RVT and 954 LVT). No SLVT sequential
cell is placed in the lane.

========================  =============  =========
Instances                 Banned cell    Count
========================  =============  =========
Hold buffers              BUFx2          2,304
Placement buffers         BUFx2          469
Input buffers             BUFx2          429
Output buffers            BUFx2          56
Dummy clock loads         BUFx2          9
Dummy clock loads         CKINVDCx5p33   9
Wire buffer               HB1xp67        1
========================  =============  =========

Every banned instance was swapped for its replacement, and the new and
resized cells were legalized with every other cell LOCKED. Each BUFx3 is one
site wider than the BUFx2 that it replaces, and most of them are the tree
step's hold buffers, which fill the rows at the memories' inputs. No gap was
found within 5 um sideways and 2 um up or down for 628 replacements, so the
placer took the next reach (30 um and 80 um). The moves were counted on a
replay of the swap and legalization on the frozen database, which gave the
run's wire length to the tenth of a micron.

=================  ============
Move               Replacements
=================  ============
None               528
Up to 0.3 um       330
0.3 to 2 um        712
2 to 5 um          452
5 to 20 um         653
Over 20 um         602
=================  ============

Of the 1,255 replacements that moved more than 5 um, 946 are hold buffers
and 252 input buffers. The largest move is 43.8 um, and the half-perimeter
wire length of the lane grew from 132,768 um to 154,634 um (16%).

The repair found no slew, capacitance or setup violation on the raised
parasitics. Hold repair added buffers at 74 endpoints (the capture and
weight memories' write data and a few scan inputs), which brought the
worst hold slack from -0.54 ps to +10.02 ps before legalization. In all,
46 instances beyond the replacements are new or resized, against the
budget of 708 (4% of the frozen standard cells), and no other cell moved.

The slacks of the run are these, with the flow SDC, setup at the slow
corner and hold at the fast corner, on the raised extraction. After the
swap, the nets that the ECO changed are estimated from placement with the
raised ``setRC.tcl``.

===============================  ============  ============
Point                            Setup slack   Hold slack
===============================  ============  ============
Frozen, kit rules                +46.67 ps     +10.02 ps
Frozen, raised rules             +38.01 ps     +8.35 ps
Replaced and legalized           +59.24 ps     -0.54 ps
Repaired and legalized           +59.24 ps     +2.22 ps
===============================  ============  ============

5 Rerouting
===========

The ECO session never extracted, so the router worked on the frozen wires as
the lane's router had left them. The wires of 4,860 nets were removed (18 of
them clock nets, at the dummy clock loads among the replacements), and the
incremental global route ended with congestion (GRT-0115). The detailed router's counts at the end of each pass are these,
at 4 threads.

==========  ===========  ==========
Pass        Violations   Time
==========  ===========  ==========
0           62,243       17 min
1           39,671       21 min
2           35,178       19 min
==========  ===========  ==========

The first pass of the earlier trial, which extracted in the routing
session, stood at 273,058 violations 60% of the way through, and this one
at 30,659. The lane's own full route ended its first pass with 4,624 and
reached none in 16 minutes at 6 threads. This router removed a third of its
markers in the second pass and a tenth in the third. It was stopped 62
minutes in, at the start of the fourth, so the ECO database was not
written. After the first pass most markers were shorts (17,036 on M3 and
4,804 on M2) and end-of-line keep-outs on M2 to M5.

6 Sign-off
==========

The ECO database, its GDS and its views were not written, so neither
``eco/eco_check.py`` nor ``signoff run signoff/bwca_lane_eco.toml`` was run
on an ECO result. ``signoff validate`` accepts the configuration. The check
script was run with the frozen lane as its own ECO
(``make test-eco-check``), which it rejects as it must::

    Banned instances remaining              3277  0 allowed
    FAIL: banned instances remain, for example clkload10, clkload14, clkload15, clkload17, clkload27
    ECO check failed on build/bwca_lane/results/asap7/bwca_lane/base/6_final.odb

7 Open items
============

The reroute does not converge in a useful time. The likely cause is the
placement of the replacements: 1,255 of them moved more than 5 um out of
the full hold-buffer rows, the lane's half-perimeter wire length grew by
16%, and their 4,860 nets had to be routed among frozen wires that stay in
place. A replay with every cell free to move still found no site within
20 um sideways and 10 um up or down for 257 replacements, so the rows
around the memories' inputs have no room to give. The remedy is still to be chosen and weighed against the rule that
the lane is routed incrementally from its frozen wires. These are the
candidates.

* Move frozen cells to make room before the swap. Every such move counts
  against the 4% budget of 708 cells, and the replay shows that the
  memory-input rows would need moves beyond 20 um.
* Reroute every signal net from a fresh global route, with the clock wires
  kept, as the lane's hold ECO once did in about 25 minutes.
* Let the router run all its passes, at an unknown cost in hours.

Untested as well are the fill, final report, GDS and views of the ECO, the
check script on an ECO result with sign-off's cell figures beside it, the
ECO sign-off run, and the timing of the routed ECO. The top's ECO was not
run.
