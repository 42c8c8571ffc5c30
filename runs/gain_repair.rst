.. ============================================================================
.. gain_repair.rst : gain unit saturation repair and its layout
.. ============================================================================

=======================================
Gain unit saturation repair and layout
=======================================

1 Fault and repair
==================

Release 1.0 held ``P`` and ``Q`` in Q5.20, whose limit is 32, and clamped
them there. RLS drives ``P`` far above ``delta`` when the forgetting factor is
low or the layer samples are small, so a configuration that the interface
accepts could clamp ``P`` from its first observations on. ``k`` and every
weight update were then wrong, and nothing in the records showed it.

The ``low_lambda`` case shows it: ``lambda = 0.8``, ``delta = 4.0``, one RB
whose layers have exponent 3 and random 9-bit mantissas (peaks of ``2^11``
LSBs, about -24 dBFS), and captures that are exactly ``floor(sum_l w_l u_l /
2^15)`` before compression, with the weights configured as applied. The
bit-accurate model gives the following on its stream.

=====================  ==========================  ==========================
Figure                 Release 1.0 formats         Mended formats
=====================  ==========================  ==========================
Saturations            2,038 of ``P``, 2,270 of    none
                       ``Q``, 299 of ``K``,
                       27,329 of weights
Layer grades 0/1/2     0/0/128                     128/0/0
Largest weight error   about 6 (weights clamped)   0.00173
Fixed against float    -                           0.000032
Peak of ``P``          clamped at 32               251
Peak of ``k``          clamped at 8                6.6
=====================  ==========================  ==========================

The repair gives ``P`` and ``Q`` 8 more integer bits (Q13.20), ``pi`` and
``lp`` as well (Q15.20), and ``G`` the 40 bits that follow from them. The
gain unit's four multipliers grow from 28 by 18 to 36 by 18, their
accumulators from 47 to 55 bits, and the divisor from 32 to 40 bits. The
cycle schedule is unchanged. ``delta`` keeps Q5.20, and ``K`` keeps Q3.14,
whose width the lane interface fixes. Every earlier case regenerates bit
for bit from the model with the new formats.

The testbench run ``low_lambda`` (``signoff run signoff/bwca.toml --only
bench``) fails on the release 1.0 RTL and passes on the mended RTL.

::

    release 1.0 RTL:
    ERROR 17198.452 ns low_lambda record 0 (RB 0 element 0) beat 1:
          expected 00003f63de7c8428 got bfffe000003fffff
    BENCH FAIL 5 error(s) in test low_lambda
    FAIL  bench        15 of 16 items passed

    mended RTL:
    PASS  bench        16 of 16 items passed

The top's RTL checks on the mended RTL (``signoff run signoff/bwca.toml
--only lock,design,bench,mutants,coverage``) all pass, with 29 of 30
mutants and 18 of 20 control mutants caught, the same survivors as before.

The synthesized top grows from 44,246 to 48,477 cells and from 9,400 to
9,926 um2 of cell area (Yosys report of each RTL with the same flow). The
lane's synthesized netlist is the same file with either package, since the
lane uses none of the changed formats.

2 Layout of the first repair
============================

This layout was stopped in the top's repair round and is replaced by the
layout of the second repair (section 3), since the second repair changes
both levels. Its figures stay here as the record of what it reached.

The repaired design was laid out by ``make -j3 SIGNOFF_ARGS=--record
signoff``, from an empty build folder, on one machine with the committed
thread counts. The build has not ended; each invocation stops with its
session, and the next resumes from the last stage that had ended, in the
same build folder.

=====================  ===================  ==============================
Invocation             UTC                  Commit
=====================  ===================  ==============================
First                  2026-12-28 22:13 to  7886a7a
                       2026-12-29 about 02:00
Second                 2026-12-29 02:33 to  657ad28 (records only since
                       the end of this       7886a7a)
                       session
=====================  ===================  ==============================

The lane had been built by ``make lane-abstract`` at commit f730927 just
before the first invocation. Its synthesized netlist is the same file as one
synthesized with the repaired package (compared byte for byte), so the
package's date was set back and the lane was not built a second time.

