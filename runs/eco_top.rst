.. ============================================================================
.. eco_top.rst : kit-update ECO of the top
.. ============================================================================

====================
Top, kit update
====================

1 Run
=====

The kit update was taken by ECO on the top's frozen routed database, the
sixth sign-off run's (top flow record, section 9), with the ECO lane of run
E of the run record "Element lane, kit update" (its views, GDS and sign-off
run). The stages of ``eco/eco.mk`` (``6_0_eco``, ``6_0_eco_route``,
``6_0_eco_repair``, then ``do-6_report do-gds``) were run by their ORFS run
commands in a work folder outside ``build/``, with ``ECO_START`` at the
frozen database and the kit update and ECO lane of that run, on
2026-12-26 and 2026-12-27: the placement stage at 3 threads, the rest at
12.

2 Placement stage
=================

The first attempt stopped in the legalization: two hold buffers that stood
flush with the edge of lane 0's pin field (a placement blockage of the
frozen floorplan) grew into it as BUFx3, stayed where they stood, and failed
the placer's check (``DPL-0004``, cells not in rows). The rows are now cut
at the database's own hard placement blockages, and a replacement that no
longer lies within its row segment is placed again (design review L-27).
The second attempt read::

    [INFO FLW-0971] bwca_lane: 4 instances take the master of .../bwca_lane.lef, whose abstract differs from the database's.
    [INFO FLW-0953] Replaced 16036 banned instances.
    [INFO FLW-0971] Legalizing 5421 of 16036 new or resized instances.
    [INFO FLW-0986] 22 of them stand in the 4 pin keep-out bands and leave them.
    [INFO FLW-0974] Placed 2500 in a gap beside them, 2127 by shifting other new cells, 672 by shifting neighbours and 122 by the detailed placer, which also moved 0 unchanged cells out of full rows. 756 other cells have moved.
    [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
    [INFO RSZ-0051] Resized 10 instances: 2 up, 0 up match, 0 down, 8 VT
    [INFO RSZ-0032] Inserted 220 hold buffers.

With the raised rules the frozen database read -21.4 ps of setup at SS and
-0.4 ps of hold; after the replacements -20.7 ps and -4.1 ps, and after
the stage's repair -10.0 ps of setup and +4.9 ps of hold at FF, with the
changed nets on placement estimates. ``eco/eco_check.py`` on the stage's
database counted 541 other cells added, 10 resized and 829 moved, 1,380
other cells changed (2.26% of 60,998, under 4%), no banned instance left
and no macro or pin moved.

3 Reroute
=========

``eco_route.tcl`` took the wires of 37,750 nets (331 clock nets and 26,008
signal nets touched by the ECO, and 11,411 signal nets of cells beside
them); the incremental global route had no overflow. The detailed router
went from 30,950 markers to 2,488 in two passes (about 30 minutes), then
stopped on a pin without an access point
(``u_gain.g_lane[0].sum_reg[0]/SI``), and the stage then routed every
signal net again from the guides, as it is written to do.
That route ended with 2,488 markers, the same count over its last 60
passes (``FLW-0956``), and the stage wrote its database with them
(design review L-28). The markers are net-to-net spacing, end-of-line and
shorts, about a fifth of them against the supply rails, most of them at
x 70 to 130 um and y 10 to 40 um. The standard cells fill 54.7% of that
area after the ECO, against 53.2% frozen, so the replacements did not
crowd it.

4 Repair
========

``eco_repair.tcl`` extracted the rerouted database with the raised rules:
-18.0 ps of setup at SS and -23.9 ps of hold at FF. Its repair added 36
buffers for 35 slew violations, changed 13 cells' threshold for setup and
buffered 12 hold endpoints, to +10.2 ps of setup and +1.8 ps of hold on
estimates. The reroute of its 272 nets stopped on a pin without an access
point of an untouched register (``u_gain.accumulator[3][3]/SE``), and the
stage again routed every signal net from the guides. This route went from
17,571 markers to 1,922, 1,301, 49, 13, 7, 7 and 0 (about 55 minutes at 12
threads), so the stage did not stop. The rerouted database read +6.0 ps of
setup at SS with the raised rules in function mode and +231.6 ps in shift
mode; no driver was over 95% of the slew limit, so no threshold was
swapped. The fill, the final report and the GDS merge followed
(``6_final``, 2026-12-27 02:53).

5 Check and sign-off
====================

``eco/eco_check.py`` on the ECO's ``6_final.odb`` against the frozen one::

    Banned instances replaced              16036  16036 required
    Banned instances remaining                 0  0 allowed
    Other cells added                        589
    Other cells resized                       22
    Other cells moved                        836
    Other cells changed                     1445  under 2440 (4%)
    Other cells changed, % of frozen        2.37  under 4%
    Macros moved or changed                    0  0 allowed
    Pins moved or changed                      0  0 allowed
    ECO check passed

The first sign-off run of ``signoff/bwca_eco.toml`` failed its crossings
check on a shift-mode entry that still named the reset synchronizers'
outputs, which match nothing in that mode; ``signoff/bwca.toml`` had lost
that name after the top's first sign-off run (run record "Sign-off, first pass",
section 2), and the ECO's configuration had not. Every other check that
had ended by then passed (slack, electrical, clocks, frozen, LVS, IR,
gate-level runs and the rest). The run was stopped, the entry made the
same as the frozen configuration's, and the run started again. That run
(``signoff run signoff/bwca_eco.toml --record -j 12``, 2026-12-27, 20
minutes) passed 29 checks and failed levels: "no run of its own has judged
this GDS". The lane ECO's sign-off run had been made with a configuration
that named the work folder's files, not ``build/bwca_lane_eco``. It also
read the standard cells' power only (25.5 mW), since a lane without a
passing run of its own adds none. Its figures were taken back out of
``runs/signoff.csv``. The lane ECO was then signed off again with the
committed configuration (``signoff run signoff/bwca_lane_eco.toml
--record -j 12``, 2026-12-27, 4 minutes): SIGNOFF PASS, 29 passed, with the
figures already recorded for it.

