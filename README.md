# Algieba-BWCA

Algieba-BWCA is the beam-weight conformance analyzer of a radio-access test
instrument ASIC, in ASAP7 at 850 MHz. For each of 32 antenna elements and each
resource block it estimates, by exponentially weighted recursive least squares
over the block's 168 resource elements, the complex weight that the radio
applied to each of four layers, scores it against the configured weight, and
sends one record per element on a 64-bit AXI4-Stream. It takes O-RAN U-plane
and C-plane data and in-band configuration on a 256-bit AXI4-Stream. The block
has two levels: the element lane `bwca_lane`, hardened once and placed four
times, and the top `bwca`, with 23 SRAM macros in all.

![Top level](runs/bwca.png)

The picture shows the standard-cell density of the routed top, with the four
lanes (green outlines) drawn from the lane's own database and the memories in
grey (`make pictures` on the top's `6_final` of the release build, 2026-12-27). The empty
band under the lanes is their pin fields. The clock arrival and congestion
pictures beside it are described in the flow runs' section 2.

**Release 1.0** is commit e53acf1. The release build ran `make signoff
SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder
(2026-12-27, `runs/release.rst`), and rebuilt and signed off by make alone
the frozen and the kit-update ECO design of both levels. **Each of the four
gives SIGNOFF PASS** in that build's recorded run and again with `signoff
run --release`: the frozen lane (27 checks passed; 28 with `--release`),
the frozen top (29; 30), the lane ECO (29; 30) and the top ECO (30;
31). The frozen top has setup +8.7 ps at SS and hold
+4.6 ps at FF, the top ECO +8.2 ps and +3.8 ps with the kit update's raised
parasitics. The core clock skew across both levels is 64.2 ps at SS, 56.0
ps at TT and 59.0 ps at FF on the frozen design and 69.2, 67.4 and 71.2 ps
on the ECO design, against 80 ps (`make check-flat-timing` in that build);
every project check passes on both designs, and `eco/eco_check.py` passes
on both ECO levels (top: 15,856 banned instances replaced, 2.86% of other
cells changed, against 4%). `signoff/pending` is empty. The build ran in
three make invocations in one clone and build folder, which was brought
forward from 608260a to e53acf1 while it ran (make files, the
`LANE_VIEWS` fix of the top's route chain and records only; no stage that
had ended was rebuilt), and was stopped four times between or early in
stages; `runs/release.rst` records each.

Closed with release 1.0: every target of the table below on both designs,
the kit-update ECO of both levels, the hand-off views of all four levels
(`make views`, `make views VIEWS_VARIANT=eco`) and the integration notes.
Open, and written down: the router's stop on a pin without an access point
(DRT-1231) still comes in the ECO's repair routes, and only a new router
session clears the markers it leaves (design review L-35, cause not
found); the flat hold margin inside the lanes is thin at FF (+1.4 ps frozen,
+0.3 ps ECO); the memories have typical views only, so their power and the
block's power are estimates (integration notes, section 7); and `make
signoff` has not yet run as one uninterrupted invocation.

**The gain unit repair** (design review L-45, L-46 and L-47) is on main and
is not yet laid out or signed off at the top. Release 1.0 held `P` and `Q`
in Q5.20 and `K` in Q3.14 and clamped them, so that at a low forgetting
factor with small layer samples a conformant capture graded 2 on every
element. `K` is now an 18-bit mantissa with a shift of 0 to 14 for each
layer (`obs_k` 160 bits), `pi` and `lp` hold Q17.20 and `G` 42 bits, and
`P` and `Q` hold Q25.28: 20 integer bits more than release 1.0 and 8
guard bits below the LSB of `delta`, without which a `P` that starts at a
`delta` of a few LSBs never grows. From `delta = 2^-10` up `Q` and `P'`
are floored at `2^-20`, so there every result is that of the Q25.20
recursion bit for bit and the locked cases keep their records (`signoff
lock` passes). The specification, section 10, gives the range table: over
`lambda` from 0.5 to 1.0, layer peaks of `2^3` to `2^15` LSBs and `delta`
from `2^-20` to 32 (4,160 runs), no capture that floating-point RLS grades
pass grades otherwise. The testbench run `low_lambda` (four RBs) fails on
the RTL before each repair and passes on main (run record "Gain unit
saturation repair and layout", sections 3 and 4). The repair grows the
top's synthesized cells from 52,461 to 65,223 and the lane's from 14,282
to 15,330 (flow synthesis with units kept apart, before the guard bits),
so the starting utilization of the outline fixed at RTL freeze rises above
the 52% within one point that the floorplan check holds (pending rows of
`check_floorplan` and `check_outline` in `signoff/pending`). The lane's
channel is 4.32 um wider (die 64.368 x 170.37 um), since the repair's
cells and hold buffers overflowed global routing in the old one.

**Main is not signed off as a whole.** Of its four levels, only the
frozen lane is: its recorded sign-off run gives SIGNOFF PASS (27 passed;
setup +11.1 ps at SS, hold +9.6 ps at FF; `runs/signoff.csv`), last run on
a rebuild from an empty build folder on 2027-01-01 with the same figures
(run record "Gain unit saturation repair and layout", section 4.6). The
lane's kit-update ECO, the frozen top and the top's ECO are not signed
off: the ECO's clock-net split groups the registers that leave a net by
place and also moves registers over 55 ps of clock slew at SS (design
review L-48), and the last rebuild of the lane's ECO with it (at 12
threads) rerouted with 0 router markers, repaired setup and hold and
routed its repair with 0 markers, and was stopped after that, before its
views, ECO check and sign-off run. The top's synthesized netlist has 65,989 cells, 11 under the
size check's limit of 66,000, and its placement meets setup (+0.8 ps after
repair, from -265.5 ps; `make top-place`, 2027-01-01); its clock tree,
routes, repair passes, kit-update ECO and their sign-off runs have not
run to their end. The last finished and signed-off layout of all four
levels is release 1.0 at commit e53acf1, which does not have the gain
unit repair, and the figures below are release 1.0's.