At the start of the second invocation, ``make -n`` listed the top's
floorplan and every later stage for remaking: the lane's LEF, scan list
and timing views are targets with an empty recipe behind the views' stamp,
which was written 10 ms after them, and a dry run takes such a target as
remade. A real run reads their dates again after the empty recipe (the
lane ECO's own chain of such targets resumed at its repair, not at its
placement), but their dates were set 10 ms after the stamp by hand, in the
build folder, so that no doubt was left; their content was not changed.
``make -n`` then listed the top's detailed route as the first stage.

2.1 Stages ended
----------------

=========================  ===================================================
Stage                      Result
=========================  ===================================================
Lane, to views             hold repair 191 buffers (as release 1.0), views
                           with registers at 366.5 / 379.5 / 402.8 ps at SS
                           (min / mean / max, as release 1.0)
Lane sign-off, recorded    SIGNOFF PASS, 27 passed, in both invocations;
                           ``runs/signoff.csv`` unchanged
Outline check              starting utilization 52.83% of the synthesized
                           netlists (target 52% within 1 point), PASS
Top, placement             61,452 cells after global-route repair
Top, tree stage            setup +62.4 ps, hold +10.0 ps (flow, placement
                           parasitics)
Top, global route          0 overflow, setup -42.9 ps, TNS -0.69 ns, hold
                           -39.9 ps (release 1.0: -46.5 ps, -0.24 ns, -17.4
                           ps); worst setup path from ``restart_acc`` of a
                           gain lane through a BUFx3 of fanout 47 into the
                           55-bit accumulator
Top, detailed route        0 markers (19,320, 2,783, 1,791, 88, 10, 10, ...,
                           0; release 1.0: 17,487, 2,457, 1,515, 80, 5, 5,
                           0), 2 h 44 min at 8 threads beside the lane ECO,
                           26.3 GB peak (second invocation; the first had
                           been stopped in its fourth pass)
Lane ECO, repair, final    the repair's route met DRT-1231 at 169 markers,
                           and its clean-up route took them to 80, 80, 80,
                           8, 8 and 0, as release 1.0's;
                           flow's setup +32.02 ps at SS with the raised
                           rules (functional mode); ``eco/eco_check.py``
                           passed with 406 other cells changed (39 added;
                           2.32% against 4%), no macro or pin moved
Lane ECO, views            written one corner a session
=========================  ===================================================

The lane ECO's sign-off was also run outside make, beside the top's route
and without recording (``signoff run signoff/bwca_lane_eco.toml -j 4`` with
an output folder of its own, 2026-12-29 05:00 to 05:18)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bwca_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check found every figure equal to the lane ECO's recorded row
(setup +32.0 ps at SS, hold +6.6 ps at FF, 32.96 mW). ``make signoff``
runs it again, recorded, once the top's ECO has ended.

