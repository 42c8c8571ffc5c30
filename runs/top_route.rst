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
threads (2026-12-25 and 26). Setup is at the slow corner and hold at the
fast corner, with the top's flow SDC. Figures up to global route are the
flow's estimates, and those after detailed route are from extraction. The
first column is the previous session's run, the second a run whose register
groups were balanced on placement estimates (stopped in its post-route
repair), the third a run balanced on global route against lane views that
had no wire parasitics (stopped in its reroute), and the fourth the run
that stands, built again from the same placement on the repaired lane's
views with the extraction read back (section 2).

===============================  ==============  ==============  ==============  ==============
Stage                            Tree builder's  Balanced on     Balanced on     Views read
                                 macro tree      placement       global route    back
===============================  ==============  ==============  ==============  ==============
Hold buffers at the tree         11,867          7,455           8,101           8,019
Global route, setup              -125.5 ps       -54.8 ps        -96.8 ps        -69.8 ps
Global route, hold               -72.8 ps        -83.6 ps        -75.2 ps        -65.0 ps
Global route, TNS                -5.05 ns        -0.81 ns        -2.91 ns        -1.04 ns
Global route, overflow           0               0               0               0
Detailed route, setup / hold     -111.2 / -71.6  -101.7 / -76.1  -155.8 / -82.3  -145.6 / -60.1
===============================  ==============  ==============  ==============  ==============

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
   its routed views) are lined up with the registers by delay stages at
   the root of the early side. The third run read the views written
   without wire parasitics (302.4 ps at SS, 179.7 ps at FF)::

       Before alignment: registers 636.7 / 356.2 ps, lane flops 700.5 / 418.6 ps (slow / fast), offset 63.8 / 62.4 ps.
       Round 0, 4 delay stages: registers 709.8 / 394.2 ps, lane flops 700.3 / 418.4 ps (slow / fast), offset -9.5 / 24.2 ps.

   The run that stands read the views with the extraction read back
   (379.2 ps at SS, 230.5 ps at FF), which put the lanes' flops 141 ps
   after the registers::

       Before alignment: registers 636.7 / 356.2 ps, lane flops 778.1 / 470.1 ps (slow / fast), offset 141.4 / 113.8 ps.
       Round 0, 7 delay stages: registers 763.2 / 423.1 ps, lane flops 777.9 / 469.9 ps (slow / fast), offset 14.7 / 46.9 ps.
       Round 1, 2 delay stages: registers 801.2 / 443.5 ps, lane flops 779.8 / 470.6 ps (slow / fast), offset -21.5 / 27.1 ps.

The branch's long wires do not speed up at the fast corner as its cells do,
so the lanes end 21.5 ps early at SS and 27.1 ps late at FF, and the
registers now sit about 800 ps after the clock pin at SS. Delay at the
registers' root is the only lever this step has; a faster lane branch or a
shorter insertion inside the lane would bring both sides earlier, and
neither was tried. Hold repair at the tree then inserted 8,019 buffers
(8,101 in the third run). Before repair, on the trial with the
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
8 threads). That run was stopped there.

The run that stands was routed in 61 minutes to 0 violations and read
-145.6 ps of setup, -60.1 ps of hold and -2.13 ns of TNS on extracted
parasitics, with the committed SDC read on them. Its repair, with the
flow's don't-use list set, resized 175 cells and added 22 buffers for slew
(341 violations), swapped 17 cells to a faster threshold for setup (27
endpoints, to +1.5 ps) and inserted 504 hold buffers for 1,863 endpoints
(to +10.0 ps). It rerouted the 11,946 nets that the 2,901 new, resized or
moved cells touch or sit beside, none of them a clock net::

    [INFO FLW-0966] 2901 new, resized or moved instances; 6496 signal nets of cells beside them are routed again too.
    [INFO FLW-0962] 11946 nets touched by the repair, 0 of them clock nets; their wires are routed again.
    [INFO DRT-0199]   Number of violations = 20277.
    [INFO DRT-0199]   Number of violations = 2112.
    [ERROR DRT-1231] Pin u_ingest.s2_data\[190\]$_DFFE_PP_/D does not have access point
    [WARNING FLW-0967] No access point on a pin of u_ingest.s2_data\[190\]$_DFFE_PP_: all 43990 signal nets are routed again from their guides.
    [INFO DRT-0199]   Number of violations = 20353.
    [INFO DRT-0199]   Number of violations = 3992.