The top ECO's run was then made again (``signoff run signoff/bwca_eco.toml
--record -j 12``, 2026-12-27, 22 minutes)::

    SIGNOFF PASS bwca_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup is +6.0 ps at SS and hold +2.1 ps at FF with the raised rules, clock
slew 50.9 ps at TT, port skew 36.6 ps, the top's own clock skew 109.0 ps
(sign-off does not judge it against the flat limit), IR drop 1.54%, power
157.4 mW, 61,587 placed cells, 0 router markers, DRC, LVS and the frozen
check pass, gate-level runs 22 of 22, mutants 29 of 30 and 18 of 20.
Sign-off's change counts (589 added, 0 removed, 16,058 resized, 8,851 moved)
equal those of ``eco/eco_check.py``. The figures are in ``runs/signoff.csv``.

6 Flat timing
=============

``make check-flat-timing`` on the ECO's sign-off outputs of both levels
(``CHECK2_TOP_OUT=build/signoff/bwca_eco``,
``CHECK2_LANE_OUT=build/signoff/bwca_lane_eco``, 2026-12-27) passes setup
(+6.0 ps at SS) and hold (+1.3 ps at FF) and misses the core clock skew:
109.0 ps at SS, 100.7 ps at TT and 97.4 ps at FF, against 80 ps. At SS the
lanes' registers read 746.0 to 793.5 ps, as the skew pass had planned for
(742.6 to 803.1 ps), but the top's read 729.0 to 838.0 ps against a planned
window of 735.1 to 803.1 ps. The latest is the one register behind
``clknet_1_0__leaf__38678__split0`` (838.0 ps, 794.9 ps in the plan's
second case), a leaf-split buffer with a single load at the end of a long
wire; the next are five registers under ``clkbuf_leaf_21_clk_core_regs``
(810 ps) and the leaves under ``clkbuf_1_1__f__38706_`` (800 ps). The
ECO rerouted 331 clock nets, and its route moved these leaves later than
the same database extracted with the raised rules had read. Of the wires
read out, the net from the leaf driver to the split buffers
(``clknet_1_0__leaf__38678_``, four loads) grew from 128.3 um in the frozen
database to 176.2 um in the ECO's, which accounts for the single register;
the nets of the two later leaf groups kept their length (24.6 and 73.0 to
73.3 um), and their drift was not traced further. The miss stood in
``signoff/pending`` until the clock round of section 7 closed it.

7 Clock round
=============

