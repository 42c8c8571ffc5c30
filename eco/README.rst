.. ============================================================================
.. README.rst : kit-update ECO of both levels
.. ============================================================================

=============================
Algieba-BWCA kit-update ECO
=============================

1 Design
========

The foundry's late kit update is taken by ECO on the frozen routed database
of each level, as the specification describes in section 9 (Kit-update ECO).
The update bans the weakest drive of every buffer, inverter and clock-gate
family and every SLVT sequential cell, and it raises the wire capacitance of
M2 to M7 by 10%. Nothing of the kit is committed. ``eco/kit_update.py`` reads
the installed platform at build time and writes the update under
``build/kit_update/``. The frozen RTL, constraints and flow scripts are not
changed, and no RTL or test patch is needed.

The files of the update are these.

======================  =====================================================
File                    Contents
======================  =====================================================
``banned.tsv``          every banned cell with its family, rule and
                        replacement
``dont_use.txt``        the banned cells, which the ECO's repair may not use
``setRC.tcl``           the platform's layer RC with M2 to M7 raised
``rcx_patterns.rules``  the extraction rules that sign-off uses for ASAP7,
                        with every coupling and fringe entry of M2 to M7
                        raised
``summary.txt``         the table printed by the script
======================  =====================================================

2 Banned cells
==============

A family is a set of cells of one Vt flavor that share a name stem and a
function (buffer, inverter or integrated clock gate), for example BUF,
CKINVDC, HB, ICG and INV. The drive of a cell is its output resistance, the
mean slope of its cell_rise and cell_fall tables against load at the middle
input slew of the typical Liberty. Cells within 10% of each other count as one
drive, and the one with the least area is the weaker. The weakest cell of
every family is banned in every flavor, including SRAM. Every SLVT cell with
a flip-flop, a latch or a clock-gating latch is banned as well.

The rule gives the following. The figures are those of the LVT flavor.

=============  ==============  ==========  ==========  ==================
Family         Banned          R (kohm)    Area (um2)  Replacement
=============  ==============  ==========  ==========  ==================
BUF            BUFx2           1.53        0.0729      BUFx3
CKINVDC        CKINVDCx5p33    0.61        0.3208      CKINVDCx6p67
HB             HB1xp67         4.56        0.0583      HB2xp67
ICG            ICGx1           2.89        0.2624      ICGx2
INV            INVxp33         9.16        0.0437      INVxp67
=============  ==============  ==========  ==========  ==================

INVxp33 and INVx1 have the same area, but INVxp33 has three times the output
resistance, so INVxp33 is the weakest inverter and INVx1 stays allowed. The
four hold buffers differ by less than 10% in drive, so HB1xp67 is banned as
the smallest. A banned cell is replaced by the next drive up of its family
and flavor, and an SLVT sequential cell by its LVT twin (an SLVT ICGx1 goes to
ICGx2 of LVT). In all, 52 cells are banned, 20 of them for their drive.

3 Running
=========

The ECO is run by make from the project's root. Each target builds what it
needs, the frozen level included.

================  ==========================================================
Target            Result
================  ==========================================================
``kit-update``    ``build/kit_update/``
``eco-lane``      ``build/bwca_lane_eco/``: the lane's ECO database, DEF,
                  netlist, GDS and SPEF under ``results/asap7/bwca_lane/base``
                  as ``6_final.*``, its views under ``views/``, and
                  ``eco_check.txt``
``eco-top``       ``build/bwca_eco/``: the same for the top, built on the
                  lane's ECO views and GDS
``signoff-eco``   sign-off of ``signoff/bwca_lane_eco.toml``, then of
                  ``signoff/bwca_eco.toml``, then flat timing on both
                  ECO levels' sign-off outputs (``build/checks2_eco``);
                  ``make signoff`` runs it after the frozen design's
================  ==========================================================

4 ECO stage
===========

``eco/eco.tcl`` serves both levels and runs under ORFS with the level's own
configuration. It reads the frozen ``6_final.odb`` and ``6_final.sdc`` and
takes the following steps.

1. Every block master of the frozen database is compared with the master
   of the same name in the LEFs that the level reads (``ADDITIONAL_LEFS``)
   by size, obstructions and pin shapes, in a session of its own
   (``flow/common/refresh_masters.tcl``). Where they differ, the instances
   take the LEF's master and ``eco_start_refreshed.odb`` is written, which
   every later step of the stage reads in place of the frozen database.
   The top's lanes thus carry the ECO lane's abstract, which sign-off's
   macros check compares with the ECO lane's LEF. The lane's SRAM masters
   match their LEFs, so no copy is written and the lane starts from its
   frozen database.