The lane's hand-off views of both designs were written from these
databases (``make views-lane`` and ``make views-lane VIEWS_VARIANT=eco``,
2026-12-29, beside the top's route). The frozen lane's clock report at SS
gives ``clk_core`` 285.4 to 422.3 ps (136.9 ps spread), the figures of the
integration notes, section 3, from release 1.0's views.

2.2 Top repair round, in progress
---------------------------------

The top's repair round (``5_2_round``, 12 threads) read the routed
database and planned 5 clock stages (window 711.1 to 779.1 ps at SS), split
6 clock leaves, and inserted 61 slew buffers. Setup started at -68.3 ps
(endpoint TNS -1.49 ns, 120 endpoints, worst into ``u_gain.accumulator[2][44]``)
and ended at +15.35 ps after 40 Vt swaps; hold repair inserted 291 buffers
(1,735 endpoints, worst +10.0 ps after). These are the flow's figures on
its own extraction, not sign-off's. Release 1.0's round inserted 563 hold
buffers and 60 slew buffers and resized 7 cells (run record "Release 1.0", section
2.3).

The round legalized 2,419 instances and routed 10,897 nets again. Its
first route reached 1,701 markers in two passes and stopped on a pin
without an access point (DRT-1231, ``u_gain.lp_real[2][12]`` scan input);
the script rerouted the 44 signal nets around it, and the second route
reached 3,412 markers in two passes and stopped on another
(``u_ingest_fifo.mem[713]``, data input). The third attempt was routing
when this session ended, and the build stops with it. The script allows
four attempts before it fails the stage.

Not yet run: the rest of the round and its clean-up route, the fix-up,
join and skew passes, the top's final report and GDS, the top's and the
top ECO's sign-off runs, the recorded lane ECO run, flat timing, the
project's checks on the routed levels, ``signoff run --release`` on each
level, and the top's hand-off views.

2.3 Found on the way
--------------------

- During the round's legalization, ``set_placement_padding`` warned that
  it found no instance ``u_gain.accumulator\[1\]\[16\]$_DFF_P_`` (STA-0349,
  twice): the repair script passes the movable cells' database names to
  ``get_cells``, and a name with escaped brackets is not matched, so that
  cell went without the one-site padding that the other 2,418 got. The
  script is release 1.0's; no run record names this warning, and release
  1.0's logs were not kept, so whether its rounds met it was not read. It
  is left as it is in this build, since a change would run the top's route
  chain again.

3 Second repair: range of K and P
=================================

3.1 Fault
---------

The first repair left ``K`` in Q3.14 (``|k| < 8``) and ``P`` in Q13.20. In
RLS ``|k|`` grows to about ``sqrt(P / lambda)``, so with small layer samples
at a low ``lambda`` ``K`` clamped, ``P' = Q - K LP`` no longer shrank ``P``,
``P`` and ``R`` clamped after it, and every weight update was wrong. The
floating-point reference had updated all 16 entries of ``P``, whose rounding
grows as ``lambda^-n`` below ``lambda = 1``, so its range table had put the
limit of RLS itself at ``lambda = 0.7``. With ``P`` kept Hermitian it lands
within 0.009 of the applied weights down to ``lambda = 0.5``.

The two RBs added to the ``low_lambda`` case show the fault. The model with
the first repair's formats gives the following on them (run on the case's
stream, 2026-12-29).

====================  ===========================  ===========================
Figure                ``lambda = 0.85``, layers    ``lambda = 0.5``, delta
                      at exponent 0                33554431, exponent 3
====================  ===========================  ===========================
Layer grades          2 on all 128                 2 on all 128
Saturations           883 of ``K``, 1,380 of       1,108 of ``K``, 2,201 of
                      ``Q``, 1,020 of ``P``, 40    ``Q``, 2,009 of ``P``, 121
                      of ``R``, 2,941 of weights   of ``R``, 24,308 of weights
Mended model          grade 0, 0.0021 from the     grade 0, 0.0021 from the
                      applied weights, peak        applied weights, peak
                      ``|k|`` 36, shift 3          shift 2, ``P`` up to 10,800
====================  ===========================  ===========================

3.2 Fix
-------

``K`` is now an 18-bit mantissa and a shift of 0 to 14 for each layer. Both
parts of ``R pi / 2^21`` are kept at 34 bits for a cycle and take the
smallest shift that leaves them in 18 bits, so a ``k`` below 8 keeps Q3.14
exactly and every earlier record is unchanged. The gain unit's ``P'`` and
the lane's update apply the shift by starting from ``Q 2^(14-S)`` or
``w 2^(14-S)`` and shifting the sum by ``14 - S``, so neither multiplier
grows in its 18-bit operand. ``P`` and ``Q`` hold Q25.20, ``pi`` and ``lp``
Q17.20 and ``G`` 42 bits, the gain unit's multipliers are 46 by 18 with
65-bit accumulators, and ``obs_k`` is 160 bits. The preset of a sum now
enters the Booth tree with the first product, and ``P'`` issues one cycle
later (cycles 47 to 54), after both parts of ``k`` and its shift are written.
The recursion still ends five cycles before its bound.

