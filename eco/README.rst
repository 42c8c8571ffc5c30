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
                  ``signoff/bwca_eco.toml``
================  ==========================================================

4 ECO stage
===========

``eco/eco.tcl`` serves both levels and runs under ORFS with the level's own
configuration. It reads the frozen ``6_final.odb`` and ``6_final.sdc`` and
takes the following steps.

1. The level's layer setup is read with the raised ``setRC.tcl``, and the
   routed nets are extracted with the raised rules for both corners.
2. The fillers are removed and the incremental global route is started.
3. Every banned instance is swapped for its replacement in place. Macros,
   pins and the outline are not touched.
4. Slew, capacitance, setup and hold are repaired with the flow's margins and
   the extended dont-use list. No buffer is removed, and gates are neither
   cloned nor pin-swapped.
5. New and resized cells are legalized while every other cell is LOCKED. The
   placer may move them up to 30 um across and 80 um along the rows, because
   the rows beside the ports and the memories' inputs are full of port and
   hold buffers. The repair and legalization run a second time.
6. The wires of every net that meets a new, moved or resized cell are
   removed, unless the cell kept its pin shapes and place. Those nets are
   routed globally and in detail, and the rest keep their wires. Should the
   router stop with DRT-1231, every signal net is routed again on the saved
   guides.
7. Fillers are placed again and ``6_1_fill.odb`` is written. ORFS's final
   report and GDS merge then write ``6_final.*``, extracting with the raised
   rules.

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
=================================  ==========================================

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
it gave exactly 1.10 times the wire capacitance of the platform's on every
net of the placed lane. The rules differ only in the coupling and fringe
columns of 1,845 table rows of M2 to M7.

The replacement and legalization steps were run on copies of the lane's
placed and clock-tree databases, which have no routing, so the stage stopped
after legalization there.

=======================  ==========  =============
Figure                   Placed      Clock tree
=======================  ==========  =============
Banned instances         877         4,130
Replaced                 877         4,130
Remaining                0           0
Other cells changed      613         148 (0.8%)
Setup slack, ps          105 / 105   -15 / 2
Hold slack, ps           -6 / 10     7 / 10
=======================  ==========  =============

The slacks are before and after the ECO. On the placed database the clocks
are ideal and the hold repair of the memories' inputs, which the clock-tree
stage normally makes, fell to the ECO, so its change count is not a measure
of the routed ECO. On the clock-tree database the placer first failed on 290
replacements with its default reach, and passed once the reach was widened.

Not tested yet: the rerouting, fill, final report and GDS steps, the views of
the ECO lane, the top's ECO, and the sign-off runs of both ECO
configurations.