2. The database is extracted with the kit's rules and with the raised
   ones, and its setup is timed at the slow corner in each mode named by
   ``MARGIN_SDCS``. Each extraction and each timing runs in a session of its
   own (``eco/extract.tcl``, ``eco/margin.tcl``) that writes only a SPEF or
   a report line. Extraction rewrites the wires that it reads and drops the
   router's patches, and a route in the same session then meets its own
   spoilt wires, so no routing session ever extracts.
3. The ECO session reads the level's layer setup with the raised
   ``setRC.tcl`` and the raised SPEF for both corners. The fillers are
   removed.
4. Every banned instance is swapped for its replacement in place. Macros,
   pins and the outline are not touched.
5. New and resized cells that overlap another cell are legalized row by
   row. Where the rows within 1.1 um cannot hold their cells with 5% of
   their length to spare, they first give up the cells whose nets grow
   least when each moves to the free row nearest the point that its nets
   pull it to (the median of its nets' spans). An unchanged cell is charged
   4 um of wire more, since it counts against the budget, and registers
   and clock cells are never given up. Every other cell takes the gap
   beside it, or else pushes at most two unchanged neighbours by up to 3 um
   along its own row or a row within 1.1 um. The cells given up, and any
   cell still without room, go to the detailed placer from their new places
   while every other cell is LOCKED, within 5 um sideways and 2 um up or
   down, then within 30 and 80 um, then 60 and 160 um. The rows are cut
   at the database's own hard placement blockages (the top's lane pin
   fields), and a replacement that no longer lies within its row segment
   is placed again: two hold buffers that stood flush with lane 0's pin
   field had grown into it and failed the placement check.
   ``6_0_eco_legal.odb`` is written.
6. Slew, capacitance, setup and hold are repaired with the flow's margins
   and the extended dont-use list, and legalized the same way. No buffer
   is removed, and gates are neither cloned nor pin-swapped, so that no
   routed wire is left on a pin of another net. The raised SPEF is then
   read over placement estimates, and every net whose pins have changed
   takes its estimate again, because the SPEF gives such a net no wire to
   a new load. The figures printed for each corner thus time the changed
   nets on estimates and every other net on its extraction.
   ``6_0_eco_place.odb`` is written.

The legalization can keep its cells out of the pin fields of hardened
blocks. With ``ECO_PIN_KEEPOUT`` set (um), a band of that depth lies on both
sides of each edge of a block that carries its pins, over the pins' span and
``ECO_PIN_KEEPOUT_MARGIN`` um beyond it, for the blocks whose master matches
``ECO_PIN_KEEPOUT_MASTERS``. These are the bands of the routed repair
(``flow/common/hold_eco.tcl``). No cell that is placed or pushed along its
row lands in a band, and the bands are placement blockages while the
detailed placer runs. A replacement that fits where it stands stays there,
in a band or not. The top's ECO sets the bands to 8 um and 22 um at every
lane, the values of its closing round, because the lanes' pins meet the
buses to the lanes beyond there and the closing round's route left all of
its markers there. The lane's ECO sets no band.

``eco/eco_route.tcl`` then reads ``6_0_eco_place.odb`` in a session of its
own, with the frozen database for comparison. A master refresh keeps every
instance's name and place, so the frozen database serves as well as the
refreshed copy.

7. The wires of every net whose pins changed, or that meets a new, moved or
   reshaped cell, are removed, and so are those of the signal nets of every
   cell within 0.5 um of such a cell in its row. A cell that kept its place
   and pin shapes (a Vt swap) keeps its wires, and so does every other net,
   the untouched clock nets among them. The global router routes the nets
   without wires, with the kept wires taking their share of every routing
   cell, and the detailed router routes them. Its first three passes keep
   every other wire as it is, and the later ones may move any wire near a
   marker. Should the router stop with DRT-1231, the nets of the instance
   that it names lose their wires, clock nets included, and so does every
   signal net, and it starts again. The router writes its markers after
   every pass (``eco_route_drc.rpt-N.rpt``), and ``6_0_eco_route.odb`` is
   written.

``eco/eco_repair.tcl`` then repairs the rerouted database at its own
extraction, in a session of its own.

8. ``6_0_eco_route.odb`` is extracted with the raised rules and timed like
   the frozen one. The committed flow SDC is read after the parasitics, so
   that its port budgets count from the routed tree.
