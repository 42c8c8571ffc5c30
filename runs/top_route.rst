.. ============================================================================
.. top_route.rst : top level from the clock tree to GDS
.. ============================================================================

====================
Top level, routed
====================

1 Runs
======

The top was placed on the balanced lane's views and taken through its
clock tree, global and detailed route, post-route repair and GDS at 8
threads (2026-12-25). Setup is at the slow corner and hold at the fast
corner, with the top's flow SDC. Figures up to global route are the flow's
estimates, and those after detailed route are from extraction. The first
column is the previous session's run, the second a run whose register
groups were balanced on placement estimates (stopped in its post-route
repair, section 4), and the third the run that stands.

===============================  ==============  ==============  ==============
Stage                            Tree builder's  Balanced on     Balanced on
                                 macro tree      placement       global route
===============================  ==============  ==============  ==============
Hold buffers at the tree         11,867          7,455           8,101
Global route, setup              -125.5 ps       -54.8 ps        -96.8 ps
Global route, hold               -72.8 ps        -83.6 ps        -75.2 ps
Global route, TNS                -5.05 ns        -0.81 ns        -2.91 ns
Global route, overflow           0               0               0
Detailed route, setup / hold     -111.2 / -71.6  -101.7 / -76.1  see section 4
===============================  ==============  ==============  ==============

2 Clock tree
============

The tree builder had put the lanes' clock pins on its macro tree and
balanced the top's registers against their insertion delay with 17
``BUFx24`` in front of the register tree; flat skew was 173.5 ps at SS. The
lanes' pins now come off its nets (``FLW-0954``), and the tree builder
clocks only the top's registers and clock gates. Three scripted steps
follow.

1. Register groups behind each clock gate are balanced (``clock_balance.tcl``).
   The tree builder balanced the gates' inputs: each gate's subtree was
   within about 20 ps, but the gates' outputs spread over 150 ps at SS. On
   global-route parasitics, which see the clock wires' detours around the
   lanes, the three passes gave::

       Gate balance: 238 stages added in front of 98 gates or leaves, ... towards 560.2 ps (482.7 to 676.1 ps before)
       Gate balance: 101 stages added in front of 61 gates or leaves, stages taken out in front of 16, ... (516.1 to 676.1 ps before)
       Gate balance: 96 stages added in front of 91 gates or leaves, stages taken out in front of 6, ... (560.3 to 688.6 ps before)

2. A placed branch clocks the four lane pins: five BUFx24 repeaters over
   395 um from the clock root down the west side and along the south side,
   then one buffer under the middle of the lane row and one under each pair
   of lanes.

3. The lanes' flops (pin arrival plus the lane's register insertion from
   its routed views, 302.4 ps at SS and 179.7 ps at FF) are lined up with
   the registers by delay stages at the root of the early side::

       Before alignment: registers 636.7 / 356.2 ps, lane flops 700.5 / 418.6 ps (slow / fast), offset 63.8 / 62.4 ps.
       Round 0, 4 delay stages: registers 709.8 / 394.2 ps, lane flops 700.3 / 418.4 ps (slow / fast), offset -9.5 / 24.2 ps.

The branch's long wires do not speed up at the fast corner as its cells do,
so the lanes end 9.5 ps early at SS and 24.2 ps late at FF. Hold repair at
the tree then inserted 8,101 buffers. Before repair, on the trial with the
same structure, scan inputs made 4,425 of the 6,050 hold endpoints under
the 10 ps margin, with a median slack of -0.4 ps, so most of the count is
one buffer per scan input and not skew between branches.

On global-route parasitics the trial tree came to 642 to 729 ps at SS for
the top's registers, against 664 to 820 ps for the tree balanced on
placement estimates (middle column), whose routed registers spread from
633 to 814 ps.

3 Global route
==============

Global route has no overflow (19.1% of the resources used). Setup reads
-96.8 ps against -54.8 ps for the tree balanced on placement estimates,
and the worst paths in both are data paths of the gain unit and the
tracker, which the post-route repair sizes.

4 Detailed route and post-route repair
======================================

The run balanced on placement estimates was routed in 70 minutes (0
violations) and read -101.7 ps of setup and -76.1 ps of hold on extracted
parasitics. Its post-route repair sized 21 cells and took setup to +3.1 ps,
then inserted 2,374 hold buffers and left one endpoint,
``u_lane1/scan_in[1]``, at -25.4 ps (RSZ-0064). It rerouted 5,087 nets, one
of them a clock net. The router stopped once on a pin without an access
point (DRT-1231) on an untouched register, and the stage routed that
register's nets again and went on, with 11,921 violations after its first
pass. That run was stopped there, to give the machine to the run that
stands.

The run that stands was routed in 60 minutes to 0 violations. On
extracted parasitics it read -155.8 ps of setup, -82.3 ps of hold and
-3.38 ns of TNS. Its post-route repair resized 179 cells and added 21
buffers for slew (345 violations), sized 33 cells for setup (79 endpoints,
to +7.1 ps) and inserted 1,861 hold buffers for 1,908 endpoints (to +10.0
ps), then rerouted the 4,128 nets they touched, one of them a clock net::

    [INFO FLW-0961] Legalizing 2089 new or resized instances.
    [INFO FLW-0962] 4128 nets touched by the repair, 1 of them clock nets; their wires are routed again.
    [INFO DRT-0199]   Number of violations = 11112.
    [INFO DRT-0199]   Number of violations = 1115.
    [WARNING FLW-0965] No access point on a pin of u_ingest.position\[5\]$_SDFFE_PP0P_: its nets are routed again.

    [INFO DRT-0199]   Number of violations = 12260.
    [INFO DRT-0199]   Number of violations = 2233.
    [WARNING FLW-0965] No access point on a pin of u_ingest.cap_wdata\[61\]$_DFFE_PP_: its nets are routed again.

As in the stopped run, the router stopped on a pin without an access point
on an untouched register, twice here and on a different register each
time, and each restart began its passes again (about 20 minutes each at
8 threads). The reroute had not finished when this record was written, so
the run has no GDS and no sign-off run yet. Removing one register's nets
after each stop does not serve at the top: the trial on a lane copy that
also rerouted the nets of every cell beside a new or moved one met no such
stop, and that is the next step for the top.

The routed clock arrivals (extracted, before the repair) are these, in ps
at SS, with the lane flops' figures taken as pin arrival plus the lane's
register insertion.

==========================  ============  ============  ============
Sinks                       Minimum       10th to 90th  Maximum
==========================  ============  ============  ============
Top registers               623.2         628 to 671    801.1
Lane clock pins             371.9         -             382.5
Lane flops                  660.6         -             750.9
==========================  ============  ============  ============

Most registers lie within about 45 ps (10th to 90th percentile of each
unit). The maximum belongs to a few ungated registers behind the tree
builder's own delay chain, at about 800 ps, and a gated leaf of the tracker
with 131 ps of slew at FF; with them the flat spread at SS is about 178 ps,
and without them about 127 ps, against 80 ps.
