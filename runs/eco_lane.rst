.. ============================================================================
.. eco_lane.rst : kit-update ECO of the element lane
.. ============================================================================

==========================
Element lane, kit update
==========================

1 Runs
======

The kit update was taken by ECO on the lane's frozen routed database, the
lane repaired again (run record "Element lane, routed"), which passes
sign-off with +65.7 ps of setup and +10.0 ps of hold. The runs of
2026-12-26 below were made on a copy of that lane in a work folder outside
``build/``, with the kit update of section 2 written there, by the ORFS run
commands of ``eco/eco.mk`` with ``WORK_HOME``, ``ECO_START`` and
``KIT_UPDATE_DIR`` pointing at the copy, at 4 threads. Each stage wrote its
database (``6_0_eco_legal``, ``6_0_eco_place``, ``6_0_eco_route``,
``6_0_eco_repair`` and ``6_1_fill``).

=====  ========  ==========================================================
Run    Commit    Stages and change
=====  ========  ==========================================================
A      741781c   ECO stage to the repaired placement, legalization of
                 run 20da3a7 (cells sent straight up out of full rows)
B      541f026   ECO stage with the new legalization (section 5), then
                 the reroute of touched and neighbouring nets
C      d6a0854   repair at the extracted parasitics on run B's routed
                 database, with 10 ps of hold margin, 5% spare row
                 length and clock cells free to be given up
D      d6a0854   the repair with 3 ps of hold margin, then fill,
                 extraction, final report, GDS and sign-off
E      a414165   run D's repair with the faster Vt for drivers whose
                 loads read over 95% of the slew limit after the reroute
F      98cd50a   the whole chain in one pass by ``make eco-lane`` at 6
                 threads, then sign-off (section 12)
=====  ========  ==========================================================

The earlier runs on the balanced lane (commits 22d2159 to 20da3a7) are
summarized in section 10.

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
the raised ones, and its setup was timed at the slow corner in both
sign-off modes (run B).

======================  ==============  ==============  ===========
Mode (SDC)              Kit rules       Raised rules    Loss
======================  ==============  ==============  ===========
func, worst slack       +65.72 ps       +50.32 ps       15.40 ps
shift, worst slack      +5634.93 ps     +5624.34 ps     10.59 ps
======================  ==============  ==============  ===========

Neither mode has a failing endpoint before the change.

4 Replacement
=============

The frozen lane holds 17,496 standard cells, 3,210 of them banned, as
listed below. No SLVT sequential cell and no HB1xp67 is placed in it.

========================  ==========================  =========
Instances                 Banned cell                 Count
========================  ==========================  =========
Hold buffers              BUFx2 (RVT)                 2,238
Placement buffers         BUFx2 (LVT)                 469
Input buffers             BUFx2 (LVT)                 429
Output buffers            BUFx2 (LVT)                 56
Dummy clock loads         BUFx2 (RVT)                 9
Dummy clock loads         CKINVDCx5p33 (4 SLVT,       9
                          3 LVT, 2 RVT)
========================  ==========================  =========

Every banned instance was swapped for its replacement in place. A BUFx3 is
one site wider than a BUFx2 and a CKINVDCx6p67 two sites wider than a
CKINVDCx5p33, and the swap keeps the cell's origin. After the swap 1,672
replacements overlapped no other cell and kept their place, and 1,538 had
to be legalized.

5 Legalization
==============

5.1 Cause
---------

The lane's 487 signal ports all lie on the bottom edge of the channel
between the memories, so the bottom 25 um of the channel holds the input,
output and hold buffers of every port and of the memories' write inputs.
Its rows were 91% to 98% full before the ECO, and 2,207 of the banned
cells stand there, each needing a site more. The earlier legalization let
a full row give up the cells whose nets already reached highest over a
15 um rise and sent them to the nearest free site, which lies straight up
above the full rows. On the frozen lane (run A) that moved hold and port
buffers from the bottom rows to 30 to 37 um, for example::

    hold4234   y  1.62 um -> 33.75 um   (35.4 um)
    output509  y  1.08 um -> 35.10 um   (35.4 um)
    input478   y  1.35 um -> 35.10 um   (34.6 um)