9. Slew and capacitance are repaired with 10% to spare, setup with 10 ps
   and hold with 3 ps, by sizing and buffering only. The new cells are
   legalized as in step 5 but without the spare share, and parasitics are
   read again as in step 6. Setup is repaired again on their places, and
   their nets are rerouted as in step 7
   (``eco_repair_drc.rpt-N.rpt``). ``6_0_eco_repair.odb`` is written.
   Where the router leaves markers, the frozen flow's clean-up routes
   follow (``flow/common/route_finish.tcl``: up to three new
   ``detailed_route`` sessions on the written database,
   ``eco_repair_cleanN.rpt``), and ``eco/eco_finish.tcl`` stops the stage
   with an error if the last report still holds any marker. The lane's
   one-pass rebuild had stopped with 169 markers at this point (run record
   "Element lane, kit update", section 12), and again in the same way from
   a clean checkout on 2026-12-27.
10. ``eco/eco_finish.tcl`` reads the written database in a session of its
    own and extracts it again. Every driver whose loads
    read over 95% of the 320 ps slew limit takes the faster Vt of the same
    cell, whose pins are the same, so that no wire changes.
    ``6_0_eco_repair.odb`` is written.
11. Fillers are placed again and ``6_1_fill.odb`` is written. That
    database is then extracted with the raised rules and timed like the
    frozen one. On the lane, ORFS's final report and GDS merge then write
    ``6_final.*``, extracting with the raised rules.

The top then takes a clock round (``6_0_eco_clock``). The ECO replaces the
tree's banned clock gates and buffers and routes their clock nets again,
and the first top ECO's flat core clock skew came out at 109.0 ps at SS
against 80 ps, with the top's registers 20 to 43 ps beyond the frozen skew
pass's plan for the ECO's case (run record "Top, kit update", section 6).

12. ``flow/common/hold_eco.tcl``, the frozen flow's repair round, reads the
    filled ``6_1_fill.odb`` with the ECO's settings: extraction with the
    raised rules, the raised layer RC for new wires (``ECO_RC_DIR``), the
    ECO lane's views, and the banned cells barred (``ECO_BANNED``).
    ``flow/common/clock_plan.tcl`` plans the top's clock stages on these
    routed wires so that the registers of both levels fit a 74 ps window at
    SS, and a leaf-split buffer whose registers lie later than any window
    that holds the lanes' registers moves to the middle of the path from
    its driver to its registers (taking it out had left its register at
    96.8 ps of clock slew at TT). The round makes the plan, repairs slew and setup with
    10% and 10 ps to spare and hold with 10 ps, keeps new cells out of the
    lanes' pin bands, and routes again only the touched nets and their
    neighbours, keeping every other wire, clock wires included.
    ``flow/common/route_finish.tcl`` runs its clean-up routes on the
    result, and ``eco/eco_fill.tcl`` places the fillers, writes
    ``6_1_fill.odb`` and times it like the frozen database. ORFS's final
    report and GDS merge then write ``6_final.*``.

The legalization, net selection and rerouting procedures are shared in
``flow/common/reroute.tcl``.

``eco/eco_check.py`` then compares the ECO database with the frozen one and
fails the target when a bar is missed.

=================================  ==========================================
Count                              Bar
=================================  ==========================================
Banned instances replaced          every banned instance of the frozen level
Banned instances remaining         none
Other cells changed                under 4% of the frozen standard cells
                                   (added, removed, resized or moved)
Macros moved or changed            none
Pins moved or changed              none
=================================  ==========================================

A macro is compared by master name, place and orientation. The top's lanes
take the ECO lane's abstract under the same master name, which the ECO must
do, so the frozen database is the reference for placement and identity and
sign-off's macros check covers the abstract.

Given the ECO sign-off's ``report.json`` as a fifth argument, the check also
prints sign-off's ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` beside its own counts of every cell, replacements included.
``make test-eco-check`` gives the check the frozen lane as its own ECO, which
still holds every banned instance, and passes only when the check fails.

Pins, pin order, outline, ports and logic are held by the ``[frozen]`` table
of each ECO configuration. Placement is not held there, because every
replacement of a weakest drive is wider than the banned cell and moves when
it is legalized. Both ECO configurations give every corner the raised rules,
and a goal of no removed cell.

5 Testing
=========

