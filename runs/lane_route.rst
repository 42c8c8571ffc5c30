.. ============================================================================
.. lane_route.rst : element lane from placement to GDS
.. ============================================================================

======================
Element lane, routed
======================

1 Runs
======

The lane was taken from synthesis to GDS and its hand-off views with the
flow's own tree, routing and hold ECO stages, at 8 threads. Setup is at the
slow corner and hold at the fast corner, with the lane's flow SDC. The
figures up to global route are the flow's estimates, and those after
detailed route are from extraction with the kit's rules.

==============================  ===========  ===========  ========  ========
Stage                           Setup slack  Hold slack   Overflow  DRC
==============================  ===========  ===========  ========  ========
Clock tree, repaired            +113.3 ps    +10.0 ps     -         -
Global route                    +11.8 ps     -27.1 ps     0         -
Detailed route (7 passes)       +30.3 ps     -17.1 ps     -         0
Hold ECO, routed again          +30.3 ps     +10.0 ps     -         0
==============================  ===========  ===========  ========  ========

The tree step inserted 2,576 hold buffers. The hold ECO added 245 cells (3
slew buffers and 242 hold buffers) and touched 478 nets.

2 Causes and fixes
==================

2.1 Stacked capture macros
--------------------------

With the two capture macros of each column abutted, the detailed router
stopped at two markers for six passes and was stopped after the tenth::

    violation type: Metal Spacing
      srcs: inst:u_capture.u_cap_b1_h0.u_macro net:u_capture.macro_rdata\[384\]
      bbox = (42.2480, 85.1040) - (42.2720, 85.1520) on Layer M4

The access wire of the lower macro's topmost read-data pin reaches 0.072 um
above the macro and came within M4 spacing of the upper macro's
obstruction. The upper macro now stands 0.144 um (three M4 tracks) higher.
The next route converged to 0 violations.

2.2 Hold after routing
----------------------

Extraction reads hold 10 ps better than global route, but 287 endpoints
still missed, mostly scan inputs in the multiplier and the capture macros'
write data. The ``hold_eco.tcl`` stage repairs them on extracted
parasitics with 10 ps to spare and legalizes only the new cells. Its first
form removed the wires of the 463 touched nets alone. The router then took
the remaining wires for obstacles of their own nets, reached 278,380
violations 30% into its first pass and crashed in a connectivity check. The
stage now removes every signal wire and routes the level again from the
incremental global route's guides (about 25 minutes).

2.3 Router patches
------------------

The first sign-off run of the routed lane failed routing (5,189 M2 min-area
and 1,139 M3 corner-spacing markers among others) and DRC (9,494 V1
enclosures), and noted that no wire had a patch. The ECO stage had written
its database after extracting parasitics, which drops the router's patches.
It now writes first. The next sign-off run passed routing, DRC and LVS.

3 Congestion
============

The congestion report of the global route is this::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              114356         41829           36.58%             0 /  0 /  0
    M3              151989        110781           72.89%             0 /  0 /  0
    M4              116252         28458           24.48%             0 /  0 /  0
    M5              174471         78136           44.78%             0 /  0 /  0
    M6              165054         19636           11.90%             0 /  0 /  0
    Total           722122        278840           38.61%             0 /  0 /  0

4 Hand-off views
================

The LEF and the three Liberty views are written from the routed lane, one
corner a session, without the clock port's driving cell. The views give the
lane's clock pin these insertion delays (rise).

========  =====================  =====================
Corner    min_clock_tree_path    max_clock_tree_path
========  =====================  =====================
slow      198.4 ps               350.8 ps
typical   148.0 ps               263.4 ps
fast      119.7 ps               214.2 ps
========  =====================  =====================

The minimum is presumably that of the memories' clock pins, which hang four
stages above the leaves. The lane's own sign-off run puts its registers'
mean clock arrival at 349 ps at the slow corner, with 51 ps of skew.

.. image:: bwca_lane.png
   :width: 240