The first RTL of the fix added the preset in both cycles of each ``P'``
word and read ``k`` one cycle before it was written. A unit simulation of
the gain unit against the model's trace of four RBs (``k(n)`` of every
observation) found both: 167 of 168 ``k`` mismatched from the second
observation on. After the fixes it matched on all four RBs, and the
testbench passed all 16 runs (``signoff run signoff/bwca.toml --only
bench``)::

    RTL before the fix, with the new case:
    ERROR 29850.452 ns low_lambda record 32 (RB 1 element 0) beat 0:
          expected 0000000100000f05 got 0000000102000f05
    BENCH FAIL 5 error(s) in test low_lambda

    RTL after the fix:
    PASS  bench        16 of 16 items passed, 22 s
    figures: bench_rb_cycles=10752

The range table of the specification, section 10, comes from
``python3 model/bwca_reference.py --range`` (1,188 runs). It finds no run
that floating point grades pass and the fixed point does not.

3.3 Size
--------

The flow's synthesis, with units kept apart (``make -f Makefile -f
scripts/trial.mk unit-counts``, 2026-12-29, at commit 080fd09, before the
preset was registered), gives these cells and areas. The registered preset
adds 260 flops, and CI's floorplan check at f8885a7 reads 14,964 um2 of
synthesized cells for both levels against 14,931 um2 at 080fd09.

======================  ====================  ====================
Figure                  First repair          Second repair
======================  ====================  ====================
Top cells               52,461                65,223
Gain unit cells         24,487                37,182
Gain unit area          2,967 um2             4,296 um2
Lane cells              14,282                15,330
Lane multiplier cells   10,604                11,540
======================  ====================  ====================

The gain unit's four multipliers take most of the growth. Their operand
grows from 36 to 46 bits and their rows and accumulators from 55 to 65 bits.
The lane grows by the shifts of its weight row and output and the 16 more
bits of ``obs_k``.

3.4 Layout
----------

The layout of both levels runs from an empty build folder by ``make -j3
SIGNOFF_ARGS=--record signoff``.

The lane's tree stage inserted 2,366 hold buffers (release 1.0: 2,047), and
its legalization failed on 128 of them (DPL-0036) at the channel's south end,
where the inputs' hold buffers crowd the pin field. The tree stage's
legalization now lets a lane cell move 400 rows instead of 100
(``CTS_DPL_DISPLACEMENT`` in the lane's configuration).

The lane's global route then did not converge. Its congestion reports
counted 1,886 overflowing gcells after 5 iterations and 3,338 after 25, in
two bands: the pin field at the south end (y 0 to 20 um), where the cells
took 84% of the channel's area (409 um2 in 20 um of the 24.4 um channel,
1,307 of them hold buffers), and y 60 to 100 um, where every vertical route
passes the register file. The run was stopped. The channel was widened by
4.32 um to 28.768 um (lane die 64.368 x 170.37 um, a multiple of both the
site and the top's macro grid). In the wider lane the tree stage inserted
2,524 hold buffers and legalized them, and global route ended with 3
gcells one track over (GRT-0116), all in M3 at the register file's top
corners::

    M3              175561        114853           65.42%             0 /  1 /  3
    [ERROR GRT-0116] Global routing finished with congestion.

Global route of the lane now keeps 20% of each layer for detailed routing
instead of the platform's 25% (``grt_pre.tcl``).

With 20% kept, global route of the wider lane ended with no overflow
(setup +21.0 ps, hold -5.4 ps on its estimate), detailed route with no
marker after 46 min at 8 threads, and the route repair inserted 181 hold
buffers and swapped one cell's Vt (release 1.0: 191) before its clean-up
route ended with no marker. The lane's recorded sign-off run (``signoff run
signoff/bwca_lane.toml --record`` from ``make signoff``, 2026-12-29) gave::

    PASS  slack        36 of 36 items passed, 66 s
    SIGNOFF PASS bwca_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  =================  =================
Figure                 Release 1.0        Range repair
=====================  =================  =================
Die                    60.048 x 170.37    64.368 x 170.37
Synthesized cells      14,392             14,879
Cell area              2,146 um2          2,219 um2
Setup slack, SS        +65.7 ps           +11.1 ps
Hold slack, FF         +10.0 ps           +9.6 ps
Power                  32.83 mW           32.93 mW
Wire length            157,869 um         163,189 um
=====================  =================  =================