``kit_update.py`` was run on the installed platform. The raised ``setRC.tcl``
differs from the platform's only in the capacitance of M2 to M7 and of the
two default wire RCs, each by a factor of 1.10. Read through the lane's setup,
it gave 1.10 times the platform's wire capacitance on every net of the placed
lane. The rules differ only in the coupling and fringe columns of 1,845 table
rows of M2 to M7. Extracted with both sets, a routed lane had 27.77 pF of net
capacitance with the kit's rules and 30.55 pF with the raised ones (a ratio
of 1.1000).

The ECO stage was run on copies of the lane at three stages. The placed and
clock-tree databases have no routing, so the stage stopped after
legalization there. The routed database was a scratch route of the lane
with the flow's settings, not the frozen level.

=========================  ==========  ============  ===============
Figure                     Placed      Clock tree    Routed
=========================  ==========  ============  ===============
Banned instances           877         4,130         4,218
Replaced                   877         4,130         4,218
Remaining                  0           0             0
Other cells changed        613         148 (0.8%)    436 (2.4%)
Setup slack, ps            105 / 105   -15 / 2       46 / 89
Hold slack, ps             -6 / 10     7 / 10        -15 / 10
Largest move, um           5           51            59
=========================  ==========  ============  ===============

The slacks are before and after the ECO, at the slow and fast corners. On the
routed copy they rest on the raised extraction before the swap, and on
placement estimates for the nets that the ECO changed. Its changed count is
the stage's own (10 slew buffers, 425 hold buffers and one resize), since the
database after routing was not written. On the placed database the clocks
are ideal and the hold repair of the memories' inputs fell to the ECO, so its
count is no measure of the routed ECO. On the clock-tree database the placer
first failed on 290 replacements at its default reach of 100 rows, and passed
once the reach was widened.

The reroute of the routed copy did not finish. Its 6,381 touched nets are a
third of the lane's. The incremental global route dropped one clock rule
(GRT-0273) every few minutes for 20 minutes without clearing its overflow,
and was stopped. With the overflow left to the detailed router, that router
stood at 273,058 violations 60% through its first pass after 40 minutes,
against 1,713 at the same point when the whole lane was routed from scratch,
and it was stopped there. That session had extracted parasitics before it
routed, which drops the router's patches from the wires in memory, so the
router met its own spoilt wires. The stage now extracts in separate
sessions.

On the frozen lane the ECO is recorded in the run record "Element lane,
kit update". There the legalization keeps the rows at the ports 95% full
and the reroute of 8,422 nets ends with no marker after seven passes. The
repair at the extracted parasitics and its reroute of 154 nets end clean as
well, with 420 other cells changed (2.40%).

The top's ECO stage (``6_0_eco_place.odb`` of ``eco-top``) was run on
2026-12-26 on the closing round's routed top of that date, with the ECO
lane's views, once at 937f3df and once at a321bd3, which adds the master
refresh, the estimates of changed nets and the lanes' keep-out bands. At
a321bd3 the four lane instances took the ECO lane's master, whose implant
obstructions begin 0.025 um from the lane's edge against 0.031 um in the
frozen abstract. The table gives both runs. The band counts are of cells
whose origin lies in one of the four bands, and the other counts are those
of ``eco/eco_check.py`` on ``6_0_eco_place.odb``.

=======================================  =============  =============
Figure                                   937f3df        a321bd3
=======================================  =============  =============
Banned instances replaced                13,814         13,814
Replacements to legalize                 5,044          5,044
Detailed placer, replacement / repair    1 / 31         521 / 93
Cells added in the bands                 81             0
Unchanged cells moved in the bands       89             0
Replacements in the bands                1,364          782
Other cells added                        696            692
Other cells moved                        293            423
Other cells changed                      993 (1.67%)    1,119 (1.88%)
Nets to route again (step 7)             33,956         34,040
Setup slack at SS / FF, ps               1.63 / 190     1.63 / 190
Hold slack at SS / FF, ps                10.34 / 5.18   10.34 / 5.18
Hold slack at FF as printed, ps          -7.34          5.18
=======================================  =============  =============

The slacks are those before routing, on the raised extraction with the
changed nets estimated from placement. The stage at a321bd3 prints them so,
and the database of the run at 937f3df was timed the same way in a session
of its own. That stage had printed -7.34 ps of hold at FF because the SPEF,
read last, left the new hold buffers' input nets without wire. At a321bd3,
616 of the replacements to legalize stood in a band and left it, most of
them through the detailed placer. Of the 1,042 replacements and 70 added
cells that the run at 937f3df put in the band at lane 0's pin edge, 577
replacements stay in place there at a321bd3, and no cell is added or moved
there. The reroute, repair and sign-off of the top's ECO on its signed-off
database are recorded in the run record "Top, kit update".