**Release 1.1**, a power and area recovery, is deferred. Its work so far
(the top memories' clock gates, the lane's shallow tree, chains ordered by
clock arrival, HB4xp67 hold cells at the tree stage, the lane pictures and
the scripts that measure both releases alike) stands at commit 56a02ca,
with its trial records in `runs/lane_tree.rst`, `runs/top_trials.rst` and
`runs/recovery.rst` and its findings in design review section 4. It was
taken off main, since none of it had been laid out and signed off at the
top, so that main builds release 1.0's signed-off flow.

The lane was implemented with its own grid over the macros, a scan-enable
tree, balanced clock gates and a post-route repair that keeps every clock
wire (`runs/lane_route.rst`). The top has its lanes on a placed clock
branch of their own and its clock gates balanced on global-route
parasitics. Each lane brings its 487 pins out over 24 um of its south edge,
and the rows within 8 um of that edge take no cells: with the lane-facing
registers and hold buffers placed there, every repair round's reroute had
stalled at that edge. The top routes with no marker, and a repair round, a
fix-up pass, a pass that takes the round's split buffers out of the lanes'
clock pins, and a skew pass that plans the top's clock stages for both the
frozen and the kit-update ECO's parasitics each route clean again
(`runs/top_route.rst`). The kit-update ECO replaces every banned instance of
both levels, repairs at the raised parasitics, and ends at the top with a
clock round that plans the top's clock stages again on the ECO's own
routed wires (`runs/eco_lane.rst`, `runs/eco_top.rst`).

## Targets and results

