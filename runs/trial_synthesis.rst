.. ============================================================================
.. trial_synthesis.rst : cell counts per unit and level, lane-count decision
.. ============================================================================

==================================
Algieba-BWCA trial synthesis
==================================

1 Design and method
===================

The RTL at full size as of commit dd339f7, with ``NUM_LANES = 4`` and eight
elements per lane, was mapped to ASAP7 by the flow's own synthesis of each level. The top ``bwca`` is
synthesized with ``bwca_lane`` as a black box, and the lane on its own. Both
runs flatten their level, so their counts carry no split by unit.

The split comes from a second mapping of the same front-end output that keeps
the units as hierarchy. It repeats every mapping step of the flow: the SS
Liberty files of LVT, RVT and SLVT with SLVT left out of mapping, the flow's
dont-use list, clock gates on ``ICGx2_ASAP7_75t_L`` for groups of at least 8
flops, Booth mapping of the remaining products, the Kogge-Stone adder map and
ORFS's ``abc_area.script`` at 1,176 ps. Each unit module is marked
``keep_hierarchy``, so the flattening stops at it and folds everything below
into it. What remains in the level's own module is its glue. With an empty
unit list the same script gives exactly the flow's counts (45,509 and 14,060
cells), so the mapping is reproduced.

Every count below is of standard cells. Macros, lane instances and the
instances of kept units are left out, so the "cells" line of the flow's
statistics reads 7 higher for the top (4 lanes, 3 macros) and 5 higher for the
lane (5 macros). Each run of either level took less than 90 s, and the
hierarchical run of the whole top finished, so no unit was synthesized alone.

The figures come from these commands, run from the repository root.

.. code-block:: sh

   # flat counts of the flow, section 3
   make lane-synth
   make top-synth

   # sign-off size figure, section 3
   signoff run signoff/bwca_lane.toml --only size
   signoff run signoff/bwca.toml --only size

   # units kept apart, sections 2 and 4
   make -f Makefile -f scripts/trial.mk unit-counts TRIAL_HOME=build/trial/units

   # flat repeat of the flow's mapping, section 1
   make -f Makefile -f scripts/trial.mk unit-counts TRIAL_HOME=build/trial/flat \
     TOP_UNITS= LANE_UNITS=

   # area-only mapping, section 5.3
   make -f Makefile -f scripts/trial.mk unit-counts TRIAL_HOME=build/trial/area \
     TOP_UNITS= LANE_UNITS= TRIAL_MAPPING=area

   # multipliers kept apart, section 5.1
   make -f Makefile -f scripts/trial.mk unit-counts TRIAL_HOME=build/trial/booth \
     TOP_UNITS="bwca_reset bwca_afifo bwca_ingest bwca_seq bwca_gain \
       bwca_gain_booth bwca_gain_div bwca_tracker bwca_record bwca_serializer" \
     LANE_UNITS="bwca_lane_capture bwca_lane_cmul bwca_lane_booth bwca_lane_csa"

2 Counts per unit
=================

The units of the top map to the following counts. "Logic" is the count
without buffers and inverters.

=================  ===============  ======  =======  =========  ======  =====
Unit               Module           Cells   Buffers  Inverters  Logic   Flops
=================  ===============  ======  =======  =========  ======  =====
glue               bwca             4,547   180      1,375      2,992   1,270
u_reset            bwca_reset       31      0        11         20      8
u_ingest_fifo      bwca_afifo       2,936   199      18         2,719   1,184
u_ingest           bwca_ingest      6,502   675      1,324      4,503   1,433
u_seq              bwca_seq         331     9        81         241     76
u_gain             bwca_gain        20,111  1,039    3,180      15,892  2,265
u_tracker          bwca_tracker     9,904   285      1,773      7,846   1,300
u_record           bwca_record      1,271   96       356        819     442
u_record_fifo      bwca_afifo       1,431   72       11         1,348   660
u_serializer       bwca_serializer  821     38       13         770     334
sum of units                        47,885  2,593    8,142      37,150  8,972
flat                                45,509  2,259    7,283      35,967  8,933
=================  ===============  ======  =======  =========  ======  =====

