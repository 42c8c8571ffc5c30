.. ============================================================================
.. lane_route.rst : element lane from placement to GDS
.. ============================================================================

======================
Element lane, routed
======================

1 Runs
======

The lane was taken from synthesis to GDS and its hand-off views with the
flow's own tree, routing and post-route repair stages, at 4 to 8 threads
(2026-12-25 and 26). Setup is at the slow corner and hold at the fast
corner, with the lane's flow SDC. The figures up to global route are the
flow's estimates, and those after detailed route are from extraction with
the kit's rules. The first run below had no register balancing after the
tree. The second balanced its clock gates in two passes (``FLW-0976``: 18
stages in front of 12 gates or leaves, then 8 in front of 8) and was routed
again from its tree. The third is the lane as it stands: the second run's
detailed route, repaired again by the corrected post-route stage of commit
802f9d0 (section 2.5).

==============================  ==================  ==================  ==================
Stage                           Unbalanced tree     Balanced tree       Repaired again
==============================  ==================  ==================  ==================
Clock tree, setup / hold        +95.8 / +10.0 ps    +103.9 / +10.0 ps   as balanced
Hold buffers at the tree        2,304               2,047               as balanced
Global route, setup / hold      +51.3 / -17.2 ps    +74.3 / -9.6 ps     as balanced
Detailed route, setup / hold    +46.7 / -3.4 ps     +68.5 / -4.2 ps     +76.0 / -4.2 ps
Router passes, minutes          5, 17               8, 27               8, 38
Repair: cells, rerouted nets    152, 296            153, 303            192, 1,052
After repair, setup / hold      +46.7 / +10.0 ps    +68.5 / +10.1 ps    +66.6 / +9.3 ps
Sign-off setup / hold           +49.7 / +9.5 ps     -76.9 / +5.2 ps     +65.7 / +10.0 ps
Sign-off verdict                24 passed,          25 passed; slack,   SIGNOFF PASS
                                record failed       electrical,         (27 passed)
                                                    record failed
==============================  ==================  ==================  ==================

No rerouted net was a clock net in any repair, and every route ended with
0 violations. The after-repair figures of the first two runs were read in
the routing session without the extracted values (section 2.5), and the
third run's from the extraction read back. The detailed-route figure of
the third run is its repair's reading of the same routed database, with
the committed SDC read on the routed parasitics.

The balanced lane's first sign-off run (``signoff run
signoff/bwca_lane.toml``, 2026-12-25) missed setup by 76.9 ps on 15 of
3,304 endpoints, all from ``obs_k`` inputs into ``gain_in`` registers, and
slew on two pins of the same path::

    fail setup/func/SS: -0.076866 ns (at least 0), obs_k[105] to gain_in[105]$_DFFE_PP_/D;
         15 of 3304 endpoints miss, by 0.4641 ns in all
    fail slew/func/SS: 2 pins over; worst hold4264/A 0.3429 ns (at most 0.32)

A hold buffer (``HB4xp67``) at the port drove the port's 26 um wire
(14 fF) in 232 ps at 0.34 ns of slew. The repair had put it there because
its session never set the flow's don't-use list, which bars every ``xp``
cell, and it read the path as passing because its report was taken with no
wire parasitics (section 2.5). The third run's sign-off
(``signoff run signoff/bwca_lane.toml``, 2026-12-26) passes slack and
electrical with +65.7 ps of setup and +10.0 ps of hold. Its second run,
``signoff run signoff/bwca_lane.toml --record`` on the same day, wrote the
figures to ``signoff.csv`` and ended::

    SIGNOFF PASS bwca_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The table compares the sign-off runs of the previous routed lane, the
balanced lane and the lane as it stands.

===========================  ============  ============  ============
Figure                       Previous      Balanced      Repaired
===========================  ============  ============  ============
Synthesized cells            14,060        14,392        14,392
Placed cells                 17,677        17,457        17,496
Setup slack, SS              +25.6 ps      -76.9 ps      +65.7 ps
Hold slack, FF               +9.3 ps       +5.2 ps       +10.0 ps
Port-register skew, SS       -             11.8 ps       12.1 ps
Static IR drop (limit 1%)    2.45%         0.66%         0.66%
Clock slew, TT (limit 60)    82.1 ps       49.3 ps       49.1 ps
Slew, SS (limit 320 ps)      337.5 ps      342.9 ps      passes
Power                        32.8 mW       32.8 mW       32.8 mW
===========================  ============  ============  ============

2 Causes and fixes
==================

