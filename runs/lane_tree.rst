.. ============================================================================
.. lane_tree.rst : element lane's clock tree, chain order and hold cells
.. ============================================================================

===================================
Element lane, shallow clock tree
===================================

The runs below belong to release 1.1, which is deferred. Their scripts and
make targets stand at commit 56a02ca and are not on main.

1 Cause
=======

In release 1.0 the lane's registers sat 366.5 to 402.8 ps (mean 379.5 ps)
behind its clock pin at SS, and the top's tree was delayed to meet them.
The tree stage's database of that release (rebuilt from commit e53acf1,
2026-12-28) shows eleven or twelve stages on every register's clock path::

    BUFx24 < BUFx24 < BUFx24 < ICGx2 < BUFx4 < BUFx24 < BUFx24 < BUFx24 < ICGx2 < BUFx24 < BUFx24 < PIN:clk_core

The tree builder put two buffers between the pin and the root gate, which
stands at the pin. It treated the lane's 15 clock gates as macros and
built an H-tree of three levels with delay buffers to them, so that they
met the 75 ungated registers' own tree, and gave the root gate's enable
register a chain of seven BUFx24. The register balance then added BUFx4
stages in front of the early gates (``FLW-0976``: 18 stages in front of 12
gates or leaves, then 8 in front of 8), towards the 90th percentile of
400.1 ps at SS.