The top's first placement with the repair read -467.1 ps of setup before
repair, on 1,262 endpoints, the worst into the sum and carry registers of
the gain lanes' Booth trees. The preset of a ``P'`` sum was formed in
stage 1 through the owned-word multiplexer, a shift by ``14 - S`` and a
65-bit decrement for the mask, and entered the tree's third level::

    0* | ... | -467.090 | -12631.2 | -103761.4 | 1262 | u_gain.g_lane\[2\].carry_reg\[51\]$_DFF_P_/D
    final | ... | 0.050 | 0.0 | 0.0 | 0 | u_gain.g_lane\[3\].carry_reg\[32\]$_DFF_P_/D

The repair closed it with 1,169 resizes and 88 buffers, but left no margin
for the tree stage and routing. The preset is now formed in the issue
cycle, as ``(Q 2^14 + 2^14 - 1) >> S``, and registered beside the operands
(commit f8885a7), and the top was started again from its synthesis.

The top's build from the registered preset reached its clock tree
(2026-12-29) and was then stopped for the third repair below, which
changes the gain unit; its figures are not kept.

4 Third repair: fraction bits of P
==================================

4.1 Fault
---------

``P`` kept 20 fraction bits, the LSB of ``delta``. ``Q = floor(ILAMBDA P /
2^15)`` equals ``P`` while ``P (ILAMBDA - 2^15) < 2^15``, so a ``P`` that
starts at a ``delta`` of a few LSBs never grew by ``1 / lambda``: below 1.5
LSBs at ``lambda = 0.6``, 4 at 0.8, 9 at 0.9 and 11.5 at 0.92. The floors of
``PI``, ``K`` and ``P'``, each up to one LSB towards minus infinity, then
built up in the off-diagonal entries until ``P`` was indefinite, ``G`` went
negative, ``R`` clamped and ``K`` saturated.

The RB added to the ``low_lambda`` case shows it: ``lambda = 0.8``
(``ILAMBDA`` 40960), ``delta = 2`` LSBs (``2^-19``), layers at exponent 1
with random 9-bit mantissas (peaks of ``2^9`` LSBs), captures exactly
``floor(sum_l w_l u_l / 2^15)`` before compression and the weights
configured as applied (``rb_tag`` 0x0F07; 0x0F06 is the case's third RB).

4.2 Fix
-------

``P`` and ``Q`` hold 8 fraction bits more, Q25.28 in 54 bits. ``delta``
enters as ``DELTA 2^8``, ``PI`` is the sum shifted by 23 instead of 15, and
the ``K LP`` products of ``P'`` are taken to ``2^-28`` (the gain unit feeds
``LP 2^8`` to the multiplier, so the preset and the shift by ``14 - S`` stay
as they were). The smallest ``delta`` whose ``P`` grows is then
``2^7 / (ILAMBDA - 2^15)`` LSBs, below 1 LSB up to ``lambda = 0.996``.

A model with the guard bits at every ``delta`` (commit 0a6835d) moved the
weights of the earlier cases by up to 5 LSBs and one ``err_pow`` by 1; the
grades stayed. Those cases' records are locked test vectors, and the lane's
sign-off run failed its ``lock`` check on them. From ``delta = 2^-10`` up
the recursion on ``2^-20`` already follows floating point (section 10 of the
specification), so there ``Q`` and ``P'`` are now floored at ``2^-20``: the
preset of ``P'`` becomes ``Q 2^(14-S) + 2^(22-S) - 1`` and the low 8 bits of
``Q`` and ``P'`` are cleared, which gives the Q25.20 results bit for bit.
The guard bits act only for a ``delta`` below ``2^-10``. Every earlier
case now regenerates byte for byte (``signoff lock``: 0 of 32 locked files
changed), and so do the first three RBs of ``low_lambda``.

``pi``, ``lp``, ``G``, ``R``, ``K``, ``obs_k``, the schedule and the lane
are unchanged; the gain unit's multipliers are 54 by 18 and their
accumulators 73 bits. The lane's synthesized netlist is the same file byte
for byte as before the fix.

