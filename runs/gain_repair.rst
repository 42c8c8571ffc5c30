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

2 Layout
========

The repaired design is laid out by ``make -j3 SIGNOFF_ARGS=--record
signoff`` at commit 7886a7a, from an empty build folder, on one machine with
the committed thread counts. The build was started on 2026-12-28 and had not
ended when this record was written. The lane had been built by ``make
lane-abstract`` at commit f730927 just before. Its synthesized netlist is
the same file as one synthesized with the repaired package (compared byte
for byte), so the package's date was set back and the lane was not built a
second time.

The build reached the following by then.

=========================  ===================================================
Stage                      Result
=========================  ===================================================
Lane, to views             hold repair 191 buffers (as release 1.0), views
                           with registers at 366.5 / 379.5 / 402.8 ps at SS
                           (min / mean / max, as release 1.0)
Lane sign-off, recorded    SIGNOFF PASS, 27 passed; ``runs/signoff.csv``
                           unchanged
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
=========================  ===================================================

At 01:36 UTC on 2026-12-29 the top's detailed route was in its third
iteration (19,320, 2,783 and 1,791 markers after the first three, against
17,487, 2,457 and 1,515 in release 1.0's build), and the lane's kit-update
ECO in its repair's clean-up route. The build stopped there with the session.

The top's route chain (repair round, fix-up, join and skew passes), both
kit-update ECOs, the top's and both ECO levels' sign-off runs, flat timing,
the project's own checks on the routed levels and the hand-off views have
not run yet.