2.1 Synthesis from the lane's own sources
-----------------------------------------

The routed lane's netlist had 14,060 cells, but its own sources gave
14,392 once the top-level files had been edited: the front end numbers its
objects across every file it reads, and the mapping follows that order.
The lane now reads only its own sources. Its checks sit under ``ifndef
SYNTHESIS`` and start once the pin reset has held four cycles, and the
netlist with them is byte-identical to one with the checks deleted.

2.2 Drop at the register file
-----------------------------

The previous run dropped 2.45% at the register file, whose eleven M4 supply
bars met the one M5 strap pair of the core grid that crossed its 6.08 um
width. Each macro now has a grid of its own, with M5 straps 1.08 um apart
over the register file and 2.16 um over the capture macros, joined to
every bar and to the M6 straps. The drop fell to 0.67% in the unbalanced
run and 0.66% in the balanced one.

2.3 Scan enable and clock slew
------------------------------

The scan enable's slew reached 337.5 ps on 24 pins at SS after repair had
buffered it. The scan stage now builds its tree: 1,339 loads under 146
BUFx4 in three levels, and no scan-enable pin is over the limit since. The
clock slew of 82.1 ps at TT came from the previous repair stage, which
routed every net again, clocks included. The new stage reroutes only the
nets it touched and keeps every clock wire (49.3 ps at TT). The two pins
still over the slew limit lie on the hold buffers of an ``obs_k`` input
(section 1).

2.4 Post-route repair
---------------------

``hold_eco.tcl`` first removed the wires of the touched nets alone. The
router then reached 278,380 violations 30% into its first pass and crashed,
so the stage routed every net again (about 25 minutes). The cause was the
extraction in the same session, which rewrites the wires it reads and drops
the router's patches; the same stage had written its database after
extracting and so lost the patches in the GDS (5,189 M2 min-area markers in
the first sign-off run). The extraction now runs in a session of its own
that writes only a SPEF. A trial on the previous routed lane rerouted 3,019
nets with 245 new cells: 6,502 violations after the first pass, 0 after
the sixth.

2.5 Extraction read back, and the repair's cell list
----------------------------------------------------

OpenROAD's extraction fills its own tables but does not annotate the
timer. The views and the repair's closing report had read the routed lane
with no wire parasitics at all, so every net carried only its pin load
(0.5 fF on the ``obs_k[105]`` path, against 14 fF at sign-off). The view
session and the repair now write the extracted values and read them back.
The lane's register insertion at SS then reads 365 to 403 ps (mean 379 ps)
where the views had said 289 to 368 ps, so the lane's flops are 38 ps apart
and not 80 as the earlier figure suggested.

The repair session had not set the flow's don't-use list, which every stage
of the flow sets for itself, so its hold repair could take the kit's
``HB4xp67``. With the list set and the committed SDC read after the
routed parasitics, the same routed database took 191 BUFx2-class hold
buffers, and its 1,052 rerouted nets (669 of them the neighbours' of new
cells) routed clean in eight passes and 38 minutes at 4 threads.

3 Congestion
============

The congestion report of the global route is this::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              114395         41043           35.88%             0 /  0 /  0
    M3              151989        109130           71.80%             0 /  0 /  0
    M4              116232         27455           23.62%             0 /  0 /  0
    M5              164248         69480           42.30%             0 /  0 /  0
    M6              165054         14687            8.90%             0 /  0 /  0
    Total           711918        261795           36.77%             0 /  0 /  0

This is the unbalanced run's report. The macros' own M5 straps took 6% of
the M5 resource (174,471 to 164,248).

4 Hand-off views
================

The LEF and the three Liberty views are written from the routed lane, one
corner a session, without the clock port's driving cell. The same session
writes the lane's clock insertion from its clock port, which the top's
clock tree uses (``bwca_lane_insertion_CORNER.txt``).

========  ===========================  ==========================
Corner    Registers, min / mean / max  Memories
========  ===========================  ==========================
slow      366.5 / 379.5 / 402.8 ps     311.3 / 326.7 / 340.8 ps
typical   271.8 / 284.0 / 304.5 ps     238.8 / 253.3 / 266.4 ps
fast      217.7 / 230.3 / 249.6 ps     198.6 / 212.5 / 225.3 ps
========  ===========================  ==========================

These are the repaired lane's views, with the extraction read back. The
views written before that read no wire parasitics and gave 288.7 / 302.4
/ 368.4 ps for the registers at the slow corner.

.. image:: bwca_lane.png
   :width: 240