Each figure names the run that made it. The runs are recorded in `runs/`,
and the sign-off runs' figures in `runs/signoff.csv`. Every figure of the
table comes from the release build of 2026-12-27 (`runs/release.rst`,
section 2.3): the measured column from its frozen design, the ECO design
column from its kit-update ECO (the recorded sign-off runs `signoff run
signoff/bwca_lane_eco.toml --record` and `signoff run signoff/bwca_eco.toml
--record` that `make signoff` ran, `make check-flat-timing` on both ECO
levels' sign-off outputs, and `make checks-eco`).

| Target | Specification | Measured | Run | ECO design |
|---|---|---|---|---|
| Throughput (bench_rb_cycles) | at most 10,795 core cycles | 10,752 | release build, lane sign-off run, 2026-12-27, workload | 10,752 (lane) |
| Setup and hold, top, routed (SS and FF, both modes) | at least 0 | setup +8.7 ps, hold +4.6 ps | release build, top sign-off run, 2026-12-27 | setup +8.2 ps, hold +3.8 ps |
| Clock slew and port skew, top | at most 60 ps; 58.8 ps | 47.2 ps (TT); 35.7 ps (SS) | release build, top sign-off run, 2026-12-27 | 53.2 ps (TT); 36.1 ps (SS) |
| Signal slew, top | at most 320 ps | pass at SS, TT and FF, lane inputs included | release build, top sign-off run, 2026-12-27 | pass |
| Core skew, flat across both levels | at most 80 ps | 64.2 ps (SS), 56.0 ps (TT), 59.0 ps (FF); flat setup +8.7 ps, hold +1.4 ps | `make check-flat-timing` in the release build, on its frozen sign-off runs' outputs, 2026-12-27 (104.3 ps at SS on the fifth top run) | 69.2 ps (SS), 67.4 ps (TT), 71.2 ps (FF); flat setup +8.2 ps, hold +0.3 ps |
| Standard cells, top (sign-off size figure) | at most 66,000 | 42,004 (44,239 cells) | release build, top sign-off run, 2026-12-27 | 42,004 (44,239 cells) |
| Placed cells, top; logic cells of all levels (all_levels_cells) | - | 60,810; 96,536 | release build, top sign-off run, 2026-12-27 | 61,701; 96,536 |
| Static IR drop, top | at most 2.0% | 1.53% | release build, top sign-off run, 2026-12-27 | 1.54% |
| DRC, LVS and routing, top | no class beyond a stock block's | pass, 0 router markers | release build, top sign-off run, 2026-12-27 | pass, 0 router markers |
| Gate-level runs, top | every run | 22 of 22 | release build, top sign-off run, 2026-12-27 | 22 of 22 |
| Mutants caught, top | 85% of all, 70% of control | 29 of 30, 18 of 20 | release build, top sign-off run, 2026-12-27 | 29 of 30, 18 of 20 |
| Coverage, top, lines and branches | 90% each | 100%, 98.6% | release build, top sign-off run, 2026-12-27 | 100%, 98.6% |
| Idle standard-cell power, routed levels at TT | at most 15% of workload | 10.2% (3.83 of 37.40 mW) | `make check-idle-power` in the release build, 2026-12-27 | 10.4% (3.98 of 38.30 mW), `make checks-eco` |
| Setup and hold, lane, routed (SS and FF, both modes) | at least 0 | setup +65.7 ps, hold +10.0 ps | release build, lane sign-off run, 2026-12-27 | setup +32.0 ps, hold +6.6 ps |
| Port-register skew, lane | at most 58.8 ps | 12.1 ps (SS) | release build, lane sign-off run, 2026-12-27 | 13.5 ps (SS) |
| Top core aspect and starting utilization | 1.6:1 at 52% | 1.600; 52.13% of the synthesized netlists, which is judged | `make check-floorplan`, `make check-outline`, release build | outline kept, `eco/eco_check.py` |
| Standard cells, lane (sign-off size figure) | at most 21,000 | 13,633 (14,392 cells) | release build, lane sign-off run, 2026-12-27 | 13,633 (14,392 cells) |
| SLVT share of cells | at most 35% | lane 0.17% (29 of 17,496 cells), top 0.41% (249 of 60,810 cells), routed | `make check-slvt CHECK_STAGE=6_final`, release build | lane 0.18% (32 of 17,535), top 0.44% (269 of 61,701), `make checks-eco` |
| Scan chains | at most about 512 flops | lane 3 of 447, top 28 of 457 and 4 of 377 | the placed levels' chain lists, release build | - |
| Scan shift through every chain | every chain | lane 3 of 3 routed, top 32 of 32 routed | `make check-scan-shift CHECK_STAGE=6_final`, release build, 2026-12-27 | lane 3 of 3, top 32 of 32 (the frozen chains), `make checks-eco` |
| Outputs known after reset (Icarus, four-state) | no unknown control output | pass | `make check-xreset`, release build | - |
| Mutants caught, lane | 85% of all, 70% of control | 28 of 30, 16 of 20 | release build, lane sign-off run, 2026-12-27 | 28 of 30, 16 of 20 |
| Coverage, lane, lines and branches | 90% each | 100%, 97.8% | release build, lane sign-off run, 2026-12-27 | 100%, 97.8% |
| Static IR drop, lane | at most 1.0% | 0.66% (VDD) | release build, lane sign-off run, 2026-12-27 | 0.66% (VDD) |
| DRC and LVS, lane | no class beyond a stock block's | pass, 0 router markers | release build, lane sign-off run, 2026-12-27 | pass, 0 router markers |
| Clock slew, lane | at most 60 ps | 49.1 ps (TT) | release build, lane sign-off run, 2026-12-27 | 54.0 ps (TT) |
| Signal slew, lane | at most 320 ps | pass | release build, lane sign-off run, 2026-12-27 | pass (299 ps at SS) |

The lane count follows the measured synthesis, as recorded in the trial
synthesis run: both levels come out about twice the plan's estimates, and four
lanes are kept because a 3-lane build could not meet the throughput limit or
the memory list of the specification.

## RTL freeze

The RTL of both levels is frozen. A later change to `rtl/` needs a reason
from a report, a review or a failing test, given in its commit message. The
last changes before the freeze moved the RTL's own assertions out of
synthesis and start them once a reset has held for four cycles, which the
gate-level runs called for. The top's outline is fixed with the freeze, from
the first synthesis at 52% starting utilization and a 1.6:1 core
(specification section 7.2), and is to join the locked limits.

The outline is given in this table.

| Quantity | Value |
|---|---|
| Die width | 349.488 um |
| Die height | 219.24 um |
| die_area_um2 | 76,621.75 |
| Core | 347.328 x 217.08 um, 1.600:1, 1.08 um margin |
| Starting utilization | 52.1% at the first synthesis (39,251 um2 in 75,398 um2), 51.9% at the frozen RTL |
| Lane outline | 64.368 x 170.37 um, 10,966 um2 (60.048 x 170.37 um until the gain unit repair) |

## Test

The landing checks run with

    make ci

which runs the testbench, mutants and coverage on the RTL of both levels
(`signoff run --only lock,design,bench,mutants,coverage`), the flow of the
lane through placement and of the top through global placement with the
lane's abstract, the constraint, macro and supply checks of the placed top,
`signoff run --early` on both levels, and the floorplan and scan check.
`.ci/run` calls it on a fresh clone.

`make signoff` rebuilds every level from a clean checkout to GDS, the lane
with its hold ECO, and runs the sign-off command on both levels and the
project's own checks: the four-state reset simulation, the SLVT share, the
outline, the scan shift through every chain, flat timing across both levels
and idle power, each with its test on a bad input. It then runs the
kit-update ECO of both levels (`make signoff-eco`), their sign-off runs,
flat timing across the two ECO levels and the SLVT, scan shift and idle
power checks on them (`make checks-eco`). It runs outside CI: the release
build took 10 h 15 min of make time over three invocations (its top ECO
stages ran beside sign-off runs and alone in turn; `runs/release.rst`), and
`make signoff SIGNOFF_ARGS=--record` renews the recorded figures. A top
sign-off run takes about 17 GB and the top's detailed routes about 26 GB,
so at most one of each runs at a time on a 47 GB machine. The top's route chain ends with a repair
round, a fix-up pass, a join pass and a skew pass on the routed database,
each a make target that writes its database last, so that a stopped build
goes on from the last pass that ended; the top's ECO ends with a clock
round. `make top-slew-eco` and
`make top-closing-round` repair an earlier top's routed database from a
sign-off run's slew reports. Neither `make signoff` nor CI runs them; they
are kept for the records of the third and fourth top runs, and run as
recorded at commits 8f538e7 and 56ccf00.

The sign-off command does not trace scan chains, time the hierarchy flat or
measure idle power, SLVT share or the outline, so the project's own scripts
in `scripts/` do. The SDCs set no clock slew limit beyond the command's own,
so no separate clock-slew script is run.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its `SIGNOFF PASS` counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, and
Python 3.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking testbench, the project's macro models and small checks' benches |
| `model/` | bit-accurate model, floating-point reference and the case generator |
| `tests/cases/` | generated test vectors and the checks' bad inputs |
| `flow/` | the Tcl flow library and constraints by mode |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and small utilities |
| `eco/` | the kit-update ECO scripts |
| `doc/` | specification, interface description, integration notes, design review |
| `runs/` | the runs table, run records, sign-off figures and layout pictures |