Rerouting the neighbours' nets did not prevent the stop, which came again
in the second pass on the D pin of an untouched ingest register. The stage
then routed every signal net again from its guides, keeping the clock
wires. That route reached 1,689 violations in its fifth pass and stayed
there for 29 more, so the stage wrote the database with them (the stage
checks for open nets only). Most lie on M2 between y = 0 and 50 um and
x = 100 and 175 um (metal spacing, end-of-line keep-out and shorts, a
third of them against the supply rails). The repair's closing extraction
read -13.1 ps of setup and +1.6 ps of hold. A further ``detailed_route``
on the written database, at 6 threads, took the count to 307 in its first
pass, held it for two more and reached 0 in the fifth (42 minutes). That
database is not yet the flow's stage. Filled and streamed, it was timed by
``signoff run signoff/bwca.toml --only slack,clocks,electrical,routing``
(2026-12-26, partial): routing passes, and setup (-13.0 ps on 2
endpoints), shift-mode hold (-27.1 to -28.1 ps on about 1,150 endpoints),
clock slew (119.9 ps) and signal slew (201 pins) read as in the full run
below, so the markers did not move those figures. It has no full sign-off
run.

The top's sign-off run (``signoff run signoff/bwca.toml``, 2026-12-26,
about 30 minutes at 6 threads) ended::

    SIGNOFF FAIL bwca (not signed off): 21 passed; failed: gatesim, equiv, rtl, macros, levels, record; open: slack, clocks, electrical

Gate-level runs (22 of 22), rtl, equiv and levels pass and failed only
because their pending rows were still listed. Routing reports 0 open nets
and 0 violations, and the DRC deck passes, although the router's own report
holds the 1,689 markers above; that difference was not examined. The
misses are these.

==============================  ==============================  ==============
Check                           Worst                           Count
==============================  ==============================  ==============
Setup, function, SS             -13.1 ps                        2 endpoints
Hold, shift, SS to FF           -27.7 ps (stream inputs)        1,153 endpoints
Hold, function, FF              passes                          -
Clock slew, TT (limit 60 ps)    119.9 ps (one tracker leaf)     30 pins
Slew, SS (limit 320 ps)         398.3 ps                        201 pins
Port skew, clk_core, SS         30.7 ps (passes, limit 58.8)    -
Static IR drop                  1.53% (passes, limit 2%)        -
Power, TT                       156.1 mW                        -
==============================  ==============================  ==============