The glue of the top holds the broadcast and capture-bus register stages, the
layer-capture port multiplexers, the per-buffer error counts and the macro
wrappers. The lane maps to the following counts.

=================  =================  ======  =======  =========  ======  =====
Unit               Module             Cells   Buffers  Inverters  Logic   Flops
=================  =================  ======  =======  =========  ======  =====
glue               bwca_lane          2,385   141      531        1,713   858
u_capture          bwca_lane_capture  1,294   115      137        1,042   37
u_cmul             bwca_lane_cmul     10,604  470      1,762      8,372   444
sum of units                          14,283  726      2,430      11,127  1,339
flat                                  14,060  754      2,291      11,015  1,339
=================  =================  ======  =======  =========  ======  =====

3 Flat and hierarchical counts
==============================

The sum of the units exceeds the flat count by 2,376 cells (5.2%) at the top
and by 223 cells (1.6%) in the lane. ABC maps each module on its own, so a
boundary stops constant propagation, the merging of equal logic and the
removal of outputs that the next unit never reads. Each kept module also gets
its own tie cells and its own buffers where an output is driven straight from
an input or another output. Without buffers and inverters the difference is
1,183 cells (3.3%) and 112 cells (1.0%).

The flat counts are the ones that the sign-off size check judges, because it
reads each level's synthesized netlist. Its figure ``logic_cells`` leaves
buffers and ties aside, and it gives the following.

=========  ==========  ===========  =============  =======  ======
Level      Flat cells  logic_cells  Planned cells  Allowed  Result
=========  ==========  ===========  =============  =======  ======
bwca       45,509      43,248       44,000         66,000   pass
bwca_lane  14,060      13,304       14,000         21,000   pass
=========  ==========  ===========  =============  =======  ======

The flat cell counts are 1.03 and 1.004 times the planned cells, but the
judged figure is below the planned cells at both levels. The per-unit counts
of section 2 are for attribution only.

4 Against the plan's estimates
==============================

The plan's estimates are compared with the units run, and the levels also with
their flat counts. A factor is the measured count over the estimate, with and
without buffers and inverters.

===========================  ========  =======  ======  ======  ============
Group                        Estimate  Cells    Logic   Factor  Logic factor
===========================  ========  =======  ======  ======  ============
Gain unit                    10,000    20,111   15,892  2.01    1.59
Ingest with both FIFOs       7,000     10,869   8,570   1.55    1.22
Tracker and record path      3,500     11,175   8,665   3.19    2.48
Sequencer                    1,500     331      241     0.22    0.16
Serializer, resets and glue  none      5,399    3,782
Top, sum of units            22,000    47,885   37,150  2.18    1.69
Top, flat                    22,000    45,509   35,967  2.07    1.63
Lane, sum of units           7,000     14,283   11,127  2.04    1.59
Lane, flat                   7,000     14,060   11,015  2.01    1.57
Whole block, flat, 4 lanes   50,000    101,749  80,027  2.03    1.60
===========================  ========  =======  ======  ======  ============

The whole block is the top plus ``L`` times the lane. Its totals for 3 and 4
lanes are these. The 3-lane figures reuse the 4-lane top and the 8-element
lane, so they are estimates of a build that was not synthesized.

===========================  ========  ========
Total                        3 lanes   4 lanes
===========================  ========  ========
Plan, 22,000 + L x 7,000     43,000    50,000
Flat                         87,689    101,749
Flat, logic                  69,012    80,027
Sum of units                 90,734    105,017
===========================  ========  ========

5 Causes
========

5.1 Multipliers and their adders
--------------------------------

