.. ============================================================================
.. views.rst : hand-off views of both levels
.. ============================================================================

==============
Hand-off views
==============

1 Runs
======

The element lane ``bwca_lane`` is handed off as the files of the
integration notes, section 8. They were written on 2026-12-26 at commit
3917e7f for two routed databases of the lane: the frozen lane, which is
signed off, and run E of the kit-update ECO (run record "Element lane, kit
update"), which is signed off as ``bwca_lane_eco``. Each database was read
in place, and the views and their work files were written to a work folder
outside ``build/``, at 3 threads. The ECO read a copy of that run's kit
update, so that its extraction took the raised rules.

The commands were these, with ``WORK`` the work folder and ``ECO`` the
ECO's own work folder.

.. code-block:: sh

   make views-lane VIEWS_VARIANT=frozen NUM_CORES=3 \
     VIEWS_LANE_INPUT=build/bwca_lane/results/asap7/bwca_lane/base VIEWS_DIR=WORK/views
   make test-views-sdc VIEWS_VARIANT=frozen NUM_CORES=3 \
     VIEWS_LANE_INPUT=build/bwca_lane/results/asap7/bwca_lane/base VIEWS_DIR=WORK/views

   make views-lane VIEWS_VARIANT=eco NUM_CORES=3 KIT_UPDATE=WORK/kit_update \
     VIEWS_LANE_INPUT=ECO/results/asap7/bwca_lane/base VIEWS_DIR=WORK/views_eco
   make test-views-sdc VIEWS_VARIANT=eco NUM_CORES=3 KIT_UPDATE=WORK/kit_update \
     VIEWS_LANE_INPUT=ECO/results/asap7/bwca_lane/base VIEWS_DIR=WORK/views_eco

Both ``views-lane`` runs ended without error, the frozen one in 3 min 17 s
and the ECO in 2 min 52 s.

The frozen views of both levels were then written by ``make views
NUM_CORES=6`` at commit 63634fe (2026-12-26, 6 minutes), from the signed-off
lane and the top of its fifth sign-off run, into ``build/views``, and
``make test-views-sdc NUM_CORES=3`` passed, rejecting its bad inputs. The
top's folder holds the same kinds of file as the lane's. Its slow view
gives these insertion figures (``bwca_insertion_slow.txt``)::

    group       count      min     mean      max
    registers    8927    156.8    630.1    779.1
    memories        3    569.2    577.7    582.5

The registers' minimum is that of the ``clk_stream`` registers.

The top's views were written again from the sixth sign-off run's database
(the skew pass, top flow record section 9) by ``make views NUM_CORES=3``
with ``VIEWS_TOP_INPUT`` set to that database's results (2026-12-27,
7 min 29 s; the lane's views were current and were not written again), and
``make test-views-sdc`` passed again. The slow view now gives::

    group       count      min     mean      max
    registers    8927    156.8    653.3    788.9
    memories        3    569.2    577.8    582.6

The ECO views of both levels were written by ``make views VIEWS_VARIANT=eco
NUM_CORES=3`` with ``VIEWS_LANE_INPUT`` at the ECO lane of run E (run record
"Element lane, kit update") and ``VIEWS_TOP_INPUT`` at the top's ECO (run
record "Top, kit update"), into ``build/views_eco`` (2026-12-27, 10 min 44 s),
and ``make test-views-sdc VIEWS_VARIANT=eco`` passed. The top's ECO slow view
gives::

    group       count      min     mean      max
    registers    8927    158.1    663.4    840.6
    memories        3    578.1    586.8    592.7