The macros check finds 12 differences, all in threshold-voltage
obstructions, between the lane's abstract in the top's database (the
balanced lane's, read when the top was placed) and the repaired lane's. A
database keeps the masters it was read with, so the repair stage's newer
views did not replace it.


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

5 Further repair rounds
=======================

The misses of that sign-off run came from steps that the first repair
round could not see: the full reroute after its DRT-1231 stop changed the
wires it had repaired, its clock nets keep their wires whatever their
slew, the flow SDC held only the functional budget of the stream inputs,
and the lane's abstract in the database dates from the top's floorplan.
The repair stage now runs in rounds on the routed database, and the top
runs three. Each round swaps in the current LEF of a hardened block whose
abstract differs (``refresh_masters.tcl``), splits register-only clock
leaves whose slew exceeds ``ECO_CLOCK_SLEW`` at SS into groups of at most
30 um along the row, each behind a buffer of the leaf driver's cell, and
then repairs slew, setup and hold as before. The flow SDC now takes the
shift budget (``-min 0``) on the stream inputs. Marker clean-up and the
closing report run afterwards in sessions of their own
(``route_finish.tcl``).

The second round read the database that the further detailed route of
section 4 had cleared (``5_2_eco1``), with 10% of slew margin and 15 ps of
setup margin (2026-12-26, 8 threads). Its log shows the five causes being
met::

    [INFO FLW-0971] bwca_lane: 4 instances take the master of .../bwca_lane.lef, whose abstract differs from the database's.
    worst slack max -12.97
    worst slack min -28.01
    [INFO FLW-0968] Clock leaf clknet_4_12_0__38674_ (7 registers, 122.8 ps at the slow corner): 2 buffers of BUFx24_ASAP7_75t_L.
    [INFO RSZ-0034] Found 344 slew violations.
    [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 104 hold buffers.
    [INFO FLW-0962] 4872 nets touched by the repair, 12 of them clock nets; their wires are routed again.

Five clock leaves got seven buffers. Slew repair resized 184 cells and
added 22 buffers, setup reached +15.7 ps on the flow's extraction, and 104
hold buffers took 1,292 endpoints, the shift-mode stream inputs among
them, to +10.0 ps. The router went from 12,732 markers to 1,364 in two
passes and then stopped on a pin without an access point
(``u_ingest_fifo.mem[793]/SI``, a register beside the new stream-input
buffers). The stage then routed all 52,103 signal nets again from their
guides, which ended at 1,086 markers (20,601, 3,546, 2,720, 1,221 and so on
down to 1,086, unchanged over the last 55 passes). The clean-up route that
followed ran while the repair session still held the design: it stopped
after 12 minutes on a pin without an access point of an untouched gain-unit
register (``u_gain.p_word[1][6]/SE``), and the repair session was killed for
want of memory (about 24 GB each). The database had been written. Its
closing report, run by hand in a session of its own, read +16.2 ps of setup,
+6.1 ps of hold, and 58 pins over the 320 ps slew limit at SS (worst
358.2 ps at ``_70139_/Y``, most of them again the broadcast buffers to the
four lanes), so the full reroute had moved the wires that the round had
just repaired, as in the first round.

The flow was changed for this: the clean-up and report run only after the
repair session has ended, a stop on a pin without an access point takes
the signal nets of every cell within 2 um and one row of it, and the third
round (15% of slew margin) never routes every net again.

The third round read the second round's database (``5_2_eco2``), with 15%
of slew margin and no full reroute. Every block master already matched its
LEF. It split one more clock leaf (55.2 ps at SS), resized 104 cells and
added 24 buffers for 287 slew violations, found no setup violation at its
15 ps margin, and inserted 97 hold buffers for 105 endpoints below its
10 ps margin. It rerouted the 1,279 nets of the 227 new or resized cells
and their neighbours, two of them clock nets. The router took the count,
the second round's 1,086 markers included, from 9,163 to 1,251, 846, 386 and
on to 83 in twelve passes, without a stop on a pin access, but its later
passes took about 20 minutes each, and the run had not ended when this
record was written. The clean-up passes were to be left out of this run
(``ECO_CLEAN_PASSES=0``) for time; the flow's default is three.

The second round's database was filled and streamed as it stood (1,086
router markers) and signed off (``signoff run signoff/bwca.toml -j 6``,
2026-12-26, 31 minutes)::

    SIGNOFF OPEN bwca (not signed off): 28 passed; open: electrical, record; not applicable: frozen, antenna, rebuilt, faults

Setup, hold, clocks and macros now pass, and routing and DRC pass as
before. The electrical check still finds slew over the limit, on the wires
that the full reroute changed. The record check compares against the first
top's figures, which are written only from a run that closes. The two
runs compare as follows.

==============================  ==============================  ==============
Check                           First run                       Second run
==============================  ==============================  ==============
Setup, function, SS             -13.1 ps (2 endpoints)          +16.2 ps
Hold, shift, SS to FF           -27.7 ps (1,153 endpoints)      passes
Hold, all modes and corners     -                               +6.1 ps
Clock slew, TT (limit 60 ps)    119.9 ps (30 pins)              52.1 ps
Slew, SS (limit 320 ps)         398.3 ps (201 pins)             358.2 ps (43 pins)
Slew, TT and FF                 pass                            6 and 21 pins
Port skew, clk_core, SS         30.7 ps                         30.9 ps
Macros (lane abstract)          12 differences                  passes
Static IR drop                  1.53%                           1.53%
Power, TT                       156.1 mW                        156.2 mW
Standard-cell area              7,997 um2                       8,080 um2
==============================  ==============================  ==============

The flat timing script was not run on the second database.

6 Slew ECO
==========

The second sign-off run's 43 slew pins at SS (and 6 at TT, 21 at FF) are
driven by 38 cells, most of them the placement buffers and inverters that
drive the broadcast nets to the four lanes. ``make top-slew-eco`` reads the
pins from that run's ``max_slew`` reports and gives each driver the SLVT
version of its cell (``slew_swap.tcl``), which keeps its footprint, so no
cell moves and no wire is routed again; the final stages then run again::

    SWAP place5507 BUFx4_ASAP7_75t_R -> BUFx4_ASAP7_75t_SL
    SWAP _70139_ INVx3_ASAP7_75t_R -> INVx3_ASAP7_75t_SL
    swapped 38 of 38

The third sign-off run (``signoff run signoff/bwca.toml --record``,
2026-12-26, 23 minutes at 10 threads) ended::

    SIGNOFF FAIL bwca (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

It passes slew at SS and TT, and setup (+16.2 ps), hold (+6.1 ps), clocks,
macros, routing, DRC and the rest pass as in the second run. The run wrote
its figures to ``runs/signoff.csv``, and they were taken back, since the
record is kept for a run that closes. At FF,
19 input pins on one net (``_53348_/A`` and its neighbours) stay 10 to
15 ps over the limit. The net (``net4810``) has 73 loads over a 25 x 12 um
area and is driven by ``place4811``, a BUFx10 that the swap had already made
SLVT. The driver's own output slew is 20 ps; 111 ps of wire delay on its
27 fF of wire gives the far loads 335 ps, so only splitting the load helps
(section 7).

7 Closing round
===============

Two findings from the third sign-off run's database shaped one more repair
round. First, the lane's Liberty views carry no transition limit on their
pins, so neither the flow's repair nor sign-off judged the lanes' inputs.
With the kit's 320 ps set on the whole design (``set_max_transition 320
[current_design]``, now in both mode SDCs), ``signoff run --only
sdc,electrical`` on that database read 1,436 lane input pins over the limit
on 414 broadcast nets, up to 1,742.6 ps at SS (``u_lane3/cap_wdata[46]``).
Flat timing missed setup by 46.8 ps at ``u_lane3/layer_u[61]`` behind one
of them, where the top's INVx5 drives 67 fF of wire to all four lanes and
the far lane's pin reads 1,568.6 ps. Second, the flat core clock skew
(``make check-flat-timing`` on the same outputs) was 170.1 ps at SS, with
the top's registers at 655 to 826 ps and the lanes' at 729 to 770 ps.

``make top-closing-round`` runs ``hold_eco.tcl`` once more on the filled
database (``5_route.odb``, fillers removed first) with three additions:

* ``clock_plan.tcl`` reads, in a session of its own at SS on the round's
  extraction, the arrival of every register of the top and of the lanes'
  registers (the lane's pin arrival plus its slow view's insertion, less
  13.5 ps by which the view's late arrivals exceed the flat means), and
  chooses stage changes that bring all of them into a window of 68 ps.
  Stages of the balance cell (BUFx4, 27.0 ps) go in front of the highest
  node whose every leaf allows them, so that paths inside the subtree keep
  their skew; nodes above a memory's clock buffer, a lane or a port are
  left alone; a late leaf loses its own balance stages.
* ``ECO_SPLIT_PINS`` names the pins of the third run's ``max_slew``
  reports; each net among them with more than 24 loads is split into
  groups behind BUFx4f buffers by halving the loads' bounding box.
* The repair reads the committed SDC, so ``repair_design`` sees the
  lanes' inputs.

The plan and the repair, from the round's log (``5_4_eco4``)::

    Clock plan: 619 leaves, 664 tree nodes, registers 655.5 to 825.5 ps, lanes' registers 728.7 to 770.3 ps at the slow corner
    Clock plan: +1 in front of clkbuf_0_clk_core (BUFx24_ASAP7_75t_L), 7128 registers below
    Clock plan: +1 in front of delaybuf_5_clk_core (BUFx24_ASAP7_75t_L), 808 registers below
    Clock plan: +1 in front of clock_leaf_delay_272_buf (BUFx4_ASAP7_75t_L), 144 registers below
    Clock plan: +1 in front of delaybuf_4_clk_core (BUFx24_ASAP7_75t_L), 864 registers below
    Clock plan: +1 in front of clkbuf_1_0__f__38689_ (BUFx24_ASAP7_75t_L), 198 registers below
    Clock plan: +1 in front of clkbuf_1_1_0_clk_core_regs (BUFx24_ASAP7_75t_L), 186 registers below
    Clock plan: -3 above clkbuf_leaf_19_clk_core_regs (7 registers, 822.3 to 825.5 ps)
    [INFO FLW-0978] Net net4810: 73 loads split over 4 buffers of BUFx4f_ASAP7_75t_SL.
    [INFO RSZ-0038] Inserted 727 buffers in 414 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 506 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 228 hold buffers.
    [INFO FLW-0962] 5023 nets touched by the repair, 13 of them clock nets; their wires are routed again.

The plan moved most of the top's registers 27 ps later against the lanes,
which took hold at the fast corner to -25.3 ps before the hold repair (the
lanes' outputs into the top had 9 ps of hold to spare at FF). Of the
window's width, 12 ps are left against the 80 ps limit for the reroute.

The round's first run allowed 30 router passes. The markers fell from
17,990 after the first pass to 3,206, 2,277 and 1,367, then by 20 to 100 a
pass to 909 after the tenth and 777 after the twelfth, while a pass grew to
9 to 11 minutes. It was stopped there, since 18 more passes would not have
ended in time for a sign-off run that day, and run again with the passes
bounded (``DETAILED_ROUTE_END_ITERATION=10``), which the Makefile target
now sets. At 8 threads the second run repeated the first one's plan,
repair, legalization and marker counts exactly.

The eleven passes (iterations 0 to 10) ended at 883 markers, every one of
them in x = 100 to 160 um, y = 40 to 60 um, where the broadcast nets and their new repeaters
enter lane 0's west pins (368 shorts, 266 end-of-line keep-outs and 133
spacing markers in the router's report). The closing report of the round
read +15.6 ps of setup, -1.7 ps of hold at the fast corner and 54 pins over
the slew limit, worst 576.1 ps at ``wire18815/A``. No clean-up route was
run.

The fourth sign-off run (``signoff run signoff/bwca.toml -j 12``,
2026-12-26, 20 minutes) ended::

    SIGNOFF FAIL bwca (not signed off): 24 passed; failed: routing, drc, lvs, slack; open: electrical, record; not applicable: frozen, antenna, rebuilt, faults

The table compares it with the third run. Flat timing is ``make
check-flat-timing`` on each run's outputs.

=================================  ======================  ======================
Figure                             Third run               Fourth run
=================================  ======================  ======================
Setup, SS                          +16.2 ps                +15.6 ps
Hold, FF                           +6.1 ps                 -1.7 ps (10 endpoints)
Lane input pins over 320 ps, SS    1,436 (not judged)      19 (54 pins in all)
Worst slew, SS                     1,742.6 ps (lane pin)   576.1 ps
Clock slew, TT; port skew          52.1 ps; 30.9 ps        55.5 ps; 30.6 ps
Flat core clock skew, SS/TT/FF     170.1 / 140.8 / 123.9   69.0 / 74.4 / 75.6 ps
Flat setup, SS                     -46.8 ps                +15.6 ps
Routing, DRC, LVS                  pass                    fail (lane 0's entry)
Placed cells; cell area            58,145; 8,079.9 um2     59,419; 8,353.1 um2
Router markers                     1,086                   840
IR drop; power                     1.53%; 156.2 mW         1.53%; 156.3 mW
=================================  ======================  ======================

The third run's slew row is read from ``signoff run --only
sdc,electrical`` with the design's limit; the run itself passed slew with
the SDC of its day. The clock plan met its aim: the flat skew is within
the limit at every corner, and the flat setup miss behind the broadcast
nets is gone. The routing, DRC and LVS misses all lie at the crowded entry to
lane 0, which the router could not clear in eleven passes. The 54 slew pins at
SS are 19 lane inputs (6 of lane 0, 11 of lane 1, 2 of lane 3), 17 inputs of
the new repeaters and 17 scan-enable pins of top registers, plus one D pin:
the repair sized the repeaters on placement estimates, and the routed wires
came out longer (the scan-enable pins were not examined). The hold misses
are 10 endpoints, the worst on ring registers of the gain unit (``u_gain.u_ring``),
which the round had repaired to +10 ps on estimates. A clean-up route
(``route_clean.tcl``, 12 threads, on a copy of the database, 2026-12-26)
read 1,102 markers on loading and still 1,102 after each of three passes
(9, 9 and 2 minutes), so it was stopped: rerouting alone does not clear the
window, unlike the 307 markers of an earlier top, which went to 0 in four
passes. The next round should spread the repeaters along the nets before
they are legalized, so that the entry to lane 0 is less crowded, and repair
slew and hold on the routed extraction. ``build/bwca`` holds the fourth run's
database.

8 Lane pin fields
=================

Each lane brings its 487 signal pins out on its south edge, on every second
M3 track (249 pins, 0.072 um apart) and every second M5 track (238 pins,
0.096 um apart), over 24 um. The third run's database held 1,550 cells in
the first 4 um under lane 0's pins and 612 more in the next 4 um, 958 of
them hold buffers of the tree stage and 384 the scan flops that face the
lane. The router escapes every pin there on M2 to M4, and all of the
closing round's 883 markers lay in that band.

The closing round was first run again with its new cells kept out of an
8 um band at each lane's pin edge (``ECO_PIN_KEEPOUT``, 22 um beyond the
pins' span), slew repaired with 15% to spare, at 12 threads (2026-12-26,
``5_4_eco5``). With hold kept at 14 ps the repair found 2,720 endpoints and
inserted 2,260 hold buffers, so the run was stopped and started again at
10 ps::

    [INFO RSZ-0038] Inserted 863 buffers in 447 nets.
    [INFO RSZ-0032] Inserted 228 hold buffers.
    [INFO FLW-0961] Legalizing 1481 new or resized instances.
    [INFO FLW-0982] Pin keep-out of u_lane0 (S edge, 487 pins): 104.79 39.76 172.35 55.76 um.
    [INFO FLW-0962] 5470 nets touched by the repair, 13 of them clock nets; their wires are routed again.

No new cell was placed in the bands, but the router did worse than in the
first closing round at every pass (20,996, 3,590, 2,713, 1,571 and 1,461
markers after passes 0 to 4, against 17,990, 3,206, 2,277, 1,367 and
1,124), so the run was stopped after the fifth pass. The cells that crowd
the pins were already there, and the reroute of their nets could not
escape the pins around their kept wires.

The cause is in the placement, so the top was built again from its
synthesis (2026-12-26, 12 threads) with the rows within 8 um of each
lane's pin edge, over the pins' span and 20 um beyond, free of cells
(``pin_fields.tcl``, the tap stage's hook). The blockage is cut around the
tap cells in those rows, since the legalizer's check counted the 160 taps
under a whole band as out of their rows, and the lanes' clock branch runs
3 um below the band (``LANE_PIN_FIELD``), since its fixed buffers had stood
in it. The design's transition limit is in force from placement on.

=====================================  ==================  ==================
Figure                                 Third run's build   Rebuilt top
=====================================  ==================  ==================
Cells in the band, placed              1,559               0
Cells in the 4 um below lane 0's band  671                 826
Placement slew repair                  not judged          520 buffers, 282 nets
Hold buffers at the tree               8,019               11,272
Global route overflow                  0                   0
Detailed route                         61 min, 0 markers   37.5 min, 0 markers
=====================================  ==================  ==================

The detailed route went from 17,487 markers after the first pass to 2,457,
1,515, 80, 5, 5 and 0. The repair round of the chain (``5_2_round``: clock
leaf splits, clock plan, slew, setup and hold repair with the keep-out
bands) then read::

    Clock plan: 624 leaves, 611 tree nodes, registers 643.9 to 732.8 ps, lanes' registers 717.8 to 761.8 ps at the slow corner
    Clock plan: +1 in front of wire8710 (BUFx12f_ASAP7_75t_SL), 7422 registers below
    Clock plan: +1 in front of u_gain_cg.u_icg (ICGx2_ASAP7_75t_L), 2265 registers below
    Clock plan: +1 in front of delaybuf_19_clk_core (BUFx24_ASAP7_75t_L), 626 registers below
    [INFO RSZ-0038] Inserted 60 buffers in 68 nets.
    [INFO RSZ-0032] Inserted 562 hold buffers.
    [INFO FLW-0962] 10069 nets touched by the repair, 28 of them clock nets; their wires are routed again.

Six clock leaves were split with 11 buffers. Setup went from -35.9 ps on
the routed extraction to +21.6 ps on the repair's estimates, and 562 hold
buffers took 1,564 endpoints below the 10 ps margin. The router stopped
once on a pin without an access point (``u_gain.p_word[15][2]/SE``), took
the 49 signal nets around it, and then went from 15,473 markers to 1,521,
1,213, 34, 1, 1 and 0 in 32 minutes. The closing report on the extracted
wires read +3.6 ps of setup and -2.9 ps of hold. Note that ``wire8710``,
at the head of the register tree, is a wire repeater that the tree stage
put behind the last of the alignment stages
(``lane_clock_delay_registers_5``).

The last misses were repaired by one more pass of the same stage on the
routed, filled database (``TOP_CLOSING_FIX`` in the Makefile's route
chain: hold margin 3 ps, no clock plan, 12 threads)::

    [INFO RSZ-0038] Inserted 3 buffers in 5 nets.
    [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0962] 32 nets touched by the repair, 0 of them clock nets; their wires are routed again.

The router went from 526 markers to 338, 342, 1 and 0 in 21 minutes, and
the closing report read +11.3 ps of setup and +3.7 ps of hold.

The fifth sign-off run (``signoff run signoff/bwca.toml --record -j 12``,
2026-12-26, 19 minutes at 12 threads) ended::

    SIGNOFF PASS bwca: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in ``runs/signoff.csv``. A run on the round's database
before the fix-up pass had read one hold miss of -2.9 ps at FF (a scan
input of ``track_weight[126]``) and passed electrical, LVS and routing; it
was stopped during DRC. The table compares the fifth run with the fourth.
Flat timing is ``make check-flat-timing`` on each run's outputs.

=================================  ======================  ======================
Figure                             Fourth run              Fifth run
=================================  ======================  ======================
Setup, SS                          +15.6 ps                +11.3 ps
Hold, FF                           -1.7 ps (10 endpoints)  +3.7 ps
Slew over 320 ps                   54 pins at SS           none
Clock slew, TT; port skew          55.5 ps; 30.6 ps        47.1 ps; 35.8 ps
Routing, DRC, LVS                  fail (lane 0's entry)   pass
Router markers                     840                     0
Flat core clock skew, SS/TT/FF     69.0 / 74.4 / 75.6 ps   104.3 / 99.2 / 95.4 ps
Flat setup; hold                   +15.6 ps; -1.7 ps       +11.3 ps; +3.7 ps
Placed cells; cell area            59,419; 8,353.1 um2     60,700; 8,276.4 um2
IR drop; power                     1.53%; 156.3 mW         1.53%; 156.5 mW
=================================  ======================  ======================

The flat skew is the one miss. At SS the lanes' registers read 725.2 to
760.4 ps (lane 0), 727.7 to 762.9 ps (lane 1), 762.5 to 797.7 ps (lane 2)
and 745.9 to 781.1 ps (lane 3), and the top's 693.4 to 776.1 ps, while the
round's clock plan had aimed at 693.8 to 761.8 ps. The plan is read from
the database as the round finds it, and the round then splits the clock
leaves whose slew exceeds 55 ps. One of them is ``lane_clock_east`` (the
clock pins of lanes 2 and 3, 55.3 ps at SS), which took a BUFx24 in front
of each pin, so lanes 2 and 3 moved later by one stage while lanes 0 and 1
did not. Five leaves of top registers got a stage of their own in the same
way. Which top registers set the late end was not read out; sign-off's
own figure for the top's clock skew is 82.7 ps.

A skew pass, the same stage with only the clock plan and repairs, was run
on the signed-off database (``5_6_skew``, 2026-12-26). Its plan read the
arrivals as flat timing did and stopped::

    Clock plan: 628 leaves, 619 tree nodes, registers 693.4 to 776.1 ps, lanes' registers 724.6 to 800.4 ps at the slow corner
    Error: clock_plan.tcl, 378 No clock plan fits a window of 68 ps.

The lanes alone span 75.8 ps, and the plan does not change nodes above a
lane. The split in front of lanes 2 and 3 must be taken out first, the
leaf split must leave the lanes' clock pins alone, and the plan must read
the tree after the splits. None of this was run.

9 Lanes joined and a skew pass
==============================

The fifth run's database was taken on by two more passes of the same
stage (``hold_eco.tcl``), each on the routed, filled database of the pass
before, and both now stand in the Makefile's route chain after the fix-up
pass (``TOP_JOIN_PASS``, ``TOP_SKEW_PASS``; 12 threads, 2026-12-26).

The arrivals were first read out leaf by leaf on the fifth run's
extraction at SS. The late end of the top's registers (776.1 ps) is one
register alone behind ``clknet_1_0__leaf__38678__split0``, a buffer of the
round's leaf split that drives that register only, at the end of a long
wire from its leaf buffer (723 ps); its sibling group reads 757.6 ps. The
early end (693.4 to 700 ps) is a few gated subtrees and the leaves under
``clkbuf_1_1_0_clk_core_regs``. The lanes' clock pins read 371.6, 373.4,
411.1 and 394.6 ps.

The join pass (``ECO_JOIN_BLOCK_CLOCKS = 1``, no repair) takes out every
leaf-split buffer that drives only hardened blocks' clock pins and puts
the pins back on the buffer's input net::

    [INFO FLW-0987] Clock pin u_lane2/clk_core joins lane_clock_east again; split buffer lane_clock_east_split0_buf20004 removed.
    [INFO FLW-0987] Clock pin u_lane3/clk_core joins lane_clock_east again; split buffer lane_clock_east_split1_buf20005 removed.
    [INFO FLW-0962] 1 nets touched by the repair, 1 of them clock nets; their wires are routed again.

The router stopped once on a pin without an access point
(``u_ingest.cap_wdata[97]``), took the 81 signal nets around it, and went
from 450 markers to 234, 239 and 0 (30 minutes with the closing report).
The closing report read +11.3 ps of setup and -2.8 ps of hold at FF (the
lanes 2 and 3 now earlier). The leaf split now skips any net with a
block's pin on it, so a database built again has no such buffer, and the
join pass then passes it on unchanged.

The kit-update ECO keeps the top's clock tree, but with the update's
raised extraction rules the tree is slower, and the ECO lane's registers
sit later behind its clock pin (375.7 to 426.3 ps at SS in its slow view,
against 366.5 to 402.8 ps for the frozen lane). On the joined database
extracted with the raised rules, the top's registers read 704.8 to
794.9 ps and the ECO lanes' 742.6 to 803.1 ps. A plan for the frozen case
alone (window 708.7 to 776.7 ps, 15 stages) would have left the ECO's
spread at about 83 ps, so ``clock_plan.tcl`` now takes a second case: the
same database extracted with the raised rules and the ECO lane's views
(``ECO_PLAN_RULES2``, ``ECO_PLAN_VIEWS2``), and each leaf's stage count
must fit a 68 ps window in both. The skew pass read::

    Clock plan, second case: registers 704.8 to 794.9 ps, lanes' registers 742.6 to 803.1 ps at the slow corner, window 68 ps
    Clock plan: 628 leaves, 619 tree nodes, registers 693.4 to 776.4 ps, lanes' registers 717.4 to 762.7 ps at the slow corner
    Clock plan, second case: window 735.1 to 803.1 ps
    Clock plan: +1 in front of clkbuf_leaf_9_clk_core (BUFx24_ASAP7_75t_L), 2686 registers below
    Clock plan: +1 in front of delaybuf_37_clk_core (BUFx24_ASAP7_75t_L), 2876 registers below
    ...
    [INFO FLW-0980] Clock plan: 0 root stages, 24 stages added at 19 nodes, 0 removed, window 717.2 to 785.2 ps

The plan moved most of the top's registers one stage later against the
lanes. Hold at FF went from -2.8 ps to -16.9 ps (274 endpoints) and setup
to -4.6 ps at SS; the repair swapped one cell to SLVT for setup and added
276 hold buffers (6 ps margin), and with the 24 stages 300 cells were new.
The 1,605 touched nets (34 of them clock nets) went from 4,703 markers to
558, 400, 49, 5, 3, 3 and 0 (39 minutes for the pass with its extractions,
plan and closing report), and the closing report read
+10.6 ps of setup and +3.5 ps of hold.

The sixth sign-off run (``signoff run signoff/bwca.toml --record -j 10``,
2026-12-26, 19 minutes) ended::

    SIGNOFF PASS bwca: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing is ``make check-flat-timing`` on each run's outputs.

=================================  ======================  ======================
Figure                             Fifth run               Sixth run
=================================  ======================  ======================
Setup, SS                          +11.3 ps                +10.6 ps
Hold, FF                           +3.7 ps                 +3.5 ps
Clock slew, TT; port skew          47.1 ps; 35.8 ps        47.0 ps; 35.9 ps
Top's own clock skew (sign-off)    82.7 ps                 67.1 ps
Flat core clock skew, SS/TT/FF     104.3 / 99.2 / 95.4 ps  66.5 / 62.8 / 67.1 ps
Flat setup; hold                   +11.3 ps; +3.7 ps       +10.6 ps; +0.2 ps
Routing, DRC, LVS; markers         pass; 0                 pass; 0
Placed cells; cell area            60,700; 8,276.4 um2     60,998; 8,298.1 um2
IR drop; power                     1.53%; 156.5 mW         1.53%; 156.5 mW
=================================  ======================  ======================

At SS the lanes' registers read 724.8 to 759.9 ps (lane 0), 727.3 to
762.4, 721.6 to 756.8 and 717.8 to 753.0 ps (lanes 1 to 3), and the top's
721.0 to 784.3 ps. The flat hold of +0.2 ps at FF (``track_weight[61]``,
a top register) is thinner than sign-off's +3.5 ps for the top alone; it
passes, with no margin left for the flat reading.