The ECO's repair reads no clock arrival, and its reroute of the replaced
clock gates' and buffers' nets moved the top's registers out of the skew
pass's plan (section 6). The top's ECO chain now ends with a clock round
(stage ``6_0_eco_clock`` of ``eco/eco.mk``, eco README section 4, step 12):
``flow/common/hold_eco.tcl`` on the ECO's filled database with the raised
rules, the raised layer RC for new wires, the ECO lane's views and the
banned cells barred; ``flow/common/clock_plan.tcl`` plans on the ECO's own
routed wires.

Plans on the first ECO's database (``clock_plan.tcl`` alone, 2026-12-27)
read the top's registers at 729.0 to 838.0 ps at SS and the lanes'
registers, from their views, at 739.7 to 793.8 ps::

    window 68 ps   no plan fits
    window 72 ps   6 stages (one in front of 2,876 registers), window 739.3-811.3 ps
    window 74 ps   4 stages (388 registers), window 737.3-811.3 ps
    window 75 ps   3 stages (385 registers), window 736.3-811.3 ps

The leaf ``clkbuf_leaf_21_clk_core_regs`` (five registers, 810.9 ps) has no
stage to give up, and every window must hold the lanes' registers from
739.7 ps, so no 68 ps window fits. The round takes 74 ps. The register
behind the split buffer (838.0 ps) fits no window at all: the split buffer
has no balance stage above it. It stands at the register, 99.7 um west and
19.5 um north of its leaf driver ``clkbuf_1_0__f__38678_``, west of lane
0, while the leaf's other loads lie east of it, at x 182 to 211 um.

First round (2026-12-27, 12 threads, 124 minutes with its clean-up): the
plan took the split buffer out and hung the register on its input net,
taken at that net's far end (786.8 ps). The round then added the four
stages, 2 slew buffers and 33 hold buffers (hold margin 5 ps) and routed
819 touched nets and 523 beside them again. The router stopped once on a
pin without an access point (``u_ingest.cap_wdata[67]``, 93 nets around it
routed again), then held 265 markers for eleven passes (234 of them M1 spacing
to the rails, 204 in x 0 to 100 um); the clean-up route took them to 0 in
four passes. Setup +7.75 ps and hold +2.09 ps (the flow's own reading with
the raised rules); ``eco/eco_check.py`` passes with 2.61% other cells
changed (1,592). Its sign-off run (``signoff run signoff/bwca_eco.toml
--record -j 12``) failed the clocks check on that register: 96.8 ps of
clock slew at TT (limit 60 ps), at the end of the 176 um wire that the
split buffer had driven from the far end; the run was stopped after 15
minutes with every other check that had ended passed (its figures were
not recorded). Flat timing on its outputs read a core skew of 65.2 ps at
SS, 60.6 ps at TT and 63.6 ps at FF, setup +7.7 ps, and hold -0.6 ps at FF
on a path from lane 2's ``res_layer[1]`` to the top's ``track_layer[5]``,
whose clock gate took one of the plan's stages: the top alone had read it
at its 5 ps margin, and flat timing reads a lane's outputs about 5.6 ps
earlier at FF than the lane's view does.

So the plan now moves such a split buffer midway along its path from its
driver instead of taking it out, so that each half of the wire has a
driver, and the round repairs hold with 10 ps to spare, as the frozen
top's repair round does.

Second round (2026-12-27, 12 threads, 141 minutes with its clean-up), on
the first ECO's database again, with the committed stage. The plan was the
same (window 737.3 to 811.3 ps, four stages), and the split buffer moved
from 99.74, 58.32 um to 131.04, 39.42 um, between its driver and its
register::

    [INFO FLW-0990] Split buffer clknet_1_0__leaf__38678__split0_buf19996 moves from 99.74 58.32 to 131.04 39.42 um, midway between its driver clkbuf_1_0__f__38678_ and its 1 loads.
    [INFO FLW-0981] Clock plan made: 4 stages added, 0 removed, 1 split buffers moved midway.