The model (``bwca_model.py``, ``P_GUARD = 8``, ``P_GUARD_DELTA = 1024``),
the testbench and the reference give these figures (2026-12-30)::

    python3 model/gen_cases.py
    low_lambda   4116    4    4     128      0   0.00214     0     16    0  128/0/0     512/0/0
    result: pass

    RTL before the fix (signoff run signoff/bwca.toml --only bench):
    ERROR 55162.452 ns low_lambda record 96 (RB 3 element 0) beat 0:
          expected 0000000300000f07 got 0000000302000f07
    ERROR 55164.452 ns low_lambda record 96 (RB 3 element 0) beat 1:
          expected 00003ff7d0fd26f2 got bfffdfffffbfffff
    BENCH FAIL 5 error(s) in test low_lambda

    RTL after the fix (signoff run signoff/bwca.toml --only lock,bench):
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 18 s
    figures: bench_rb_cycles=10752

On the RTL before the fix every element of the new RB grades 2 with
``err_pow`` 65535 and saturated weights; after it every element grades 0,
and over the case the estimates lie within 0.0022 of the applied weights
and 0.00007 of floating point (``bwca_reference.py``).

The range table (``bwca_reference.py --range``, 4,160 runs, 42 s) now
covers ``delta`` from ``2^-20`` and peaks from ``2^3`` LSBs: no run that
floating point grades pass grades otherwise, and each of those 2,079 runs
follows floating point within 0.002. The configurations of the fault, run
directly with two draws each (``lambda`` 0.6 at delta 1, 0.7 at 1 and 2, 0.8
at 1 to 3, 0.85 at 1 to 4, 0.9 at 1 to 8, 0.92 at 12 to 16 LSBs and 0.5 at
1, layers at two to four exponents from 0 to 7 each, 84 runs), grade as
floating point does in every run and lie within 0.00019 of it.

4.3 Size
--------

The flow's synthesis with units kept apart (``make -f Makefile -f
scripts/trial.mk unit-counts-top``, 2026-12-30, at commit 231915d) counts
41,483 cells and 4,852 um2 in the gain unit (4,296 um2 before the guard
bits) and 69,353 cells in the top. The flat synthesis of the top's flow
counts 65,989 cells (``synth_stat.txt``), 11 under the sign-off size check's
limit of 1.5 times the planned 44,000. CI's floorplan check reads 15,482 um2
of synthesized cells, which with the macros fill 55.5% of the outline fixed
at RTL freeze (pending row of ``check_floorplan``).

4.4 Layout
----------

The guard bits leave the lane as it was: its synthesized netlist is the same
file byte for byte (md5 c213d1e8...). A make of the top after the package
changed rebuilt the lane's stages up to its tree by date; each database came
out with the checksum of the signed-off build's (``4_1_cts``
5a032b6c4ffd94d2afca), and the run was stopped in global route with the
routed stages kept. The lane's recorded sign-off run was repeated
(``signoff run signoff/bwca_lane.toml --record``, 2026-12-30)::

    SIGNOFF PASS bwca_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with every figure of ``runs/signoff.csv`` unchanged.

The first kit-update ECO of the widened lane (``make eco-lane``,
2026-12-29) replaced 3,708 banned instances and passed ``eco_check.py``
(2.25% of other cells changed, against 4%), but its recorded sign-off run
failed two checks::

    FAIL  electrical   11 of 13 items passed
      fail slew/func/SS: 2 pins over; worst place1830/A 0.3452 ns (at most 0.32),
           _25825_/C 0.3267 ns (at most 0.32)
    FAIL  clocks       8 of 10 items passed
      fail slew/func/TT: 82.544 ps (at most 60), rst$_DFF_P_/CLK; 9 of 1423 pins over

