# Algieba-BWCA

Algieba-BWCA is a beam-weight conformance analyzer block in ASAP7 at 850 MHz.
It estimates the weight that a radio applied to each of four layers for each
of 32 antenna elements and resource block, and scores it against the
configured weight. The specification is in `doc/plan.rst` and the ports are in
`doc/interface.rst`.

## Test

The landing checks run with

    make ci

which runs the testbench on the RTL of both levels, the flow of the lane
through placement and of the top through global placement, the constraint,
macro and supply checks of the placed top, the early sign-off of both levels
and the floorplan and scan check. `.ci/run` calls it on a fresh clone.
