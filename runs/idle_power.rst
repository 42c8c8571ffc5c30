.. ============================================================================
.. idle_power.rst : idle power check against the top's sign-off power
.. ============================================================================

=================================
Idle power and the sign-off power
=================================

1 Measurement
=============

The specification's idle target is a standard-cell power, with clocks
running and no traffic, of at most 15% of the workload's (Algieba-BWCA
integration notes, section 5). ``make check-idle-power`` measures it on the
routed levels linked flat: the top's ``6_final.v`` with its four lane
instances, each read from the lane's ``6_final.v``. Each level's
``6_final.spef`` is read at the typical corner (TT), which is the sign-off's
power corner. The flow extracts one SPEF for each level, and sign-off writes
the same file for its TT corner. The activity of every net comes from the
gate-level netlists run under the top's testbench, with zero delay, over the
window that the bench prints for each test.

No clock is defined while power is measured, so the clock trees carry
their simulated activity and a gated branch that stays still costs only
leakage. After the power of every instance is known, the SDC's clocks are
defined and every cell that passes a clock on is put in the tree of that
clock. Macros are measured by their Liberty power and reported, but the
target covers the standard cells only. The check fails when a driver of a
loaded net has no parasitics, when a level has no clock tree, and when less
than 95% of the nets have simulated activity.

The inputs of the check and of the top's sign-off power are compared in the
table below.

================  ===================================  ===================================
Item              Own check                            Top sign-off (``power``)
================  ===================================  ===================================
Levels            top and 4 lanes, flat netlists       top, each lane as a Liberty macro
                                                       counted at its own run's 32.83 mW
Clock trees       top clk_core and clk_stream, each    top trees from its database, lane
                  lane's clk_core, all routed          trees within the lane's figure
Parasitics        both levels' ``6_final.spef``, TT    top's SPEF, TT
Activity          window of each test, 17,197 to       whole workload run, 0 to 56,541 ns
                  55,161 ns and 243 to 4,243 ns
Macros            Liberty power, reported apart        Liberty power plus the
                                                       specification's assumed power
Physical cells    not in the netlist                   fill, decap and tap, 0 mW at TT
================  ===================================  ===================================

2 Figures
=========

The check's figures by level and kind are given below, in mW at TT. The
run is ``make check-idle-power`` of commit ``71f023c`` on 2026-12-25, with
``CHECK2_POWER_TOP`` set to the top's routed database and
``CHECK2_POWER_LANE`` to a copy of the lane's routed database of its
sign-off run, because ``build/bwca_lane`` was then being rebuilt.

=========  ========  ===========  ==========  =============  ======  ======
Run        Level     Clock tree   Sequential  Combinational  Macros  Total
=========  ========  ===========  ==========  =============  ======  ======
Workload   top       4.404        2.584       3.514          7.244   17.746
Workload   lane 0    1.700        1.027       3.856          14.352  20.936
Workload   4 lanes   6.810        4.101       15.395         57.413  83.719
Idle       top       2.266        0.535       0.108          7.244   10.153
Idle       lane 0    0.187        0.005       0.011          0.644   0.848
Idle       4 lanes   0.759        0.019       0.045          2.578   3.401
=========  ========  ===========  ==========  =============  ======  ======

The top's clock power splits into the clk_core tree (1,424 cells,
4.266 mW at workload, 2.154 mW idle) and the clk_stream tree (213 cells,
0.138 and 0.113 mW). Each lane's tree holds 332 cells. The check reported::

    check_idle_power: PASS: idle standard-cell power 3.732 mW is 10.1% of the
      workload's 36.808 mW (limit 15%), with macros 13.554 and 101.465 mW

The standard-cell figures equal those of the earlier run on the netlists
and SPEF that sign-off exported (3.73 of 36.81 mW, ``make
check-idle-power`` of commit ``fbd5c2e``), because those files hold the
same netlists and parasitics. The split by kind and tree is new.

3 Reconciliation
================

The top's sign-off reports 155.98 mW for the workload. The table below
places the two workload figures side by side, in mW at TT. The sign-off
column is taken from the top's and the lane's ``report.json`` and
``power/instances.tsv`` of the sign-off runs of commit ``fbd5c2e``.

===================================  ===========  ==========  ==========
Part                                 Own check    Sign-off    Difference
===================================  ===========  ==========  ==========
Top, clock trees                     4.404        4.255       +0.149
Top, sequential                      2.584        2.434       +0.150
Top, combinational                   3.514        3.211       +0.303
Lanes, standard cells (4)            26.306       23.849      +2.457
Standard cells                       36.808       33.748      +3.060
Macros, Liberty, top                 7.244        7.256       -0.012
Macros, Liberty, lanes (4)           57.413       53.472      +3.941
Macros, assumed power                not counted  61.500      -61.500
Total                                101.465      155.976     -54.511
===================================  ===========  ==========  ==========

The largest part, 61.5 mW, is the macro power that the specification
assumes (3.0 mW for each of the 18 ``fakeram_256x128``, 1.5 mW for the
``fakeram_256x64`` and for each of the 4 ``fakeregfile_32x46``). Sign-off
adds it to the macros' Liberty power, 7.5 mW at the top and 13.5 mW in
each lane, so it appears in the lane's 32.83 mW and again in the top's
figure. The check leaves it out, because it is a fixed estimate and not a
standard-cell power.

The rest comes from activity. Sign-off averages each level over the whole
workload run, including reset and the first fill, and counts every lane
with the activity of lane 0 in its own run. The check averages over the
sustained workload only, with each lane's own activity inside the top, so
its standard cells read 3.06 mW higher and the lanes' macros 3.94 mW
higher. The fill, decap and tap cells in the sign-off's database (121,247 at
the top) add nothing at TT.

4 Notes
=======

The top's three macros draw 7.244 mW idle as at workload, because their
clock is not gated. This is outside the idle target. Both tools leave out
glitch power, since the activity comes from zero-delay runs. The make rule
reads ``build/bwca_lane`` and was not run on the lane that is being
rebuilt there, so the figures above must be taken again once that lane is
routed.

The idle-power part of ``make test-checks2`` was run on the same inputs.
Each bad input was rejected, as the table below shows. A SPEF cut to its
header was tried first and refused by OpenSTA as a syntax error, so the cut
now keeps one net, and idle_one_net was then run alone with the test's own
command. The flat-timing part was not run again.

==================  ====================================  ==============================
Test                Bad input                             Result
==================  ====================================  ==============================
idle_never_gated    idle run given the workload activity  FAIL, 100.0% of the workload
idle_one_net        top SPEF cut after its first net      FAIL, 58,550 drivers without
                                                          parasitics
idle_missing        lane netlist missing                  FAIL, not found
==================  ====================================  ==============================