Their nets, which join the ports and the memories' pins at the bottom,
then ran up through the full rows and back down, on M3 and M5. Half-
perimeter wire grew by 3,801 um, 3,353 um of it vertical, and a global
route of the placement from scratch (M2 to M6, 0.25 adjustment, 50
iterations, clock wires kept) ended with 995 overflow, where the frozen
placement ends with 113.

The detailed router keeps every wire that it did not remove as it is in
its first three passes (incremental mode), and only from the fourth on
may it move wires near a marker. The balanced lane's reroute (run 20da3a7,
section 10) had 6,749 of its 6,977 markers of the third pass below
y = 30 um, most of them shorts and spacing on M3. The new wires had no room
in the crowded rows, and the kept wires around them could not yield.

5.2 Fix
-------

``eco_legalize`` in ``flow/common/reroute.tcl`` (commit 541f026) first
makes room where rows cannot take the wider twins.

* The rows within 1.1 um (four rows) that a replacement can reach are
  taken together. Where they cannot hold their cells with 5% of their
  length to spare, they give up cells until they can.
* A cell given up moves to the free row nearest the point that its nets
  pull it to, the median of its nets' spans, and the cells whose nets grow
  least there go first. An unchanged cell is charged 4 um of wire more,
  since it counts against the budget, and rows that give up cells take
  none.
* Every other replacement takes the gap beside it or pushes at most two
  unchanged neighbours by up to 3 um along its row or a row within 1.1 um,
  as before. Cells given up and cells still without room go to the
  detailed placer from their new places, with every other cell LOCKED.

The table compares the two legalizations of the replacements on the
frozen lane. The rows from "Unchanged cells moved in all" down are after
the ECO stage's repair and its own legalization, and wire is the
half-perimeter sum over all nets.

==================================  ===============  ===============
Figure                              Run A            Run B
==================================  ===============  ===============
Kept their place                    1,672            1,672
In the gap beside them              500              579
By pushing other replacements       513              482
By pushing unchanged neighbours     345              269
By the detailed placer              180              353
Unchanged cells given up            53               41
Unchanged cells moved in all        464              367
Wire, um (frozen 131,121)           134,922          132,591
Wire growth, vertical, um           3,353            1,138
Global route, um (frozen 192,043)   205,659          184,156
Global route overflow (frozen 113)  995              0
==================================  ===============  ===============

The global route of run B was made on the same placement before the
repair, which adds 30 buffers. The rows at 0 to 25 um are 95%
full after run B, as full as before the ECO.

6 Repair before routing
=======================

The ECO stage repaired the placement with the frozen level's written SDC,
placement estimates on the changed nets and the raised extraction on the
others (run B). It inserted 5 slew buffers and 25 hold buffers and found no
setup violation.

===============================  ============  ============
Point                            Setup slack   Hold slack
===============================  ============  ============
Frozen, raised rules             +41.41 ps     +8.47 ps
Replaced and legalized           +74.07 ps     +5.53 ps
Repaired and legalized           +74.07 ps     +10.00 ps
===============================  ============  ============

7 Rerouting
===========

``eco/eco_route.tcl`` removed the wires of 8,422 nets: 98 clock nets and
5,151 signal nets touched by the ECO, and 3,173 signal nets of cells
within 0.5 um of a changed cell in its row. The global router routed them
with the kept wires taking their share, and ended with no overflow
(139,269 um). The detailed router's markers at the end of each pass, at 4
threads, are these (run B).

======  ===========  ==========  ==============================
Pass    Markers      Minutes     Mode
======  ===========  ==========  ==============================
0       9,250        10.2        incremental
1       549          13.9        incremental
2       351          8.7         incremental
3       33           3.4         near markers
4       3            0.6         guide tiles
5       3            0.2         guide tiles
6       0            3.6         stubborn tiles
======  ===========  ==========  ==============================

The route took 40.7 minutes and ended with 0 markers and no antenna
violation. The pass-1 markers lay over the whole lane (282 of 549 below
y = 30 um), where run 20da3a7 had 8,708. The three markers left after pass
4 were spacing between a clock net and VSS on M2 at y = 19.40 um.

8 Repair at the extracted parasitics
====================================

