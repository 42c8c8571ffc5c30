.. ============================================================================
.. lane_route.rst : element lane from placement to GDS
.. ============================================================================

======================
Element lane, routed
======================

1 Runs
======

The lane was taken from synthesis to GDS and its hand-off views with the
flow's own tree, routing and post-route repair stages, at 8 threads
(``make lane-abstract``, 2026-12-25, commits c3cb957 and 2346940). Setup is
at the slow corner and hold at the fast corner, with the lane's flow SDC.
The figures up to global route are the flow's estimates, and those after
detailed route are from extraction with the kit's rules.

==============================  ===========  ===========  ========  ========
Stage                           Setup slack  Hold slack   Overflow  DRC
==============================  ===========  ===========  ========  ========
Clock tree, repaired            +95.8 ps     +10.0 ps     -         -
Global route                    +51.3 ps     -17.2 ps     0         -
Detailed route (5 passes)       +46.7 ps     -3.4 ps      -         0
Post-route repair, rerouted     +46.7 ps     +10.0 ps     -         0
Sign-off, SS and FF             +49.7 ps     +9.5 ps      -         0
==============================  ===========  ===========  ========  ========

The tree step inserted 2,304 hold buffers. The post-route repair added 152
cells (151 hold buffers and one slew buffer) and rerouted the 296 nets
they touched, none of them a clock net. Detailed routing took 17 minutes
and the repair with its reroute about 12. The sign-off run of this
database (``signoff run signoff/bwca_lane.toml``, 2026-12-25) passed every
check but the record, whose figures are those of the previous lane; its
figures are in ``signoff.csv``.

The table compares the run with the previous routed lane.

===========================  ============  ============
Figure                       Previous      This run
===========================  ============  ============
Synthesized cells            14,060        14,392
Placed cells                 17,677        17,697
Setup slack, SS              +25.6 ps      +49.7 ps
Hold slack, FF               +9.3 ps       +9.5 ps
Static IR drop (limit 1%)    2.45%         0.67%
Clock slew, TT (limit 60)    82.1 ps       58.5 ps
Slew, SS (limit 320 ps)      337.5 ps      303.1 ps
Power                        32.8 mW       32.8 mW
===========================  ============  ============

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
every bar and to the M6 straps. The drop fell to 0.67%.

2.3 Scan enable and clock slew
------------------------------

The scan enable's slew reached 337.5 ps on 24 pins at SS after repair had
buffered it. The scan stage now builds its tree: 1,339 loads under 146
BUFx4 in three levels. The clock slew of 82.1 ps at TT came from the
previous repair stage, which routed every net again, clocks included. The
new stage reroutes only the nets it touched and keeps every clock wire.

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

The macros' own M5 straps took 6% of the M5 resource (174,471 to 164,248).

4 Hand-off views
================

The LEF and the three Liberty views are written from the routed lane, one
corner a session, without the clock port's driving cell. The same session
writes the lane's clock insertion from its clock port, which the top's
clock tree uses (``bwca_lane_insertion_CORNER.txt``).

========  ===========================  ==================
Corner    Registers, min / mean / max  Memories
========  ===========================  ==================
slow      249.8 / 262.0 / 368.4 ps     216.6 ps
typical   185.2 / 194.4 / 276.6 ps     160.8 ps
fast      149.1 / 156.5 / 224.9 ps     129.5 ps
========  ===========================  ==================

At every corner the mean lies about 12 ps above the minimum and about 100
ps below the maximum.

.. image:: bwca_lane.png
   :width: 240
