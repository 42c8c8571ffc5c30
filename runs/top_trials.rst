.. ============================================================================
.. top_trials.rst : top's tree and global route with the release 1.1 changes
.. ============================================================================

============================
Top, release 1.1 trials
============================

The runs below belong to release 1.1, which is deferred. Their scripts and
make targets stand at commit 56a02ca and are not on main.

1 Runs
======

The top was taken from its synthesis of commit efe90c1 (the memories' clock
gates) to global route in a scratch work folder on 2026-12-28, with the
release 1.1 tree stage (memory gates on their tap, chains ordered by clock
arrival, HB4xp67 hold cells) and the lanes' views of release 1.0, since
the rebuilt lane's views did not exist yet. The runs used 4 and then 2
threads beside the release 1.0 rebuild. Release 1.0's figures are from its
rebuild from commit e53acf1 on the same day.

========  ============================================================
Run       Change
========  ============================================================
A         release 1.1 tree stage, the hook's global routes at the
          stock layer adjustment of 0.25
B         as A, the hook's global routes at 0.10
========  ============================================================

2 Run A
=======

Run A stopped in the lane alignment of the tree stage, in the incremental
route after the first five delay stages in front of the register tree::

    [INFO FLW-0974] Round 0, 5 delay stages: registers 707.4 / 387.7 ps, lane flops 726.9 / 439.9 ps (slow / fast), offset 19.5 / 52.2 ps.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With ``-allow_congestion`` the route finished, but its parasitics cannot be
read (``EST-0005``). The hook's routes only give the clock wires'
parasitics to the balance and the alignment, and the stage's own global
route keeps the flow's adjustment, so the hook now routes with 0.10 at the
top (``CTS_ROUTE_ADJUSTMENT``). Whether the overflow came from the memory
gates' fixed places at the memories' pins was not tried.

3 Run B
=======

Run B passed the tree stage and global route with no overflow. Its
figures are these.

====================================  ==================  ==================
Figure                                Release 1.0         Run B
====================================  ==================  ==================
Hold cells at the tree stage          11,272 BUFx2        1,648 HB4xp67 and
                                                          3,443 BUFx2
Scan-input buffers removed by the     -                   49
order
Tree stage, setup / hold              +60.1 / +10.0 ps    +25.1 / +10.0 ps
Global route, setup / hold            -46.5 / -17.4 ps    -38.0 / -21.4 ps
Global route, setup TNS               -0.24 ns            -0.10 ns
Global route overflow                 0                   0
Register arrival at SS, tree stage    -                   728.9 ps mean
====================================  ==================  ==================

The memories' gates hang on the tap that clocked each memory before
(``delaynet_50_clk_core``, four stages above the nearest register's
leaf). On the tree stage's placement estimates (two corners loaded):

=================  ===============  ===============  ==========  ==============
Memory             Clock pin, SS    Input hold, FF   Read path   Gate enable
                   late / FF early  worst slack      setup, SS   setup / hold
=================  ===============  ===============  ==========  ==============
u_layer_mem0       511.2 / 269.7    +8.3 ps          +681.3 ps   +647.7 / +194.9
u_layer_mem1       497.2 / 258.7    +9.5 ps          +673.2 ps   +651.9 / +207.0
u_weight_mem       475.5 / 241.1    +5.9 ps          +841.1 ps   +756.5 / +168.6
=================  ===============  ===============  ==========  ==============

The memories' clock pins stand 220 to 250 ps ahead of the registers' mean
at SS, about 60 ps further ahead than in release 1.0 (570 to 583 ps against
742 ps), since the gate adds its own delay behind the same tap. The gates'
enables have over 600 ps of setup, as a register a cycle ahead gives them.

4 Not run
=========

The top was not routed, and no flat timing or idle power was read: the
lane's release 1.1 views were still being built. The top's register
insertion with the new lane, and the clock plan of the route passes with
the lane's ``registers_mean`` line, are open.