Extracted with the raised rules, run B's routed lane missed setup by
3.57 ps in the functional mode, on the register ``res_weight[10]`` through
the inverter ``_26143_`` to its output buffer. The legalization had given
up that inverter from y = 3.78 um to 31.05 um, so the register's QN drove
25.6 fF at 331 ps of slew. Slew exceeded 320 ps on 19 pins at SS (343 ps at
most), and hold read -0.02 ps with the committed flow SDC.

``eco/eco_repair.tcl`` extracts the routed database in a session of its
own, reads the committed SDC after the parasitics, repairs, legalizes the
new cells and reroutes their nets and their neighbours'. Read that way, the
routed lane had -1.47 ps of setup and -0.02 ps of hold (one endpoint, the
next at +1.67 ps). Run C kept 10 ps of hold to spare and the rows' 5% spare
length. Its hold repair inserted 163 buffers, most of them at the
memories' write inputs in the full rows. To keep the rows 5% free, the
legalization gave up the clock trunk buffer ``delaybuf_5_clk_core`` (from
y = 18.90 to 35.37 um) and a register, and sent the new buffer
``hold4839`` to y = 30.51 um, between the port ``obs_k[42]`` at the bottom
edge and its load at y = 1.08 um. Its global route left 361 overflow and
dropped the spacing rule of two clock nets::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__13518_
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_4_clk_core

The reroute of its 1,480 nets ended clean (9,273, 778, 520, 107, 44, 6, 3
and 0 markers in 42.6 minutes), but the functional setup fell to -8.84 ps
on ``obs_k[42]``, whose port now drove 31 fF and the new buffer 19 fF.

Run D keeps 3 ps of hold to spare, lets rows give up cells in the repair
only where they cannot hold them at all, never gives up registers or
clock cells, and repairs setup again once the new cells are placed.

In run D the repair found 12 slew violations, inserted 12 buffers and
resized one cell, found no setup violation after that, and inserted 5 hold
buffers. Ten new cells took the gap beside them, two pushed neighbours and
six went to the detailed placer, and 4 unchanged cells moved. The reroute
took the wires of 154 nets (2 clock nets, 48 touched signal nets and 104 of
neighbours), with no global-route overflow, and ended clean.

======  ===========  ==========  ==============================
Pass    Markers      Minutes     Mode
======  ===========  ==========  ==============================
0       1,528        7.1         incremental
1       182          7.1         incremental
2       143          3.0         incremental
3       1            2.3         near markers
4       1            0.0         guide tiles
5       0            1.0         stubborn tiles
======  ===========  ==========  ==============================

The slacks below are with the committed flow SDC in the repair session and
at the slow corner in the functional mode from ``eco/margin.tcl``, both on
the raised extraction.

==================================  ============  ============  ============
Point                               Setup, flow   Hold, flow    Setup, func
                                                                at SS
==================================  ============  ============  ============
Frozen                              -             -             +50.32 ps
Rerouted (run B)                    -1.47 ps      -0.02 ps      -3.57 ps
Repaired, before routing (run D)    +72.17 ps     +3.26 ps      -
Rerouted and filled (run D)         -             -             +84.10 ps
==================================  ============  ============  ============

The shift mode reads +5671.60 ps after run D. ``eco/eco_check.py`` passed
on run D's ``6_final.odb`` against the frozen lane::

    Banned instances replaced               3210  3210 required
    Banned instances remaining                 0  0 allowed
    Other cells added                         47
    Other cells resized                        1
    Other cells moved                        372
    Other cells changed                      419  under 700 (4%)
    Other cells changed, % of frozen        2.39  under 4%
    Macros moved or changed                    0  0 allowed
    Pins moved or changed                      0  0 allowed

Of the 3,210 replacements, 2,223 moved, so that 2,595 cells moved in all.

Run E repeated run D's repair on the same routed database and came to the
same cells, the same 154 nets and the same markers pass by pass (21.3
minutes of routing, beside a sign-off run). After the reroute it extracted
again and swapped the one driver whose loads read over 304 ps::

    [INFO FLW-0957] place2386: BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL, 322.1 ps at its loads.

