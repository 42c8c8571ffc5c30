.. ============================================================================
.. top_route.rst : top level from the clock tree to GDS
.. ============================================================================

====================
Top level, routed
====================

1 Runs
======

The top was placed again on the routed lane's views and taken through its
clock tree, global and detailed route to GDS at 8 threads. Setup is at the
slow corner and hold at the fast corner, with the top's flow SDC. Figures up
to global route are the flow's estimates.

=================================  ===========  ===========  ==============
Stage                              Setup slack  Hold slack   Hold buffers
=================================  ===========  ===========  ==============
Detailed placement (ideal clocks)  +56.9 ps     not timed    -
Clock tree, hold margin 25 ps      +37.7 ps     -108.0 ps    2,669
Clock tree, hold margin 10 ps      +47.5 ps     +10.0 ps     11,867
Clock tree, no insertion delay     +6.5 ps      +10.0 ps     13,523
Global route (margin 10 ps)        -125.5 ps    -72.8 ps     11,867
=================================  ===========  ===========  ==============

The second row was the flow's first setting and was dropped, because
repair gave up (RSZ-0064) on ``u_seq.lane_clk_en[1]``, a path from the
lanes' ``lane_busy`` whose setup slack cannot take 177 ps of delay. The
fourth row is a trial on a copy of the same placement. The route went on
from the third row.

2 Clock tree
============

The tree builder reads each lane's insertion delay from its view and puts
the lanes' clock pins on a macro tree. It balances the registers against
them with a chain of 17 ``BUFx24`` delay buffers in front of the register
tree. The chain overshoots. At the fast corner the lanes' clock pins are
clocked at about 192 ps and the top's registers at about 524 ps, 332 ps
later, while the lane's view gives 120 to 214 ps from its pin to its
flops. At the slow corner the registers reach 807 ps (rise) and the
configured-weight macro, which hangs on its own buffer, 373 ps::

    Clock clk_core
    rise -> rise
        min     max
     373.12         network latency u_weight_mem.u_macro/clk
             807.30 network latency u_seq.lane_clk_en[1]$_SDFF_PP1_/CLK

Every path from a lane output into a top register is then about 120 ps
short of hold at the fast corner, which is what the 11,867 hold buffers
pay for. Without the lanes' insertion delay (fourth row) the lanes are
clocked late instead, and hold repair takes more buffers and most of the
setup slack. The lanes are to be taken off the tree builder's nets like
the memories and hung on the tree where their own insertion delay lines
them up with the registers.

3 Global route
==============

Global route has no overflow (18.9% of the resources used). Timing reads
much worse than after the tree, because the clock nets' routed wires
spread the register tree. The worst setup path is inside the gain unit,
launched at 798 ps and captured at 699 ps::

    798.48  798.48   clock network delay (propagated)
                     ^ u_gain.g_lane[1].zero$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
    ...
                     ^ u_gain.g_lane[0].carry_reg[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    699.25 1875.25   clock network delay (propagated)
                               -125.49   slack (VIOLATED)

The worst hold paths are the scan inputs of the broadcast registers
(``bcast_u1``), launched at 452 ps and captured at 603 ps. Setup and hold
are not repaired at global route, so both misses go into detailed route
as they are.

4 Detailed route and GDS
========================

The detailed router took 7 passes and 1 h 8 min at 8 threads (17,597
violations after the first pass, 2,675, 2,010, 107, 2, 2, then 0), with a
peak of 24.7 GiB. The hold ECO was not run on the top (``TOP_HOLD_ECO`` is
0), so the routed database went to fill and GDS as the router left it. The
flow's final report reads setup -111.2 ps and 4.2 ns of total negative
slack at the slow corner, and the setup skew of its worst pair is 533 ps::

    Clock clk_core
     814.06 source latency u_seq.lane_clk_en[1]$_SDFF_PP1_/CLK ^
    -299.76 target latency u_lane1/clk_core ^

The sign-off run of the routed top is recorded in ``signoff.rst``.

.. image:: bwca.png
   :width: 700
