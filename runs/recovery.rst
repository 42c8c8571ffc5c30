.. ============================================================================
.. recovery.rst : release 1.1 power and area recovery, figures so far
.. ============================================================================

=======================================
Release 1.1, power and area recovery
=======================================

The runs below belong to release 1.1, which is deferred. Their scripts and
make targets stand at commit 56a02ca and are not on main.

1 Measurement
=============

Release 1.1 keeps release 1.0's function, outline, pins, targets and
sign-off, with less power and cell area. Both releases are measured by
the same scripts: hold cells by the stage that inserted them
(``make hold-buffers``), clock insertion by level and corner (flat timing,
``make check-flat-timing``), power by level and kind with the memories'
Liberty power beside the standard cells' (``make check-idle-power``), and
the table of ``make release-figures``.

Release 1.0's databases were rebuilt from its commit (e53acf1) in a clone
of its own on 2026-12-28, with ``make -j2 eco-top`` at the release build's
thread counts. Its lane, lane ECO and tree stages reproduced the release
build: the lane's views give 366.5 / 379.5 / 402.8 ps of register insertion
at SS, as recorded, and its tree stages inserted the same 2,047 and 11,272
hold buffers.

2 Release 1.0, measured
=======================

The hold cells of release 1.0, by the stage that inserted them
(``make hold-buffers HOLD_DB_BUILD=<release 1.0 build>``), are these.

=================  ===========================================  ===========
Level              Stage and cells added                        Present at
                                                                the end
=================  ===========================================  ===========
Lane               tree 2,047 BUFx2 (612 on scan inputs, 1,364  2,238 BUFx2
                   on register inputs, 69 on memory inputs);
                   post-route repair 191 BUFx2
Lane ECO           ECO placement 25 BUFx4, repair 2 BUFx4; the  2,238 BUFx3,
                   kit update replaced the 2,238 BUFx2          27 BUFx4
Top                tree 11,272 (8,438 on scan inputs); the      open
                   route passes were still running
=================  ===========================================  ===========

The top's route passes, the top ECO, flat timing and idle power of the
rebuilt release 1.0 had not finished when this record was written, so its
insertion, power and the top's hold figures are still to be measured.

3 Release 1.1, so far
=====================

The lane has been rebuilt with the release 1.1 tree stage (run record
"Element lane, shallow clock tree"), and the top has been taken to global
route with release 1.0's lane views (run record "Top, release 1.1
trials"). The release 1.1 build of both levels, their ECO, sign-off and
the targets' figures are still to come.