The clock leaf ``clknet_3_0__leaf_clk_lane_regs`` has its BUFx24 driver at
y = 99.9 um and six of its eight registers at y = 24 to 37 um; their clock
slew was 57 ps at TT on the frozen wires and 82.5 ps on the update's raised
ones. The ninth pin (61.7 ps) hangs 60 um from its driver on another net.
``repair_design`` had judged the two signal nets on its own wire estimate:
net1830 runs 84 um from a BUFx3 to one load, net2397 from a BUFx5 to 40
loads. The ECO stage now moves the registers of a buffer-driven clock net
that lie more than 30 um from its driver to a new buffer of the driver's
cell at their centre when the net reaches beyond 60 um, and the repair
sizes up by two steps every buffer whose load passes 288 ps on the
extracted wires (commit c12277d).

The rebuilt lane ECO (``make eco-lane``, 2026-12-30) split four clock nets
(6, 2, 8 and 2 registers moved to new BUFx24 buffers), sized up two BUFx3
drivers, repaired hold from -32.0 ps after the split to +3.7 ps, routed its
repair with 0 markers and passed ``eco_check.py`` (2.41% of other cells
changed). Its recorded sign-off run passed 28 checks, electrical among them,
and still failed clocks::

    FAIL  clocks       8 of 10 items passed
      fail slew/func/TT: 90.921 ps (at most 60), cap_write$_SDFF_PP0_/CLK; 6 of 1423 pins over
    SIGNOFF FAIL bwca_lane_eco (not signed off): 28 passed; failed: clocks

The split of ``clknet_3_4__leaf_clk_lane_regs`` is at fault: its driver
stands between two groups of registers (y = 140 um and y = 52 to 57 um), and
the new buffer went to the centre of all eight, 65 um from ``cap_write`` and
``op_tag[39]`` (90.9 and 90.5 ps). Four ``res_weight`` registers on another
net read 64.3 to 64.9 ps. The split must group the far registers by place
before it places a buffer; that rebuild has not run. The failed run's
figures are not in ``runs/signoff.csv``.

4.5 Kit-update ECO with grouped splits
--------------------------------------

The split now groups the registers that leave a net by place (design
review L-48, commit 98a1bfc), and the lane's ECO also moves a register
whose clock slew passes 55 ps at SS on the raised extraction (commit
f3f47f3).

The lane was rebuilt from an empty build folder on a replaced machine
(``make NUM_CORES=8 lane-abstract``, 2026-12-30 22:33 to 2026-12-31 01:35).
Its synthesized netlist is the same file (md5 c213d1e8...); its tree
stage's database has another checksum than the signed-off build's
(``4_1_cts`` 1a95b560... against 5a032b6c...). The lane's recorded sign-off
run on it (``signoff run signoff/bwca_lane.toml --record``, 2026-12-31)
gave::

    SIGNOFF PASS bwca_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

and wrote every figure of ``runs/signoff.csv`` as it stood (setup +11.13 ps
at SS, hold +9.59 ps at FF, wire length 163,190 um).

The register clock pins of that frozen lane, extracted with the kit
update's raised rules, read at most 67.8 ps at SS and 64.5 ps at TT
(``scripts/clock_slew_probe.tcl``, one corner a session, 1,439 pins). Pins
over 55 ps at SS: two on ``clknet_3_6__leaf_clk_lane_regs`` (67.6 um from
their driver; 67.8 and 67.3 ps at SS, 64.5 and 63.9 ps at TT), five on
``clknet_3_0__leaf`` (up to 78.8 um), two on ``clknet_3_4__leaf`` (64.4
um), two on ``clknet_3_4_0__13970_`` (61.8 um) and one on
``clknet_leaf_12__13976_``, 57.7 um from its driver and so within the span,
at 63.6 ps at SS and 59.1 ps at TT. The next pin reads 40.9 ps at SS. TT
read 0.95 of SS on these pins, so 55 ps at SS leaves about 8 ps below the
limit at TT.

The ECO stage of ``make NUM_CORES=8 eco-lane`` (2026-12-31, commit
f3f47f3) replaced 3,708 banned instances and split five clock nets, each
group on a new BUFx24 at its centre::

    clknet_3_0__leaf_clk_lane_regs (78.8 um, 64.4 ps at SS): 6 registers to eco_leaf_0
    clknet_3_6__leaf_clk_lane_regs (67.6 um, 67.8 ps): 2 registers to eco_leaf_1
    clknet_3_4__leaf_clk_lane_regs (64.4 um, 63.1 ps): 2 to eco_leaf_2, 6 to eco_leaf_3
    clknet_leaf_12__13976_ (57.7 um, 63.5 ps): 1 register to eco_leaf_4
    clknet_3_4_0__13970_ (61.8 um, 64.9 ps): 2 registers to eco_leaf_5