After the top ECO's clock round (run record "Top, kit update", section 7),
the top's ECO views were written again by ``make views-top
VIEWS_VARIANT=eco NUM_CORES=3`` from that database (2026-12-27, 8 min 33 s;
the ECO lane's views were current), and ``make test-views-sdc
VIEWS_VARIANT=eco`` passed. The top's ECO slow view now gives::

    group       count      min     mean      max
    registers    8927    158.0    664.7    805.5
    memories        3    578.6    587.3    593.2

The release build (run record "Release 1.0", section 2) wrote the views of
all four levels again in its clone, from the databases that ``make
signoff`` had built there: ``make views`` for the frozen levels
(2026-12-27 17:38-17:47), ``make views-lane VIEWS_VARIANT=eco`` (21:02-21:04)
and ``make views-top VIEWS_VARIANT=eco`` (21:50-21:55), each run's SDC
check passing on both modes, and ``make test-views-sdc`` for each variant
passed, rejecting its bad inputs. The frozen lane's views give the same
clock figures as those above. The slow views of the top give::

    frozen top  registers    8927    157.0    651.4    785.5
                memories        3    570.4    578.4    582.7
    top ECO     registers    8927    158.6    662.3    800.4
                memories        3    580.8    589.4    596.0

2 Files
=======

The files of each variant are listed below with their sizes in bytes. The
three SPEF files of a variant are copies of one extraction.

===============================  ==========  ==========
File                             Frozen      ECO
===============================  ==========  ==========
bwca_lane.gds                    24,010,292  23,707,430
bwca_lane.lef                    74,910      74,910
bwca_lane.v                      1,802,974   1,806,547
bwca_lane_slow.lib               312,465     312,392
bwca_lane_typical.lib            312,336     312,233
bwca_lane_fast.lib               312,168     312,057
bwca_lane_slow.spef              29,767,829  29,248,427
bwca_lane_typical.spef           29,767,829  29,248,427
bwca_lane_fast.spef              29,767,829  29,248,427
bwca_lane_func.sdc               211,670     211,670
bwca_lane_shift.sdc              207,297     207,297
bwca_lane_insertion_slow.txt     206         206
bwca_lane_insertion_typical.txt  209         209
bwca_lane_insertion_fast.txt     206         206
bwca_lane_clocks_slow.rpt        4,782       4,796
bwca_lane_clocks_typical.rpt     4,796       4,796
bwca_lane_clocks_fast.rpt        4,789       4,789
===============================  ==========  ==========

The frozen LEF, Liberty and insertion files are identical to those of the
lane's own views in ``build/bwca_lane/views``, and the ECO's to those that
the ECO's run wrote, apart from the date line of each Liberty file.

Two runs on the same database write mode SDC files that differ in the
order of the two ``set_timing_derate`` lines of ``fakeram_256x128``. Runs
must therefore not be compared by the text of their SDC files.

3 Clock insertion
=================

The lane's clock insertion from its clock port is given below from the
``bwca_lane_insertion_CORNER.txt`` files, in picoseconds, for the 1,339
registers and the 4 memories.

========  =========  =======================  =======================  ======
Corner    Group      Frozen                   ECO                      Mean
                     min / mean / max         min / mean / max         change
========  =========  =======================  =======================  ======
SS        registers  366.5 / 379.5 / 402.8    375.7 / 400.0 / 426.3    +20.5
          memories   311.3 / 326.7 / 340.8    339.2 / 355.2 / 369.6    +28.5
TT        registers  271.8 / 284.0 / 304.5    283.8 / 299.3 / 322.7    +15.3
          memories   238.8 / 253.3 / 266.4    261.3 / 276.3 / 289.9    +23.0
FF        registers  217.7 / 230.3 / 249.6    230.0 / 242.9 / 265.0    +12.6
          memories   198.6 / 212.5 / 225.3    218.1 / 232.6 / 245.8    +20.1
========  =========  =======================  =======================  ======

The ECO differs from the frozen lane both in its layout and in the raised
extraction rules, and the two causes were not separated. The spread of the
registers grows from 36.3 to 50.6 ps at SS. The clock reports, over every
sink with the ``func`` SDC, read 285.4 to 422.3 ps for the frozen lane and
310.4 to 445.9 ps for the ECO at SS.

4 Timing models and abstract
============================

A few arcs of the Liberty views are compared below, in picoseconds. Setup
is the larger of rise and fall for the worst bit, and clock-to-output is
given at the 5.76 fF point of the load table, the one nearest the 5 fF
sign-off load.

=====================================  ======  ==========================  ==========================
Arc                                    Corner  Frozen                      ECO
=====================================  ======  ==========================  ==========================
``obs_k[0]`` setup, rise / fall        SS      -197.4 / -194.0             -232.2 / -228.5
                                       TT      -154.9 / -156.2             -180.3 / -181.5
                                       FF      -129.9 / -131.4             -149.8 / -151.3
``obs_k`` setup, worst bit             SS      -63.0, ``obs_k[20]``        -146.8, ``obs_k[142]``
                                       TT      -68.5, ``obs_k[20]``        -114.7, ``obs_k[142]``
                                       FF      -65.8, ``obs_k[133]``       -96.2, ``obs_k[142]``
``res_valid`` clock-to-output,         SS      549.4 / 548.6               619.7 / 612.5
rise / fall                            TT      401.4 / 401.2               450.2 / 449.8
                                       FF      317.7 / 317.7               355.3 / 356.6
Clock-to-output, worst output          SS      689.4, ``res_weight[42]``   705.5, ``res_weight[10]``
                                       TT      491.5, ``res_weight[42]``   507.5, ``res_weight[10]``
                                       FF      380.8, ``res_weight[42]``   395.4, ``res_weight[10]``
=====================================  ======  ==========================  ==========================

Both views hold the same 489 pins and 918 arcs. At SS the setup of the 430
timed inputs changes by -31.3 ps at the median, from -108.0 to +61.5 ps.
``obs_k[20]``, the worst bit of the frozen lane, reads -171.0 ps in the
ECO.

The two LEF files have the same size (60.048 by 170.37 um) and the same
489 pins with the same shapes. They differ only in the obstruction
rectangles of the twelve occupied layers (the six threshold-voltage layers
and M1 to M6), which start at x = 0.025 um in the ECO against 0.031 um.

5 Transition limits
===================

No Liberty view of either variant carries ``max_transition``,
``default_max_transition`` or ``max_capacitance``. A transition limit on
the lane's input pins is therefore checked at the top only where its
constraints set one on the whole design (the kit's 320 ps).

6 Checks
========

The results of the checks are given below. The first three are made by
``make views-lane``, and the two SDC checks were made again by hand on each
mode SDC with the same slow Liberty files. The extraction rules were read
from the logs of the runs.

=============================================  ===========  ===========
Check                                          Frozen       ECO
=============================================  ===========  ===========
``check_view_sdc.sh`` on ``bwca_lane_func``    pass         pass
``check_view_sdc.sh`` on ``bwca_lane_shift``   pass         pass
Latency in every corner's clock report         pass         pass
Rules read by every extraction                 kit          raised
``make test-views-sdc``, source SDC            rejected     rejected
``make test-views-sdc``, unknown port          rejected     rejected
=============================================  ===========  ===========

Every mode SDC was read with 1 clock on 431 inputs and 56 outputs. The test's two
bad inputs were rejected in both variants, as they must be::

    check_view_sdc: FAIL: flow/sdc/bwca_lane_func.sdc: sources a file, names an installation or the environment, or calls a sign-off procedure
    check_view_sdc rejected flow/sdc/bwca_lane_func.sdc, as it must
    Warning 366: bad_port.sdc line 862, port 'scan_enable' not found.
    check_view_sdc: FAIL: .../work/test/bad_port.sdc: warnings or errors while reading, see .../work/test/bad_port.log
    check_view_sdc rejected .../work/test/bad_port.sdc, as it must

In the first runs, the fast clock report read the kit's 250407 release of
the fast RVT library beside the 211120 one. The list of kit files was meant
to leave that release out with the filter pattern ``%250407%``, but make
takes only the first ``%`` of a pattern as a wildcard, so it matched
nothing. Commit 3917e7f lists the files
to leave out by wildcard, and both variants were then written again from
empty folders with the results above. The frozen lane's fast clock report
compares as follows.

=====================================  ==============  ==============
Fast clock report, frozen lane         Before          After
=====================================  ==============  ==============
Kit and macro Liberty files read       19              18
Warnings                               41              30
Latency, min / max                     179.7 / 258.4   179.7 / 258.4
=====================================  ==============  ==============

7 Not built or not checked
==========================

The top's ECO views were not built, since the top's ECO has not been run.
The top's frozen views were not compared with earlier ones or timed against
the sign-off run's reports. The views of
the lane were compared with each other and with the earlier views of each
database only. They were not timed against the sign-off runs' reports, and
the GDS and netlist were copied from the databases without a check of their
own.
