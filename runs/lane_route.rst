.. ============================================================================
.. lane_route.rst : element lane from placement to GDS
.. ============================================================================

======================
Element lane, routed
======================

1 Run
=====

The lane was taken from synthesis through the clock tree and global route
into detailed route, with the flow's own tree and routing hooks. The
figures below are at the slow corner for setup and the fast corner for
hold, with the lane's flow SDC and the flow's parasitic estimates.

=====================  ===========  ===========  ==========  ===========
Stage                  Setup slack  Hold slack   Overflow    Cells
=====================  ===========  ===========  ==========  ===========
Detailed placement     +208.8 ps    not timed    -           15,916
Clock tree, repaired   +110.7 ps    +10.0 ps     -           18,797
Global route           +72.0 ps     -26.1 ps     0           18,800
=====================  ===========  ===========  ==========  ===========

The placement figure is higher than the earlier +108.7 ps, because the test
inputs now count from the registers' mean arrival alone (see 2.3).

2 Causes and fixes
==================

2.1 Memory clocks
-----------------

The memories' clock pins are taken off before the tree is built and hung
on the register tree afterwards. Hung straight on the leaf of the nearest
register, all six pins (four capture macros and both register-file clocks)
landed on one leaf, and the tree step stopped with 3,241 hold buffers and
RSZ-0060::

    704.88  313.89  532.68 ^ u_capture.u_cap_b0_h1.u_macro/clk (fakeram_256x128)
                               -267.05   slack (VIOLATED)

Each memory now gets a buffer of its own at its clock pins. Fed one stage
above the leaf, the memories were clocked about 80 ps after their
registers and needed 3,288 hold buffers. Fed four stages up, which is about
what the buffer and its long input wire add, they take 2,567.

2.2 Repair after the tree and at global route
---------------------------------------------

Setup is repaired after the tree with a margin of 60 ps, since the lane's
register paths read up to 60 ps worse at global route. Hold is repaired
with the standard 10 ps margin and a buffer cap of 35% of the instances. A
hold margin of 30 ps took 5,466 buffers, which the detailed placer could not
legalize in the channel (DPL-0036, 659 cells).

The stock repair at global route was dropped. Its incremental reroute ran
for over 15 minutes, disabling the clock rule of one net every three
minutes (GRT-0273). A fresh global route after hold repair at that stage
did not converge either, after more than 60 extra iterations. The stage
hook now repairs slew alone.

2.3 Test inputs
---------------

The flow SDC times ``scan_en`` and ``test_mode`` as ordinary inputs. Their
700 ps budget from the registers' mean arrival left the root clock gate's
test enable 42 ps short at global route, because the gate sits at the clock
pin ahead of the tree. Their maximum input delay is now 0 from the mean
arrival. Sign-off holds both by case analysis in function.

3 Congestion
============

The congestion report of the final global route is this::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              114418         39285           34.33%             0 /  0 /  0
    M3              151989        105077           69.13%             0 /  0 /  0
    M4              116370         25981           22.33%             0 /  0 /  0
    M5              174760         70139           40.13%             0 /  0 /  0
    M6              165054         13981            8.47%             0 /  0 /  0
    Total           722591        254463           35.22%             0 /  0 /  0

4 Open
======

Hold reads -26 ps at global route (309 endpoints), since no hold repair runs
after the tree. The channel holds 2,567 hold buffers, which is why the
repair at global route could not be kept. Fewer buffers need the memories
clocked earlier still, or fewer hold paths on the scan inputs.

The detailed route was still running when this record was written, with
430 violations after its third pass (4,026 after the first). Fill, GDS,
the hand-off views and the lane's sign-off run had not been reached, so
extracted timing, DRC and LVS of the lane are not checked.

.. image:: bwca_lane.png
   :width: 240