No pin was then over the limit in the stage's own report, and the
functional setup read +84.10 ps at SS as before. ``eco/eco_check.py``
passed with 420 other cells changed (2.40%): 47 added, 2 resized and 372
moved.

9 Sign-off
==========

Run D's ECO database was signed off with a copy of
``signoff/bwca_lane_eco.toml`` whose ``[files]``, frozen start and
extraction rules named the work folder's files (``signoff run
bwca_lane_eco.toml``, 2026-12-26, 9.5 minutes). It failed two checks::

    FAIL  electrical   11 of 13 items passed, 213 s
            fail slew/func/SS: 7 pins over; worst layer_u[90]$_DFFE_PP_/SE 0.3221 ns (at most 0.32), ...
            fail slew/shift/SS: 7 pins over; ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bwca_lane_eco: run once with --record, and commit it
    SIGNOFF FAIL bwca_lane_eco (not signed off): 27 passed; failed: electrical, record; ...

The seven SE pins share the scan-enable net ``net2385`` (50 loads, 73 fF),
which the repair's reroute took again as a neighbour of the resized
``res_weight[10]``, and which came out long enough to take its driver
``place2386`` (BUFx5) 2.1 ps over the limit. Run D read setup +84.1 ps
and hold +1.3 ps, and sign-off counted 47 cells added, none
removed, 3,211 resized and 2,595 moved, the same as ``eco/eco_check.py``'s
counts of every cell. Every other check passed, among them frozen, equiv,
lvs, drc, routing, slack, gatesim and mutants. Run E adds the Vt step of
section 8 for such drivers.

Run E's ECO database was signed off the same way with ``--record``
(``signoff run bwca_lane_eco.toml --record``, 2026-12-26, 9.2 minutes),
which wrote the row ``bwca_lane_eco`` of ``runs/signoff.csv`` and ended::

    PASS  electrical   13 of 13 items passed, 126 s
    PASS  slack        36 of 36 items passed, 127 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bwca_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

With that row committed, a plain run on the same database (``signoff run
bwca_lane_eco.toml``, 2026-12-26, 9.1 minutes) compared the figures and
ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bwca_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The table compares the sign-off figures of the frozen lane and of the
ECO.

===========================  ============  ============
Figure                       Frozen        ECO (run E)
===========================  ============  ============
Setup slack, SS              +65.7 ps      +84.1 ps
Hold slack, FF               +10.0 ps      +1.3 ps
Cell area, um2               2,145.7       2,198.8
Wire length, um              157,869       158,019
Power, mW                    32.829        32.980
===========================  ============  ============

The frozen lane's figures are with the kit's rules, and the ECO's with the
raised ones. Given the sign-off's ``report.json``, ``eco/eco_check.py``
printed the same counts of every cell as sign-off (47 added, 0 removed,
3,212 resized, 2,595 moved).

10 Earlier runs
===============

The ECO was first run on 2026-12-25 and 26 on the lane as it stood then,
and on the balanced lane, whose hold buffers differ (2,047 against 2,238).
The detailed placer placed every replacement with all other cells LOCKED
(22d2159), then the replacements were placed in their rows (c1ad39a),
every signal net was routed again (abd1eb0), full rows gave up the cells
whose nets reached highest (b33e919), and the touched nets were routed
again with markers every pass (20da3a7). None of them converged.

==================  =========  ==========  ==========  ==========  ==========
Run                 Nets       Pass 0      Pass 1      Pass 2      Threads
                    routed
==================  =========  ==========  ==========  ==========  ==========
22d2159             4,860      62,243      39,671      35,178      4
c1ad39a             5,217      31,495      -           -           3
abd1eb0             18,254     27,822      -           -           3
20da3a7             5,195      23,297      8,708       6,977       3
B (541f026)         8,422      9,250       549         351         4
==================  =========  ==========  ==========  ==========  ==========

Run 20da3a7 stood at 6,523 markers 90% into its fourth pass, after 68
minutes, and was stopped. Its global route had 303 overflow where the
frozen placement had 19, and routing every signal net again (abd1eb0, on
the placement of c1ad39a with 2,896 overflow) did no better in its first
pass. Run B changed both: the placement of section 5 and the neighbours'
nets routed again. Which of the two the clean route owes more to was not
separated, but the same placement's global route had no overflow where
run A's had 995.

