.. ============================================================================
.. signoff.rst : sign-off runs of both levels and the own checks
.. ============================================================================

====================
Sign-off, first pass
====================

1 Runs
======

Both levels were signed off in full, in both modes at the slow, typical and
fast corners, from the databases that ``make lane-abstract`` and ``make
top-final`` wrote. The figures of each run are in ``signoff.csv``. The lane's
last run says OPEN, because every check that fails is in the pending list.
The top's run says FAIL, because its misses were listed after the run.

=====================  ======================  ==============================
Item                   Lane                    Top
=====================  ======================  ==============================
Checks passed          24 of 27 (OPEN)         21 of 29 (FAIL, levels OPEN)
Setup, SS              +25.6 ps                -111.2 ps, 158 endpoints
Hold, FF               +9.3 ps                 -71.6 ps, 1,008 endpoints
Clock skew, own level  51 ps                   173 ps
Static IR drop         2.45% (limit 1.0%)      1.53% (limit 2.0%)
Power, workload (TT)   32.8 mW                 156.0 mW with the lanes
Placed cells           17,677                  58,109 and 4 lanes
DRC, LVS, routing      pass, 0 markers         pass, 0 markers
Gate-level runs        22 of 22                0 of 22
=====================  ======================  ==============================

2 Top misses
============

The top's slack, clock and slew misses share one cause, the clock tree
against the lanes' insertion delay (``top_route.rst``), and no repair runs
after global route. The worst setup path is inside the gain unit and the
worst hold paths end at the broadcast registers' scan inputs::

    fail setup/func/SS: -0.11117 ns (at least 0), u_gain.g_lane[1].zero$_SDFF_PP0_/QN
         to u_gain.g_lane[0].carry_reg[13]$_DFF_P_/D; 158 of 19987 endpoints miss
    fail hold/func/FF: -0.071607 ns (at least 0), cap_wdata_s1[42]$_DFFE_PP_/QN
         to bcast_u1[76]$_DFFE_PP_/SI; 1008 of 19983 endpoints miss

Every gate-level run of the top failed at 1 to 2 ns on an assertion of the
lanes' RTL, which runs inside the top's netlist. It fires from a random
start before any reset (seeds 2 and 3). Arming it by a held reset, as the
top's own checks now are, changes the lane's synthesized netlist (14,060 to
15,053 cells in a trial), so the change waits for the lane's next
implementation.

The rtl check reported 114 registers whose next states differ from the
RTL. Its list of points (``rtl/points.txt``) holds 115 undecided registers,
all products of the tracker (``prod_hh_s4``, ``prod_hl_s4``,
``prod_ll_s4``), 82 unmatched registers (``u_gain.u_ring[0]``,
``u_gain.u_out`` and ``u_gain.g_lane[1].b_operand``), which synthesis
appears to have merged with registers of equal value, and the 32 registers
of ``u_gain.u_ring[1]`` that are fed from them. A ``[[retimed]]`` entry for
the merged registers was not tried in this pass. The gate-level runs from
seed 1 and from all ones pass on the same netlist. The equiv and rtl
checks also see the lanes' ``scan_in`` pins driven by the scan stitch,
where synthesis ties them low.

The crossings check failed on a shift-mode entry that named the reset
synchronizers' outputs, which match nothing in that mode. The entry now
names the reset pins alone, and ``--only crossings`` then passed (7 of 7).
An ``[[inserted]]`` entry naming the lanes' scan pins was refused, since it
takes ports only.

3 Own checks
============

Each check was run on the routed levels. Each has a test on a bad input
(``make test-checks test-checks2``). ``make test-checks`` passed. In ``make
test-checks2`` the flat-timing test with a tightened clock is WRONG, because
it expects hold to pass at the slow corner on the real netlists, which the
top misses. It stays in as a listed miss.

=====================================  =================================  =======
Check                                  Result                             Verdict
=====================================  =================================  =======
Flat timing, both netlists, 3 corners  setup -111.2 ps, hold -71.6 ps,    FAIL
and 2 modes                            core skew 173.5 ps (SS)
Scan shift through every chain         lane 3 of 3, top 32 of 32          PASS
Four-state reset (Icarus)              4,000 edges after release          PASS
SLVT share                             lane 0.27%, top 0.39%              PASS
Outline                                1.600:1, 53.9% with the lane as    FAIL
                                       placed
Idle power, routed netlists            3.73 of 36.81 mW, 10.1%            PASS
=====================================  =================================  =======

Flat timing agrees with the top's sign-off on setup and hold. Its skew
comes from the lanes' registers, 607 to 754 ps after the edge at the slow
corner, against 593 to 767 ps for the top's own::

    check_flat_timing: FAIL: func_SS: core clock skew 173.5 ps over both levels
      (limit 80 ps), from u_ingest.s1_data[15]$_DFFE_PP_/CLK to u_seq.lane_clk_en[1]$_SDFF_PP1_/CLK

The SDCs set no clock slew limit, so the clock slew is judged by the
sign-off command alone.

The idle power check counts standard cells only, at 36.81 mW for the
workload, while the top's sign-off gives 156.0 mW. The two are reconciled
in ``idle_power.rst``. The difference is mainly the 61.5 mW of macro power
that the specification assumes and sign-off adds.

4 Sixth top run
===============

The top's sixth sign-off run (``signoff run signoff/bwca.toml --record -j
10``, 2026-12-26, 19 minutes, the skew pass's database of the top flow
record, section 9) gives SIGNOFF PASS with 29 checks passed. The own
checks were run on it and on the signed-off lane (2026-12-27). The scan
shift and SLVT checks ran their scripts directly on the databases, with
the arguments of their make targets, since make would first have rebuilt
the route chain whose scripts had changed.

=====================================  =================================  =======
Check                                  Result                             Verdict
=====================================  =================================  =======
Flat timing, both netlists, 3 corners  setup +10.6 ps, hold +0.2 ps (FF), PASS
and 2 modes                            core skew 66.5 / 62.8 / 67.1 ps
                                       (SS / TT / FF)
Scan shift through every chain         top 32 of 32                       PASS
SLVT share                             top 0.41% (249 of 60,998)          PASS
Idle power, routed netlists            3.85 of 37.42 mW, 10.3%            PASS
Tests of the own checks                every check rejects its bad input  PASS
(``make test-checks2``)
=====================================  =================================  =======

5 Top ECO after its clock round
===============================

The top's kit-update ECO after its clock round (run record "Top, kit
update", section 7) was signed off with ``signoff run signoff/bwca_eco.toml
--record -j 12`` (2026-12-27, 24 minutes): SIGNOFF PASS, 30 checks passed,
setup +6.4 ps at SS, hold +4.3 ps at FF, clock slew 50.7 ps at TT, port
skew 36.7 ps, IR drop 1.54%, power 157.4 mW, 62,040 placed cells. The lane
ECO's run (run E, SIGNOFF PASS) was not made again. The own checks were run
on the two ECO levels as follows.

=====================================  =================================  =======
Check                                  Result                             Verdict
=====================================  =================================  =======
Flat timing, both ECO netlists with    setup +6.4 ps, hold +1.3 ps (FF),  PASS
the raised rules' SPEF, 3 corners and  core skew 65.0 / 60.5 / 63.5 ps
2 modes                                (SS / TT / FF)
ECO check (``eco/eco_check.py``)       3.12% other cells changed, no      PASS
                                       banned cell, macro or pin moved;
                                       counts equal sign-off's
Scan shift, SLVT share, idle power     not run on the ECO levels          -
=====================================  =================================  =======