The tree stage also inserted 2,047 hold buffers, all BUFx2, which the kit
update bans. Before hold repair (``scripts/hold_headroom.tcl`` on that
stage's database, before ``repair_timing -hold``) 536 scan inputs, 457
register data inputs and 106 memory inputs had less than the 10 ps of hold
margin at FF. The data inputs are the lane's input ports: their input
delay counts from the register nearest the mean arrival, and without
common-path credit the early and late derates alone put the later
registers 25 to 45 ps short.

2 Fixes
=======

The changes are in the lane's tree hook (``flow/bwca_lane/clock_tree.tcl``)
and the shared tree stage (``flow/common/cts_post.tcl``,
``clock_balance.tcl``, ``scan.tcl``, ``hold_cells.tcl``).

- The root gate takes the clock pin's net directly, and is an ICGx8DC,
  which drives the spine and the memories' buffer tens of microns away.
- One BUFx24 spine at the middle of its loads drives every clock gate and
  four leaf buffers of the ungated registers, in place of the 34 buffers of
  the gates' H-tree, its delay buffers and the ungated registers' tree. The
  gates' own subtrees stay as the tree builder made them.
- The memories' clock buffers hang on a BUFx24 of their own at the middle
  of the memories' clock pins.
- The balance runs on global-route parasitics, as at the top, in three
  passes that keep the first pass's target, with 30 ps a stage, late groups
  giving up stages or hanging higher. A late group's buffers left without
  load are removed.
- Once the tree stands, each chain is ordered again by the registers'
  early clock arrival, leaf by leaf from the latest to the earliest, so that
  every connection between leaves runs from a later to an earlier clock.
- A register input that misses hold by more than 15 ps takes one
  HB4xp67_ASAP7_75t_R at the pin before stock repair, where setup has
  150 ps to spare. The kit update keeps that cell.

3 Trials at the tree and global route
=====================================

Each trial ran the tree stage (and global route where given) on release
1.0's placed lane in a scratch work folder, 2026-12-28, at 4 threads. The
arrival range is the balance's register range at SS before its last pass.

====================================  =============  ===========  ==================  ==============
Trial                                 Registers, SS  Hold cells   Global route        Note
                                      (ps)                        setup / hold (ps)
====================================  =============  ===========  ==================  ==============
Release 1.0 scripts                   367.1-410.6    2,047        +74.3 / -9.6        release record
Spine, memories on the root gate      309.9-427.5    2,880        -                   legalization
                                                                                      failed
Spine, memories on their own buffer   274.8-306.2    2,558        -                   ICGx2 root
Spine, ICGx8DC root gate              266.6-297.9    2,278        -                   placement
                                                                                      estimate
Chains ordered by arrival             266.6-297.9    1,696        -
HB4xp67 hold cells                    266.6-297.9    433 + 199    -
Gates' subtrees cut to two levels     266.6-297.9    434 + 148    +2.9 / -24.6        dropped
Subtrees as built                     258.5-306.7    341 + 300    +107.7 / -17.3
Balance on global route               290.9-343.9    435 + 141    +99.1 / -7.9        kept
====================================  =============  ===========  ==================  ==============

Cutting the gates' subtrees to two levels left one buffer driving twelve
leaves at 132 ps of slew on global-route parasitics, and the placement
estimate had not shown it; the trial was dropped. On global-route
parasitics the registers read about 30 ps later than on the placement
estimate, so the balance reads them there.

The same tree without the new chain order took 453 hold cells and 664
buffers. Before hold repair its scan inputs had 527 endpoints under 10 ps,
against 55 with the order (7 under 0 ps, against 232).

4 Hold headroom under the kit update
====================================

``scripts/hold_headroom.tcl`` reads the tree stage before hold repair at FF,
as built and with the kit update's replacements and raised wire
estimates. For the committed lane (figures in ps)::

    class     endpoints  min     5th pct  median  < 0   < 10
    scan      1339       -32.3   12.5     18.9    7     55
    data      1339       -49.6   -34.0    27.0    435   486
    memory     610        34.0   47.5     84.4    0     0
    kit update, 964 cells swapped:
    scan      1339       -30.9   13.5     19.1    6     55
    data      1339       -47.2   -35.0    27.4    436   475
    memory     610        35.1   48.3     86.0    0     0

At the tree stage the kit update moves no class by more than 2.4 ps, so
the shift seen on the routed release 1.0 lane (+10 to -15 ps) came from the
replaced hold buffers and the raised extraction of routed wires. The
routed figures follow in section 5.

5 Routed lane
=============

The lane was then built from synthesis to its views by ``make
lane-abstract`` (commit 52fcf71's scripts, 4 threads to global route, 6
after, 2026-12-28). The router took 48 minutes to 0 markers, and the
post-route repair read +107.0 ps of setup and +1.0 ps of hold on the
extracted wires. In that first pass the repair did not touch the clock,
and the views read the registers 240.2 / 270.4 / 318.8 ps behind the pin
at SS, 78.6 ps apart: on global-route parasitics the balance had seen
them 53 ps apart, but gate ``_26574_`` (58 registers, one balance stage)
came 40 ps later once routed and gate ``_26580_`` (150 registers) 15 ps
earlier. The repair now plans stage changes on the routed wires into a
50 ps window at SS first (``clock_plan.tcl``, which now serves a level
without hardened blocks), as the top's route passes do: 10 stages at 10
nodes, window 268.6 to 318.6 ps in mean arrival.

==============================  ===================  ===================  ===================
Figure                          Release 1.0          First pass           With the window
==============================  ===================  ===================  ===================
Registers at SS, view (ps)      366.5 / 379.5 /      240.2 / 270.4 /      266.3 / 285.5 /
min / mean / max                402.8                318.8                317.5
Registers at FF, view (ps)      217.7 / 230.3 /      158.0 / 174.6 /      165.4 / 183.6 /
                                249.6                211.3                210.2
Memories at SS, view (ps)       311.3-340.8          159.1-164.4          159.0-164.3
Hold cells at the end           2,238 BUFx2          -                    434 HB4xp67,
                                                                          226 BUFx2
Repair: hold buffers, nets      191, 1,052           55, 379              78, 598 (11 clock)
rerouted
After repair, setup / hold      +66.6 / +9.3 ps      -                    +104.6 / +3.1 ps
==============================  ===================  ===================  ===================

The sign-off run of the window's lane (``signoff run
signoff/bwca_lane.toml``, without ``--record``) failed two checks::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 73.433 ps (at most 60), u_capture.sample[26]$_DFFE_PP_/CLK; 1 of 1339 pins over
    FAIL  record       16 of 19 items passed
            fail cell_area_um2: 2046, recorded as 2145.7 (within 42.9)
            fail setup_slack_ns: 0.10306, recorded as 0.065725 (within 0.0235)
            fail wire_length_um: 1.4496e+05, recorded as 1.5787e+05 (within 3.16e+03)

Every other check passed (DRC, LVS, IR, gate-level runs, mutants and
slack among them), with 10,752 cycles, hold +3.1 ps and 32.67 mW against
release 1.0's 32.83 mW. The record check compares with release 1.0's
recorded row, which the release 1.1 build will renew. The slew fault is one
leaf buffer of gate ``_26575_``'s tree (``clkbuf_2_3__f__13526_``) that
drives a register 64 um away; the repair now also splits clock leaves whose
sinks see over 55 ps of slew at SS across more than 30 um, as the top's
round does (``LANE_HOLD_ECO``). That run follows in section 6.
