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

![Top level after detailed placement](runs/bwca.png)

The design is **not signed off**. Both levels are placed on their designed
floorplans with positive setup slack at the slow corner. The lane has its
clock tree and is in detailed routing, with a hold miss at global route. The
top's clock tree, both levels' GDS and the full sign-off runs are the open
work, and `signoff/pending` lists what they leave open.

## Targets and results

Each figure names the run that made it. The runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (bench_rb_cycles) | at most 10,795 core cycles | 10,752 | `signoff --only bench`, workload run |
| Setup, clk_core, lane (placed, SS, OCV) | at least -59 ps at placement | +108.7 ps | lane detailed placement, 16 chains |
| Setup and hold, lane at global route (after its clock tree) | at least 0 | setup +72.0 ps, hold -26.1 ps on 309 endpoints, no overflow | lane, routed |
| Setup, clk_core, top (placed, SS, OCV) | at least -59 ps at placement | +82.7 ps | top detailed placement |
| Setup, clk_stream, top (placed) | at least -100 ps at placement | +551 ps | top detailed placement, first floorplan |
| Setup and hold after routing, every mode and corner | at least 0 | not measured | open |
| Core skew, flat across both levels | at most 80 ps | not measured | open |
| Top core aspect and starting utilization | 1.6:1 at 52% | 1.600, 52.1% | top floorplan, 32 chains |
| Standard cells, top (sign-off size figure) | at most 66,000 | 43,248 (45,509 cells) | trial synthesis |
| Standard cells, lane (sign-off size figure) | at most 21,000 | 13,304 (14,060 cells) | trial synthesis |
| SLVT share of cells | at most 35% | 0% at placement | `make check-slvt` |
| Scan chains | at most about 512 flops | lane 3 of 447, top 28 of 457 and 4 of 377 | top detailed placement |
| Mutants caught, top | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | `signoff --only mutants` |
| Mutants caught, lane | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | `signoff --only mutants` |
| Coverage, lines and branches | 90% each | top 100%, 98.5%; lane 100%, 97.7% | `signoff --only coverage` |
| Idle standard-cell power | at most 15% of workload | not measured | open |
| Static IR drop | 2.0% top, 1.0% lane | not measured | open |
| DRC and LVS | no class beyond a stock block's | not run | open |

The lane count follows the measured synthesis, as recorded in the trial
synthesis run: both levels come out about twice the plan's estimates, and four
lanes are kept because a 3-lane build could not meet the throughput limit or
the memory list of the specification.

## Test

The landing checks run with

    make ci

which runs the testbench, mutants and coverage on the RTL of both levels
(`signoff run --only lock,design,bench,mutants,coverage`), the flow of the
lane through placement and of the top through global placement with the
lane's abstract, the constraint, macro and supply checks of the placed top,
`signoff run --early` on both levels, and the floorplan and scan check.
`.ci/run` calls it on a fresh clone.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the
sign-off command and the project's own checks. It takes hours and runs
outside CI.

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
| `runs/` | the runs table, run records and layout pictures |