The repair inserted 2 slew buffers, swapped 2 cells' Vt for setup, and
inserted 127 hold buffers at 468 endpoints (10 ps margin); 456 new,
resized or moved cells were legalized, and 2,553 touched nets (10 clock
nets) and 1,652 beside them routed again. The router stopped twice on a
pin without an access point (``u_tracker.weight_s3[12]``, 79 nets around
it routed again; ``gain_delta[0]``, 39 nets), and its markers went from
5,241 to 1,299, 1,158, 811 and then 810 for eleven passes; the clean-up
route took them to 187, 187, 187 and 0. The flow's own reading with the
raised rules: setup +6.37 ps at SS, hold +4.35 ps at FF. ORFS's final
report and GDS followed. ``eco/eco_check.py``::

    Banned instances replaced              16036  16036 required
    Banned instances remaining                 0  0 allowed
    Other cells added                       1042
    Other cells removed                        0
    Other cells resized                       24
    Other cells moved                        838
    Other cells changed                     1901  under 2440 (4%)
    Other cells changed, % of frozen        3.12  under 4%
    Macros moved or changed                    0  0 allowed
    Pins moved or changed                      0  0 allowed
    ECO check passed

Its sign-off run (``signoff run signoff/bwca_eco.toml --record -j 12``,
2026-12-27, 24 minutes)::

    SIGNOFF PASS bwca_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup is +6.4 ps at SS and hold +4.3 ps at FF with the raised rules, clock
slew 50.7 ps at TT (``obs_k[27]``; the moved split buffer's register is
within the limit), port skew 36.7 ps at SS (``clk_stream``; ``clk_core``
20.7 ps), the top's own clock skew 65.0 ps, IR drop 1.54%, power 157.4 mW,
62,040 placed cells, 0 router markers, and DRC, LVS, routing, frozen,
macros and goals pass (no cell removed); gate-level runs 22 of 22, mutants
29 of 30 and 18 of 20, coverage 100% and 98.6%. Sign-off's change counts
(1,042 added, 0 removed, 16,060 resized, 8,853 moved) equal those of
``eco/eco_check.py``. ``runs/signoff.csv`` has its figures in place of the
first ECO's.

``make check-flat-timing`` on both ECO levels' sign-off outputs
(``CHECK2_TOP_OUT=build/signoff/bwca_eco``,
``CHECK2_LANE_OUT=build/signoff/bwca_lane_eco``, 2026-12-27, run beside the
sign-off once its parasitics check had ended) passes every session::

    func_SS: core clock skew 65.0 ps over both levels (limit 80 ps)
    func_TT: core clock skew 60.5 ps over both levels (limit 80 ps)
    func_FF: core clock skew 63.5 ps over both levels (limit 80 ps)
    func_SS: worst setup slack +6.4 ps at u_ingest.u_layer.lc_wdata[98]$_DFFE_PP_/D
    func_FF: worst hold slack +1.3 ps at u_lane0/res_valid$_SDFF_PP0_/SI
    check_flat_timing: PASS: 6 sessions

At SS the top's registers read 738.1 to 803.0 ps (the plan's window:
737.3 to 811.3 ps) and the lanes' 746.0 to 793.5 ps. The worst flat hold
is inside lane 0 (each lane's ``res_valid``), the same paths and figure as
on the first ECO; the worst endpoint of the top reads +9.8 ps at FF
(``u_ingest_fifo.mem[209]``, the report's first top endpoint), where the
first round had read -0.6 ps. The ECO's flat skew
miss (design review L-29) is closed, and ``signoff/pending`` is empty.

The scan shift, SLVT and idle power checks were then run on both ECO
levels' databases (the lane's run E and this clock round), 2026-12-27,
with the steps of ``make checks-eco`` (its prerequisites left out, since
this build folder holds copied stages whose dates do not chain); the
ECO's chain lists are the frozen levels' (the same files as those the two
ECOs started from)::

    check_slvt: PASS: bwca_lane ... has 34 SLVT of 17543 cells, 0.19% (limit 35%)
    check_slvt: PASS: bwca ... has 268 SLVT of 62040 cells, 0.43% (limit 35%)
    check_scan_shift: PASS: 3 of 3 chains of bwca_lane shift as listed
    check_scan_shift: PASS: 32 of 32 chains of bwca shift as listed
    check_idle_power: PASS: idle standard-cell power 3.997 mW is 10.4% of the workload's 38.390 mW (limit 15%)

The scan check's first attempt stopped on its own guard: the frozen
lane's chain list in this build folder is a later copy than the ECO
lane's database. The ECO's placement stage now copies each level's list
with its date into its results (``cp -p``), which ``make checks-eco``
reads.

A rebuild of the top ECO by make from a clean checkout is recorded in
the runs record "Release 1.0".
