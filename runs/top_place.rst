.. ============================================================================
.. top_place.rst : top level placed with 32 scan chains
.. ============================================================================

==========================
Top level, 32 scan chains
==========================

1 Run
=====

The top was synthesized again with the 32 scan ports of the package and
taken to detailed placement with the views of the placed lane. The chains
are stitched at the first global placement as follows.

======  ==========  ===============================================  =========
Chains  Clock       Contents                                         Length
======  ==========  ===============================================  =========
0-2     clk_core    10 or 11 top flops and chains 2, 1, 0 of u_lane3  457
3-5     clk_core    10 or 11 top flops and chains 2, 1, 0 of u_lane2  457
6-8     clk_core    10 or 11 top flops and chains 2, 1, 0 of u_lane1  457
9-11    clk_core    10 or 11 top flops and chains 2, 1, 0 of u_lane0  457
12-26   clk_core    top flops                                        457
27      clk_core    top flops                                        439
28      clk_stream  top flops                                        376
29-31   clk_stream  top flops                                        377
======  ==========  ===============================================  =========

The top holds 7,422 core and 1,507 stream scan flops of its own, and each
lane chain 446 or 447 flops. No chain ends on a synchronizer's first stage.
The floorplan and scan check, the stage check at global placement and the
early sign-off run pass.

2 Timing at placement
=====================

The slack of ``clk_core`` is given at the slow corner with ideal clocks.
The first run is the earlier one with 16 chain ports.

===================  ============  ===========  =======  ================
Run                  Slack         TNS          Cells    Std. cell area
===================  ============  ===========  =======  ================
16 chains            +69.6 ps      0            45,967   6,787 um2
32 chains            +82.7 ps      0            50,915   6,944 um2
===================  ============  ===========  =======  ================

The gain comes from the test inputs. ``scan_en`` and ``test_mode`` are no
longer timed for setup in the flow (see below), and they had set the worst
path of the earlier run (``test_mode`` to ``s_axis_tready``, +48 ps).

3 Clock tree trial
==================

A trial of the clock-tree step on this placement, still with the placed
lane's views, stopped in repair at -1,648 ps::

    Startpoint: test_mode (input port clocked by clk_core)
    Endpoint: s_axis_tready (output port clocked by clk_stream)
      1169.88 ^ u_tracker.weight_s5[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       471.00 1640.88 ^ input external delay
              1924.35   data arrival time
      1176.00 1176.00   max_delay
      -900.00  276.00   output external delay
                               -1648.35   slack (VIOLATED)

Two causes showed. Once the tree is built, the functional budget of the
test inputs counts from the core registers' mean arrival, and the crossing
bound of 1,176 ps then asks for the whole path from ``test_mode`` to
``s_axis_tready`` in 276 ps. The flow SDC could not move the budget back to
the clock edge, since the sign-off helper keeps an input delay that has two
reference clocks. The flow SDC now cuts setup from both test inputs, which
sign-off holds by case analysis in function and times in shift. Hold from
them is still repaired.

The placed lane's view also gave the lane's clock pin a maximum insertion
delay of 916 ps and a minimum of 0, so the tree builder put 27 delay buffers
in front of the top's registers to balance them. The routed lane's views
replace it before the top's tree is built.

4 Not done
==========

The top's tree, routing and GDS were not run in this session. The tree is
to be built with the routed lane's views, which were not ready in time. The
chain lengths are from the stitch report and the floorplan check. The shift
of the chains was not simulated on this placement.

.. image:: bwca.png
   :width: 700