The gain unit's four 28 by 18 Booth multiplier lanes with their carry-save
trees and 47-bit accumulators, and the lane's complex multiplier, are the
largest parts of both levels. ``u_gain`` is 42% of the top's units, and
``u_cmul`` is 74% of the lane. The tracker forms the error
power of two results a cycle with four 10 by 10 products, which the flow maps
as Booth multipliers, and hand-written squares. Every carry-propagate adder
goes through the Kogge-Stone map, which spends cells for depth.

With the multipliers kept apart as well, the gain unit splits as follows.
These counts are 18.6% above the unit mapped whole, because each boundary
stops optimization between a multiplier and the accumulator that it feeds.

==========================  =====  ======  ======
Part of u_gain              Count  Cells   Flops
==========================  =====  ======  ======
Booth multiplier and tree   4      2,955   0
Divider                     1      626     86
Rest of the unit            1      11,399  2,203
Total                              23,845  2,289
==========================  =====  ======  ======

The four multipliers alone are 11,820 cells, more than the whole estimate of
the unit. The same split of the lane gives 23,648 cells for ``u_cmul``
against 10,604 mapped whole. Its Booth rows hold many constant bits (the
shifted-in zeros and the sign constants), which the carry-save trees fold away
only when they see them, so that split is no measure of the lane.

5.2 Flops
---------

The top holds 8,933 flops, 20% of its cells and 41% of its estimate. Both FIFOs
store their entries in flops (4 x 289 bits in the ingest FIFO, 2 x 320 bits in
the record FIFO), with a read multiplexer over the entries. The tracker
carries both 46-bit weights through six pipeline stages, the gain unit holds
``P`` in 416 flops among its 2,265, and the glue holds the two broadcast stages
of ``obs_u`` and ``obs_k``. A flop whose enable is not gated also brings its
hold multiplexer.

5.3 Delay-oriented mapping
--------------------------

The flow's ABC script maps against the 1,176 ps target and buffers, upsizes and
restructures for depth. Buffers and inverters are 21% of the top and 22% of
the lane. An area-only mapping (``strash``, ``dch``, ``amap``, ``topo``) of the
same flat netlists, without a delay target, gives the following. It is for
comparison only, because its timing was not checked.

=========  ==============  =========  ======  =======  =========  ======
Level      Mapping         Cells      Change  Buffers  Inverters  Logic
=========  ==============  =========  ======  =======  =========  ======
bwca       flow            45,509             2,259    7,283      35,967
bwca       area only       39,719     -12.7%  70       7,925      31,724
bwca_lane  flow            14,060             754      2,291      11,015
bwca_lane  area only       12,949     -7.9%   3        2,566      10,380
=========  ==============  =========  ======  =======  =========  ======

Even mapped for area alone, the top is 1.81 and the lane 1.85 times its
estimate, so the estimates were low chiefly for the multipliers and the flops.

6 Lane count
============

The count nearest the plan's 50,000 cells for the whole block would be that of
the 3-lane build (87,689 against 101,749 flat). A 3-lane build needs 11
elements per lane, so 11 element slots of eight cycles, which is 88 cycles per
observation and 14,784 cycles per RB. The specification's limit for
``bench_rb_cycles`` is 10,795, and the 4-lane schedule takes 10,752. A 3-lane
build also holds 21 macros, against the 23 of the statement of work's list,
which names 16 element-capture macros and one lane-weight macro per lane.
Each lane would need two capture macros per buffer (a macro holds at most six
elements of 42 words) and two lane-weight register files for its 44 weights,
so 12 capture macros, 6 register files and the top's 3.

A 3-lane build therefore cannot meet targets that the specification fixes,
and ``NUM_LANES`` stays at 4. The levels are over their estimates by the
factors of section 4, for the causes of section 5. No function was added or
removed to move the count.

7 Limits of this record
=======================

The following were not checked:

- the 3-lane totals, which are not from a 3-lane synthesis,
- timing of any trial mapping, in particular of the area-only one,
- counts after scan insertion and timing repair, which add and resize cells
  after synthesis,
- the split of the lane below ``u_cmul``, which section 5.1 shows to be
  distorted by its boundaries.