11 Open items
=============

* Runs B, D and E were made by the stages of three commits in turn. The
  whole chain at one commit was run from the frozen lane in one go as run F
  (section 12), and it did not reach sign-off. Since d6a0854 the ECO stage also keeps registers and clock cells
  in their rows, which run B's placement did not: there five clock cells
  moved more than 1 um, among them the trunk buffer ``delaybuf_4_clk_core``
  (y = 9.99 to 28.89 um) and two registers given up by about 23 um. The
  ECO stage of d6a0854 alone, run on the frozen lane on 2026-12-26, gave
  up 39 unchanged cells and moved 364 in all, moved no register or clock
  buffer more than 1 um (only two dummy clock loads, both replacements),
  and left 132,614 um of wire (run B: 132,591 um). Its reroute
  (``eco/eco_route.tcl`` of the same commit, 2026-12-26) took 8,422 nets
  again, 96 of them clock nets, and ended clean after 9,069, 590, 289,
  23, 2, 1, 1 and 0 markers. Its repair, fill and sign-off were not run.
* Hold at sign-off is +1.3 ps against +10.0 ps on the frozen lane, since the
  repair keeps only 3 ps to spare. Flat timing reads a block's inner hold a
  few picoseconds worse, so the top's ECO must time it.
* The lane's ECO views were written from run E by the view script, one
  corner a session, but the top's ECO (``make eco-top``) and its sign-off
  were not run.

12 One-pass rebuild
===================

Run F rebuilt the lane's ECO database at commit 98cd50a in one pass with
``make eco-lane NUM_CORES=6`` on 2026-12-26. It started from copies of the
frozen lane's results and views, dated in stage order so that make ran
only the kit update, the three ECO stages, the final report and GDS, the
views and ``eco/eco_check.py``. Make ended with status 0 after 80.3
minutes. The stages took the following times.

===========================  ==========  ====================================
Stage                        Minutes     Result
===========================  ==========  ====================================
Kit update and ECO stage     2.5         3,210 replaced, 5 slew and 25 hold
                                         buffers
Reroute                      31.5        8,422 nets, 0 markers
Repair and its reroute       44.3        7 slew buffers, 1 resize, 2 hold
                                         buffers, 169 markers left
Final report and GDS         1.1         ``6_final.*``
Views, three corners         1.0         ``views/``
===========================  ==========  ====================================

The ECO stage and the reroute gave the figures of the d6a0854 stage in
section 11. The legalization placed 582 replacements in the gap beside
them, 478 by pushing other replacements, 268 by pushing neighbours and 359
by the detailed placer, gave up 39 unchanged cells and moved 364 in all.
The repair before routing read +74.07 ps of setup and +10.00 ps of hold,
as in section 6. The reroute took 8,422 nets (96 clock nets, 5,152 touched
signal nets and 3,174 of neighbours) and ended clean after 9,069, 590,
289, 23, 2, 1, 1 and 0 markers, in 29.2 minutes of detailed routing at 6
threads (run B took 40.7 minutes at 4).

Since clock cells and registers now keep their rows, the rerouted lane
read +52.27 ps of setup with the flow SDC and +52.21 ps in the functional
mode at SS, where run B read -1.47 ps and -3.57 ps. Hold read -0.74 ps at
the scan input of ``u_cmul.w_re_q[1]``, and 18 pins were over the slew
limit (359.4 ps at most). The repair inserted 7 slew buffers, resized
``sample_addr[0]`` from SDFHx1 (LVT) to SDFHx2 (RVT), found no setup
violation and inserted 2 hold buffers. Its reroute took 82 nets (1 clock
net, 24 touched and 57 of neighbours) and stopped in its third pass::

    [ERROR DRT-1231] Pin cap_write_data\[64\]$_DFFE_PP_/SE does not have access point
    [WARNING FLW-0973] No access point on a pin of cap_write_data\[64\]$_DFFE_PP_: its nets and every signal net are routed again.