The net of the failed split now has two buffers, one for each group of
registers. The stage's reroute (9,030 nets: 90 clock nets, 5,717 signal
nets touched and 3,223 beside them) ran its global route's extra
iterations to the end with congestion allowed, and its detailed route
counted 14,601 markers after its first pass, 1,050 after the next and
none after the ninth (``The ECO route ends with 0 markers``, 02:27 to
04:15). The run was stopped there with the session, as its repair began,
so the ECO's repair, views, ``eco_check.py`` and recorded sign-off run
have not run. The lane's kit-update ECO of main is not signed off.

The top's floorplan and placement ran beside it from the rebuilt lane's
abstract (``make NUM_CORES=6 top-place``, 2026-12-31): repair after global
placement took setup at SS from -265.5 ps on 960 endpoints (the worst into
``u_gain.u_div.divisor[39]``) to +0.8 ps, with 409 cells resized and 24
buffers inserted. Its tree stage was stopped with the session, and the
top's layout has not run further.

4.6 Kit-update ECO at twelve threads
------------------------------------

The machine was replaced again, and the build folder started empty. The
lane was rebuilt (``make NUM_CORES=8 lane-abstract``, 2026-12-31 20:45 to
2027-01-01 00:14). Its synthesized netlist (md5 c213d1e8...) and its tree
stage's database (``4_1_cts`` 1a95b560...) are the files of the rebuild of
section 4.5; its final database is ``6_final.odb`` md5 f2a43a78.... Its
recorded sign-off run (``signoff run signoff/bwca_lane.toml --record``,
2027-01-01 00:22 to 00:29) gave::

    SIGNOFF PASS bwca_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

and wrote every figure of ``runs/signoff.csv`` as it stood (setup +11.13 ps
at SS, hold +9.59 ps at FF, wire length 163,190 um).

The lane's ECO, its reroute and its repair now run at 12 threads whatever
count the make is given (``eco/eco.mk``), as the top's repair rounds do.
``make NUM_CORES=8 eco-lane`` (2027-01-01, from 00:12) replaced the same
3,708 banned instances and split the same five clock nets into the same
six groups as the 8-thread run of section 4.5, and its reroute of the same
9,030 nets counted the same markers pass by pass: 14,601, 1,050, 539, 183,
82, 17, 19, 9 and 0 (``The ECO route ends with 0 markers``, 00:18 to 01:55,
1 h 38 min against 1 h 48 min at 8 threads).

Its repair (from 01:55) read the rerouted lane with the raised rules at
setup -113.0 ps and hold -21.2 ps in its first report, buffered
34 nets over the slew limit, took setup from -92.9 ps on 18 endpoints to
+24.0 ps by two resized cells, hold from -21.2 ps to +3.6 ps by 5 hold
buffers, and after legalization setup from -24.4 ps on 11 endpoints to
+27.1 ps by two more, and sized one BUFx16f driver whose load passed 288 ps
up to BUFx24. Its route counted 2,843, 324, 197, 18 and 0 markers (to
02:27), and the run was stopped with the session in the clean-up routes
that follow. The ECO's repair route, views,
``eco_check.py`` and recorded sign-off run have not run, so the lane's
kit-update ECO of main is still not signed off.

The top's placement was run again beside it (``make NUM_CORES=6
top-place``, 2027-01-01 00:14 to 00:57) and came out as in section 4.5:
setup at SS from -265.5 ps on 960 endpoints to +0.837 ps after repair
(409 cells resized, 24 buffers inserted, 7 removed), and -15.3 ps after
detailed placement in the stage's own report. Its tree stage (``make
NUM_CORES=6 top-cts``, from 00:58) was stopped with the session before it
ended.