The second attempt routed every signal net again, with the clock wires
kept, and its markers fell to 5,465, 686, 529, 201, 175 and 172 in the
first six passes. From pass 14 to pass 64, the last, they stood at 169,
so the route stalled (28.6 minutes). Of the 169 markers, 127 lie
below y = 30 um, 123 name VDD or VSS, and 75 name a net of the clock tree.
Of these, 67 are spacing on M1 and M2 between a clock wire and a rail,
most of them between x = 32 and 36 um. The repair session's database
has different wires on 64 of the 250 clock nets, among them 36 of the 38
clock nets named in markers, so the later passes moved the kept clock
wires and could not clear them.
``eco/eco_repair.tcl`` does not stop on markers left by its reroute, and
the stage went on. Its slew step swapped one driver::

    [INFO FLW-0957] _15939_: OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_L, 312.2 ps at its loads.

After fill the functional setup read +31.37 ps at SS (run E: +84.10 ps)
and the shift mode +5678.35 ps. ``eco/eco_check.py`` passed::

    Banned instances replaced               3210  3210 required
    Banned instances remaining                 0  0 allowed
    Other cells added                         39
    Other cells resized                        2
    Other cells moved                        366
    Other cells changed                      406  under 700 (4%)
    Other cells changed, % of frozen        2.32  under 4%
    Macros moved or changed                    0  0 allowed
    Pins moved or changed                      0  0 allowed

Run E's check counted 420 other cells changed (2.40%), 47 added, 2 resized
and 372 moved.

Run F was signed off with ``signoff run signoff/bwca_lane_eco.toml -j 6``
(2026-12-26, 6.2 minutes), which compared its figures with the committed
row ``bwca_lane_eco`` of ``runs/signoff.csv`` and ended::

    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.031367, recorded as 0.084099 (within 0.0235)
    SIGNOFF FAIL bwca_lane_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

Every other check passed, among them frozen, equiv, lvs, drc, routing,
slack, electrical, clocks, ir, gatesim and mutants. The worst setup path is
now the output ``res_weight[10]``, from its register (+31.4 ps), which run
E had resized to SDFHx2 (RVT) and run F keeps at the frozen SDFHx1 (LVT).
The routing check counted 0 violations, shorts and opens, and notes that
nets with a non-default rule were held to the LEF's spacing. The DRC deck
ran on 36 of the die's 126 windows. The router's 169 markers therefore do
not appear in the sign-off figures. The table compares the sign-off
figures of run E, the signed-off ECO, with those of run F.

=============================  ==============  ==============
Figure                         Run E           Run F
=============================  ==============  ==============
Verdict                        PASS            FAIL (record)
Setup slack, func, SS          +84.1 ps        +31.4 ps
Setup slack, func, TT          +202.0 ps       +169.3 ps
Setup slack, func, FF          +268.0 ps       +247.7 ps
Hold slack, SS                 +24.9 ps        +26.0 ps
Hold slack, TT                 +14.0 ps        +15.5 ps
Hold slack, FF                 +1.3 ps         +4.4 ps
Worst slew, SS                 305.0 ps        299.4 ps
Clock slew, TT                 56.0 ps         54.0 ps
IR drop, VDD                   0.669%          0.665%
Cells added                    47              39
Cells removed                  0               0
Cells resized                  3,212           3,212
Cells moved                    2,595           2,590
Nets rerouted                  7,821           14,232
Wire length, um                158,019         157,031
Vias                           183,211         174,421
Cell area, um2                 2,198.8         2,197.6
Power, mW                      32.980          32.964
=============================  ==============  ==============

The two databases share 17,188 standard cells of the same master and
place. A further 345 cells lie elsewhere and 6 have another master. Of the
added cells, 13 are in run E only and 5 in run F only. Run E remains the
signed-off ECO database, and ``runs/signoff.csv`` was not changed.

The following failed or was not checked in run F.

* The reroute of the repair met DRT-1231 and, routing every signal net
  again, stalled at 169 markers. Whether they break the kit's rules was not
  settled, since sign-off counts none of them.
* A reroute that ends with markers does not stop ``eco/eco_repair.tcl``,
  so make wrote the database, its GDS and views with 169 markers and exited
  with status 0.
* Sign-off failed on the record, by 52.7 ps of setup against run E's row.
* Run F's views were written but not compared with run E's, and the top's
  ECO was not run on them.
