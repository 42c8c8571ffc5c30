.. ============================================================================
.. design_review.rst : review findings against the plan and their cover
.. ============================================================================

============================
Algieba-BWCA design review
============================

1 Findings
==========

The plan was worked through on concrete cases of ordinary operation, limits,
errors, mode changes and budgets. Each finding below names the failing case,
its severity, the fix that the specification now carries and the test or run
that covers it. The testbench runs are named as ``+test=NAME`` of the
self-checking testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Configuration written during RB A's analysis for RB B is read by RB A,
       because ingest runs one RB ahead.
     - serious
     - One configuration set per buffer, written with the fill, read by each
       unit for its own buffer (specification, section 3.2).
     - ``config`` run, record by record against the model.
   * - DR-2
     - Element 7's updates fall in cycles 64 to 71, when the broadcast already
       holds ``k(n+1)``, and the last RB's final weights leave after slot 167.
     - serious
     - ``k(n)`` comes eight cycles after ``u(n)``, each lane holds both for 64
       cycles, and ``lane_clk_en`` falls only after ``lane_busy``.
     - lane assertion that the held gain is stable during an element's
       updates; ``workload`` and ``single`` compare all 128 weights of each RB.
   * - DR-3
     - After idle the lanes' clocks are gated, so the first RB's capture writes
       are lost.
     - serious
     - ``lane_clk_en`` is high while ingest writes a lane's captures, raised
       ahead of the first write.
     - ``from_idle`` run on RTL and netlists.
   * - DR-4
     - A 3-lane build needs 88 cycles per observation and breaks the
       throughput goal and the memory list.
     - serious
     - The lane count follows the measured synthesis counts; a 3-lane build
       is written only if the count selects it.
     - trial synthesis record in the run records.
   * - DR-5
     - Four lanes in lockstep deliver four weights per cycle from four words
       of one single-port macro.
     - minor
     - Lanes 2 and 3 start four cycles after lanes 0 and 1, so two results
       arrive per cycle (see also R2-6).
     - tracker assertion of at most two results a cycle and none dropped;
       ``workload``.
   * - DR-6
     - A reset reaches ``s_axis_tready`` and ``m_axis_tvalid`` only after the
       synchronizers, so beats are taken while ingest is in reset.
     - serious
     - Revised by R2-1: the own domain's reset gates its port at once, and the
       other domain's reset acts through a synchronizer at the port's own
       clock edges, with the outcome stated in the interface description.
     - ``reset_stream`` and ``reset_core`` runs, each with an access in the
       first cycle after release.
   * - DR-7
     - A reset on one side clears one FIFO pointer, and the other side reads
       stale entries.
     - serious
     - Both halves of both FIFOs and their synchronizers are cleared, and full
       and empty are held for three cycles after release.
     - ``reset_both`` and ``reset_sweep`` runs.
   * - DR-8
     - FIFO flushes split or lose records.
     - serious
     - A FIFO entry is one record, the serializer copies it, the record buffer
       stays the master copy until the record is counted as sent.
     - ``reset_stream``, ``reset_core`` and ``reset_sweep`` runs check whole
       records, each at most once.
   * - DR-9
     - The FIFOs' storage words cross clock domains and fail setup if timed as
       synchronous.
     - serious
     - Qualified crossings behind synchronized pointers, with
       ``set_max_delay -ignore_clock_latency`` of 1.176 ns and
       ``set_false_path -hold``, listed as crossings.
     - sign-off crossings, constrained and exceptions checks in both modes.
   * - DR-10
     - SRAM hold buffers are not counted, and the kit update bans the weakest
       buffer.
     - minor
     - The area budget counts them, and SRAM hold is repaired with 10 ps of
       margin.
     - hold report and buffer count of each routed run, ECO hold slack.
   * - DR-11
     - The lane's macros fill 56% of its outline, and its 1,100 flops exceed
       two chains.
     - minor
     - The 52% and 1.6:1 targets apply to the top only, and the lane has three
       chains.
     - floorplan and scan target check in CI.
   * - DR-12
     - A gap in the packet order is found only by the next packet, which can
       belong to the next RB.
     - minor
     - An early C-plane layer 0 discards the broken fill, is counted once, and
       starts the next fill (interface description, section 2.4).
     - ``malformed`` run, which drops the last packet of an RB.

2 Second review
===============

A second reading of the plan found the cases below. Each held for the plan as
it stood, and each is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A core reset dropped ``m_axis_tvalid`` asynchronously in mid-record,
       against AXI4-Stream, and a stream reset cleared core-side FIFO state at
       any point of a ``clk_core`` cycle.
     - serious
     - A reset reaches the other domain only through a two-flop synchronizer.
       The serializer completes a record already started.
     - ``reset_core``, ``reset_stream``, ``reset_sweep``; crossings check.
   * - R2-2
     - The lanes and the gain unit are gated during a core reset, so their
       synchronous resets never act, and stale valid bits leave after release.
     - serious
     - The clock enables are held high during a core reset and for 8 cycles
       after it.
     - ``reset_both`` from an all-ones start on the RTL; gate-level runs
       from random and all-ones starts.
   * - R2-3
     - One configuration packet reaches only the buffer being filled, so
       alternate RBs run on defaults.
     - serious
     - A current configuration persists, is copied into each buffer's set when
       its fill starts, and takes a completed fill's changes.
     - ``config`` run (an RB without a configuration packet).
   * - R2-4
     - A stream reset flushes a configuration packet that was wholly accepted
       and queued, and the next RB runs on old settings with no error.
     - serious
     - A stream reset discards every queued packet and the whole RB being
       filled, and ingest waits for the next C-plane layer 0.
     - ``reset_stream`` run, in which the sender restarts the RB.
   * - R2-5
     - A stream reset just after a record's last beat loses the sent report,
       and the record is sent twice.
     - serious
     - The count of records sent is kept on the stream side and cleared only
       by a core reset.
     - ``reset_stream`` run with a reset just after a record's last beat.
   * - R2-6
     - The configured-weight words paired lanes 0 and 2, whose results arrive
       four cycles apart, so one read per cycle could not feed both pipelines.
     - serious
     - A word holds lanes 0 and 1, or lanes 2 and 3, for the same element slot
       and layer.
     - tracker assertion; ``workload`` and ``conform`` against the model.

3 Review of the first full pass
===============================

The first routed pass of both levels and its sign-off runs were reviewed
against the reports. Each finding below gives the cause that the reports
show, the fix at that cause or the reason for none, and the run that shows
it. The lane figures are from the lane's sign-off run of the routed lane
(``make signoff-lane``, 2026-12-25), and the top's from the runs recorded in
the flow runs' records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - ID
     - Finding
     - Fix or reason
     - Covered by
   * - L-1
     - The tree builder put the lanes' clock pins on its macro tree and
       balanced the top's registers against their insertion with a chain of
       17 BUFx24. Flat skew was 173.5 ps at SS, and the tree took 11,867 hold
       buffers.
     - The lanes' pins come off the tree builder's nets. A placed branch (five
       BUFx24 repeaters along the south side, then a two-level symmetric tree
       under the lane row) clocks them, and delay stages at the root of the
       early side line the lanes' flops (pin plus the lane's register
       insertion at SS and FF from its routed views) up with the top's
       registers. The branch routes like the other clock nets (M4 to M7); no
       non-default rule was added to it.
     - Top tree step (``FLW-0973`` to ``FLW-0975`` in its log), flat timing.
       The tree step inserted 7,455 and 8,101 hold buffers in the two runs
       with the branch. Most are on scan inputs (L-4), so hundreds were not
       reached. Routed, the rebuilt top's registers spread from 623 to 801 ps
       at SS, so flat skew is still missed (flat-timing in the pending list).
   * - L-2
     - A gated subtree spread by about 100 ps once routed. The placement
       estimate did not see the clock wires' detours around the lanes: on
       global-route parasitics the registers spread from 496 to 720 ps at SS
       where the estimate gave 504 to 643 ps.
     - Registers are balanced behind their clock gates (delay stages in front
       of early gates or leaves, the branch's own stages taken out of late
       ones, late leaves hung higher), at the top on global-route parasitics.
       The tree builder already estimates clock wires with M5's RC, and clock
       nets route on M4 to M7, so the layers were not the cause; sink
       clustering was left at the default.
     - Tree trial on the top: 642 to 729 ps at SS on global-route parasitics
       against 664 to 820 ps when balanced on placement estimates.
   * - L-3
     - The top repaired only on global-route estimates and left 388 pins over
       the slew limit and hold at -71.6 ps.
     - The post-route repair stage of the lane (slew, load, setup and hold on
       extracted parasitics, new cells legalized alone, touched nets routed
       again) runs on the top too (``TOP_HOLD_ECO = 1``). Its extraction runs
       in an OpenROAD session of its own, so that the router's wires stay
       whole.
     - Top route record: setup -155.8 to +7.1 ps, hold -82.3 to +10.0 ps in
       the flow, 345 slew violations repaired; the reroute and the sign-off
       run of the rebuilt top are still to come.
   * - L-4
     - 2,164 shift endpoints and the broadcast registers' scan inputs missed
       hold.
     - No reorder and no lock-up latch. Before repair, the scan inputs' median
       hold slack at FF is -0.4 ps against the 10 ps margin on the tree trial,
       so the count follows from the scan flop's hold time against a direct
       QN to SI wire and not from skew between branches, and the lanes' flops
       now lie within about 25 ps of the top's registers. The post-route repair
       covers shift paths, since the flow SDC leaves scan_en free. This stays
       a listed weakness.
     - To be shown by the rebuilt top's sign-off run, shift mode.
   * - L-5
     - Lane drop 2.45% at the register file, fed by one M5 strap pair.
     - Each macro has a grid of its own with M5 straps across every supply
       bar, 1.08 um apart over the register file.
     - Lane sign-off: 0.66%.
   * - L-6
     - Lane slew 337.5 ps on 24 scan-enable pins, and 82.1 ps of clock slew at
       TT after the full reroute.
     - The scan stage builds the scan enable's buffer tree (16 pins to a leaf
       buffer). The post-route repair keeps every clock wire.
     - Lane sign-off: clock slew 49.3 ps at TT; scan-enable pins within the
       limit; two hold-buffer pins of an input remain at 342.9 ps.
   * - L-7
     - The top's gate-level runs failed on the lane's RTL assertion before
       any reset.
     - The lane's checks start once the pin reset has held four cycles and
       sit outside synthesis; the netlist with them equals the netlist without
       them. The lane now reads its own sources only, since edits of the
       top's files had changed its netlist (14,060 routed, 14,392 from its
       sources).
     - Lane sign-off, gatesim 22 of 22; the top's runs wait for its sign-off.
   * - L-8
     - The rtl check left 82 gain-unit registers unmatched and 115 tracker
       products undecided; equiv failed on the lanes' scan inputs.
     - The gain unit's ring of words was mapped as a memory and widened, so
       its flops took the wide words' names. The top maps arrays to flops
       before generic synthesis (``SYNTH_MAP_ARRAYS``). The RTL already drives
       each lane's scan input from a scan_in port; the stitch now starts top
       chain 3N+c with lane N's chain c, as the RTL has it.
     - rtl 7 of 7 and equiv 6 of 6 on the placed top netlist; the undecided
       tracker products fell to 53 ``prod_hl_s4`` bits, which rest on random
       runs. The routed top's run is still to come.
   * - L-9
     - The outline check judged the placed lane with its hold buffers.
     - It judges the synthesized netlists of both levels and prints the placed
       figure beside it.
     - ``make check-outline``: 52.16%, with a bad case in ``make test-checks``.
   * - L-10
     - The idle-power check's 36.81 mW did not match the top's 156.0 mW.
     - Reconciled in the idle-power record: sign-off adds 61.5 mW of assumed
       macro power and the macros' Liberty power, the check counts standard
       cells only. The check reads both routed levels with all four lanes and
       both clock trees.
     - ``make check-idle-power``, idle-power record.
   * - L-11
     - The README's picture showed outlines and flat fill only.
     - The top's pictures show cell density, clock arrival at SS and
       global-route congestion.
     - ``make pictures``.
   * - L-12
     - The kit update's +10% capacitance was not timed on a closed database.
     - The frozen lane loses 8.7 ps of setup at SS with the raised rules
       (+49.7 to +41.0 ps). The top's figure waits for its closed database.
     - Lane ECO record.
   * - L-13
     - The lane's views and the post-route repair's closing report were
       timed with no wire parasitics: OpenROAD's extraction does not
       annotate the timer. The views put the lane's registers at 289 to
       368 ps of insertion at SS, and the top aligned its registers to that.
     - The view session and the repair write the extracted values and read
       them back. The lane's registers read 365 to 403 ps at SS (mean 379 ps),
       and the top's tree, built again on these views, found the lanes'
       flops 141 ps after its registers before alignment.
     - Lane flow record, section 2.5; the top's tree log (``FLW-0974``).
   * - L-14
     - The balanced lane missed setup by 76.9 ps on 15 ``obs_k`` input paths
       and slew on two of their pins, where the flow read them as passing.
     - The repair session never set the flow's don't-use list, so it put
       ``HB4xp67`` delay cells at the ports, driving the ports' 14 fF wires
       in 232 ps. It now sets the list, and reads the committed SDC on the
       routed parasitics.
     - Lane sign-off, 2026-12-26: setup +65.7 ps, hold +10.0 ps,
       SIGNOFF PASS.
   * - L-15
     - The top's post-route reroute stopped on a pin without an access point
       (DRT-1231), about twenty minutes in, on untouched ingest registers:
       twice in one run and on ``u_ingest.s2_data[190]`` in the next, even
       with the nets of every cell beside a new one routed again.
     - At the first such stop the stage now routes every signal net again
       from its guides and keeps the clock wires. The cause inside the
       router was not found.
     - Top flow record, section 4.
   * - L-16
     - The top's routing database kept the lane abstract that it was
       floorplanned with, so sign-off's macros check found 12 obstruction
       differences once the lane had been repaired again.
     - Each repair round compares every block master with its current LEF
       and swaps the instances to the new master where they differ.
     - Top flow record, section 5 (``FLW-0971``, 4 lanes).
   * - L-17
     - Four leaves of one gated tracker subtree spread their registers over
       up to 84 um of M2 and M3 and reached 119.9 ps of clock slew at TT
       (limit 60 ps). The repair keeps every clock net.
     - With ``ECO_CLOCK_SLEW`` set, a round splits each register-only leaf
       over the limit into groups of at most 30 um, each behind a buffer of
       the leaf driver's cell.
     - Top flow record, section 5 (``FLW-0968``, 5 leaves, 7 buffers).
   * - L-18
     - Shift mode gives the stream inputs a hold budget of 0 ps, function
       800 ps, and the flow's one SDC held only the functional one, so
       sign-off read -27.7 ps of shift hold at 1,153 ingest FIFO registers.
     - The flow SDC takes the tighter budget of the two modes on those
       inputs.
     - Top flow record, section 5 (1,292 hold endpoints repaired).
   * - L-19
     - Routing every signal net again after a DRT-1231 stop moved the wires
       that the repair round had just sized: 201 pins over the slew limit
       after the first round, 58 after the second. A clean-up route run
       from the repair session was killed for memory.
     - The last round routes again only the nets of cells within 2 um and
       one row of such a pin, and the clean-up runs after the repair
       session has ended.
     - Top flow record, section 5.
   * - L-20
     - The lane's timing views carry no transition limit on their pins, so
       neither the top's repair nor sign-off judged the lanes' inputs. On
       the third top sign-off run's database, 1,436 lane input pins on 414
       broadcast nets read up to 1,742.6 ps at SS, and flat timing missed
       setup by 46.8 ps at ``u_lane3/layer_u[61]`` behind one of them.
     - Both mode SDCs of the top set the kit's 320 ps limit on the whole
       design. The closing round's repair buffered the 414 nets with 727
       buffers.
     - Top flow record, section 7: 54 pins over at SS in the fourth top
       sign-off run (19 lane inputs), worst 576.1 ps; flat setup +15.6 ps.
   * - L-21
     - Slew at FF stayed 15 ps over on the far loads of one 73-load net
       whose SLVT driver gave 20 ps itself: the wire made the slew.
     - A round can split a listed net's loads into groups behind buffers
       (``ECO_SPLIT_PINS``).
     - Top flow record, section 7 (4 buffers).
   * - L-22
     - The flat core clock skew was 170.1 ps at SS: the top's registers sat
       at 655 to 826 ps, the lanes' at 729 to 770 ps.
     - ``clock_plan.tcl`` reads the routed arrivals of both levels at SS
       and plans stage changes in the top's tree that bring every register
       into a 68 ps window. Stages go in front of whole subtrees where all
       their leaves allow it, so that paths inside a subtree keep their
       skew, and a late leaf loses its own balance stages.
     - Top flow record, section 7 (6 stages added, 3 removed): flat skew
       69.0 ps at SS, 74.4 ps at TT, 75.6 ps at FF.
   * - L-23
     - The closing round's route stopped at 883 markers after eleven passes,
       all in the 8 um under lane 0's pin field on its south edge and round
       its lower-left corner (x 100 to 160 um, y 40 to 48 um). Sign-off
       reads 36 shorts there. Slew exceeds the limit on 54 pins (lane
       inputs, new repeaters, scan-enable pins), sized on placement
       estimates.
     - The cause is the placement (L-24). Keeping only the round's new
       cells out of the band did not help: that run's route did worse
       than the first at every pass and was stopped.
     - Top flow record, section 8.
   * - L-24
     - Each lane brings its 487 pins out on every second M3 and M5 track
       of 24 um of its south edge, and the top had placed 1,550 cells (958
       hold buffers, 384 lane-facing scan flops) in the first 4 um under
       lane 0. The router escapes every pin through them.
     - The rows within 8 um of each lane's pin edge, over the pins' span
       and 20 um beyond, take no cells (``pin_fields.tcl``), and the
       lanes' clock branch runs below them. The top was built again from
       its synthesis.
     - Top flow record, section 8: detailed route 0 markers, repair round
       and fix-up pass 0 markers; fifth top sign-off run, 2026-12-26,
       SIGNOFF PASS.
   * - L-25
     - The repair round plans its clock stages on the database as read,
       then splits clock leaves. One split put a BUFx24 behind
       ``lane_clock_east``, in front of lanes 2 and 3 only, and five more
       added a stage in front of top registers. The flat core clock skew
       is 104.3 ps at SS (lane 2's registers at 762.5 to 797.7 ps, the
       top's from 693.4 ps).
     - A join pass takes out every split buffer that drives only a
       block's clock pins (``ECO_JOIN_BLOCK_CLOCKS``), the leaf split now
       skips any net with a block's pin, and a skew pass plans the clock
       stages again on the tree that the earlier passes left. (A first
       plan on the signed-off database, before the join, found no plan
       within 68 ps, since the lanes alone spanned 724.6 to 800.4 ps.)
     - Top flow record, section 9: sixth top sign-off run, 2026-12-26,
       SIGNOFF PASS; ``make check-flat-timing`` 66.5 ps at SS, 62.8 ps at
       TT, 67.1 ps at FF.
   * - L-26
     - The kit-update ECO keeps the top's clock tree, but the raised
       extraction rules slow it, and the ECO lane's registers sit 9 to
       24 ps later behind its clock pin than the frozen lane's. A clock
       plan for the frozen design alone would have left the ECO's flat
       spread at about 83 ps at SS (top 720 to 795 ps, lanes 742.6 to
       803.1 ps).
     - ``clock_plan.tcl`` takes a second case, the database extracted
       with the raised rules and the ECO lane's views, and each leaf's
       stage count must fit a 68 ps window in both (24 stages at 19
       nodes, against 15 for the frozen case alone).
     - Top flow record, section 9. The ECO's own flat reading is the
       judge once the top's ECO is signed off.
   * - L-27
     - The top's kit-update ECO stopped in its placement stage on the
       frozen sixth-run database: two hold buffers that stood flush with
       the edge of lane 0's pin field grew into it as BUFx3, stayed where
       they stood, and failed the placer's check (cells not in rows).
     - The ECO's row legalization cuts the rows at the database's own
       placement blockages, and a resized cell that leaves its row
       segment is placed again (``flow/common/reroute.tcl``).
     - Run record "Top, kit update", 2026-12-27: 5,421 of 16,036
       replacements legalized, placement check passes.
   * - L-28
     - The top ECO's reroute of 37,750 nets stopped in its third pass on a
       pin without an access point of an untouched register, routed every
       signal net again as written, and ended with 2,488 markers, the same
       count for its last 60 passes. The markers are net-to-net spacing,
       end-of-line and shorts (a fifth of them against the supply rails),
       most of them at x 70 to 130 um, y 10 to 40 um, where the standard
       cells fill 54.7% of the area (53.2% frozen).
     - The repair stage that follows routes its changed nets in a session
       of its own; it met the same stop, routed every signal net again,
       and reached 0 markers in eight passes. Why the first session
       stayed at 2,488 was not found; the stage that writes the routed
       database does not stop on markers, and the repair stage does.
     - Run record "Top, kit update", 2026-12-27: 0 markers after the
       repair's reroute.
   * - L-29
     - The top ECO's flat core clock skew is 109.0 ps at SS (limit 80 ps).
       The lanes sit where the skew pass planned, but the top's latest
       registers moved 20 to 43 ps beyond the plan's reading of the same
       database with the raised rules: one register alone behind a
       leaf-split buffer at the end of a long wire (838.0 ps), and two
       leaf groups at 800 to 811 ps. The ECO rerouted 331 clock nets;
       the net to that split buffer grew from 128.3 to 176.2 um.
     - The top's ECO ends with a clock round (``6_0_eco_clock``): the
       frozen flow's repair round with the ECO's extraction, raised RC,
       ECO lane views and banned cells barred, which plans the top's clock
       stages on the ECO's own routed wires in a 74 ps window (no 68 ps
       plan fits: one late leaf has no stage to give up) and moves a late
       single-leaf split buffer midway along its wire (L-30).
     - Run record "Top, kit update", section 7: second round, top ECO sign-off SIGNOFF PASS (30 passed), flat core skew 65.0 / 60.5 / 63.5 ps at SS / TT / FF on both ECO levels.
   * - L-30
     - The clock round's first run took the late split buffer out and hung
       its register on the buffer's input net: that register then read
       96.8 ps of clock slew at TT (limit 60 ps) at the end of the 176 um
       wire, and its sign-off run failed the clocks check (the flat skew
       was 65.2 ps at SS). The buffer had stood at the register, 102 um
       from its leaf driver, so the whole wire hung on the driver's end.
     - The plan moves such a buffer to the middle of the path from its
       driver to its registers, so that each half of the wire has a
       driver (``clock_plan.tcl``, ``hold_eco.tcl``).
     - Run record "Top, kit update", section 7: the second round's sign-off passes the clocks check (50.7 ps at TT at most).
   * - L-31
     - After the clock round's first run, flat timing read -0.6 ps of hold
       at FF from lane 2's ``res_layer[1]`` to the top's
       ``track_layer[5]``, whose clock gate took a planned stage; the
       round had kept 5 ps, and flat timing reads a lane's outputs about
       5.6 ps earlier at FF than the lane's view does.
     - The round keeps 10 ps of hold, as the frozen top's repair round.
     - Run record "Top, kit update", section 7: flat hold +1.3 ps at FF inside the lanes as before, and +9.8 ps at the top's worst endpoint at FF.
   * - L-32
     - The lane ECO rebuilt by make stops after its repair's route with 169
       markers (run F, and again from a clean clone on 2026-12-27): a
       DRT-1231 stop made the route take every signal net again, and it
       stalled. The signed-off lane ECO (run E) was built stage by stage
       with earlier scripts, so no committed script rebuilt it.
     - The repair's route gets the frozen flow's clean-up routes, each a
       new ``detailed_route`` session, before ``eco/eco_finish.tcl`` may
       stop on markers. Rebuilt, the lane ECO still fails the record
       check against run E's row (setup +32.0 ps against +84.1 ps), so
       the release run must record the rebuilt lane's figures.
     - Run record "Release 1.0", section 2: the first clean-up route took
       the 169 markers to 0, ``eco/eco_check.py`` passes (2.32%), and the
       lane ECO's sign-off passes every check but the record.
   * - L-33
     - The top's route chain, run by make from a clean clone for the
       release, stopped in its first repair round: the clock plan reads
       the lane's register insertion from ``LANE_VIEWS`` in the stage's
       environment, which the top's configuration sets but does not
       export. The stage-by-stage runs of the frozen top (fourth to sixth)
       and of the top ECO had set it on their command lines, so no run
       had shown it.
     - The Makefile's top stages pass ``LANE_VIEWS`` on the flow's command
       line, as the ECO's stages already did. The route chain is now one
       make target for each pass, each writing its database last, so a
       stopped build goes on from the last pass that ended.
     - Runs record "Release 1.0", section 2: the release build's round ran
       again with it.
   * - L-34
     - ``make -j3 signoff`` started the routed levels' checks beside the
       frozen lane's sign-off run: ``signoff-checks`` waited only for the
       two GDS files, and its flat timing reads the netlists and SPEF
       that the top's sign-off run writes, which did not exist yet. A
       serial make had run the targets in their written order and never
       shown it.
     - Flat timing, idle power and their test move to ``signoff-flat``,
       which waits for ``signoff-top``; ``signoff-checks`` keeps the
       checks that read the flow's databases only.
     - Run record "Release 1.0", section 2: the release build was stopped
       two minutes into its second part and started again with it.
   * - L-35
     - The stop on a pin without an access point (DRT-1231, L-15, L-28,
       L-32) and the stall after it were taken to come from routing every
       signal net again. A trial on the release build's lane ECO (its
       repair stage run again from its routed database in a scratch copy,
       2026-12-27, 3 threads) did not bear that out: the stop came at the
       same pin, ``cap_write_data[64]$_DFFE_PP_/SE``, in the third pass
       (792 and 191 markers before it), and with only that register's nets
       routed again in place of every signal net the session started from
       975 markers instead of 5,465 and still stalled at 169, at the same
       169 places, of the same kinds (123 metal spacing, 25 end-of-line
       keep-out, 9 shorts and 12 others), as the committed stage. 123 of
       them are against the supply rails and 49 involve clock nets; 141
       lie more than 3 um from any of the 12 cells the repair added or
       changed. The register's neighbours did not move in the repair. The
       cause inside the router is still not found; the markers are the
       same whichever signal nets are routed again, so they lie in wiring
       that neither session changes, and a new router session (the
       clean-up route) removes them.
     - Nothing changed: the committed stage keeps routing every signal net
       again and ends with the clean-up routes, which take the 169
       markers to 0 (L-32). A stand-alone ``drt::check_drc`` on the routed
       databases, without the flow's routing set-up, found none of the
       169 places and about 200 other markers on each, so it cannot
       stand in for the router's own count and was not used further.
     - This record; the trial's logs were kept outside the repository.

4 Review of release 1.0
=======================

Release 1.0 (commit e53acf1) was reviewed for power and cell area, and a
review of the recovery plan added five cases that need a run each. Each
finding gives its cause, the fix and the run that covers it. Findings and
cases still without a covering run are marked open. The fixes of this
section stand at commit 56a02ca and are not on main, since release 1.1 is
deferred.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - ID
     - Finding
     - Fix or reason
     - Covered by
   * - L-36
     - The top's two layer-capture memories and the configured-weight
       memory are clocked without a gate, and drew 7.24 mW at idle as at
       workload in the idle-power record, while every lane's memories sit
       behind the lane's root gate.
     - Each of the three gets a clock gate with a test-mode override
       (``u_layer_cg0``, ``u_layer_cg1``, ``u_weight_cg``), whose enable
       comes from a register set a cycle ahead from the users' next-cycle
       requests. RTL assertions fail on any access with the gate closed.
       The tree stage takes each gate's clock pin off the tree and hangs it
       on the tap that clocked the memory before, at the memory's clock pin,
       so the memory keeps its early clock; the clock plan adds no stage
       above it.
     - RTL: bench 15 of 15, coverage 100% and 98.6%, top mutants 28 of 30
       and 18 of 20 (one new survivor, the gate's latch stuck open, which
       changes power only). Enable windows in the workload run: 3,334 and
       3,338 cycles for 3,076 and 3,074 layer accesses, 560 for 512 weight
       accesses, 0 in the idle run. Top tree trial: run record "Top, release
       1.1 trials". Idle power: open, for the release 1.1 build.
   * - L-37
     - Hold buffers were about a sixth of the placed instances (the top's
       tree stage inserted 11,272, the lane's 2,047, all BUFx2, which the
       kit update bans). Before hold repair 536 of the lane's 1,339 scan
       inputs had less than the 10 ps margin at FF, with chains stitched by
       location across leaf boundaries, and 457 data inputs, nearly all
       lane input ports whose input delay counts from the register nearest
       the mean arrival, without common-path credit.
     - Chains are ordered again once the tree stands, by early clock
       arrival, leaf by leaf from the latest to the earliest. An input that
       misses hold by more than 15 ps takes one HB4xp67 at the pin, a cell
       that the kit update keeps, before stock repair.
     - Run record "Element lane, shallow clock tree", sections 3 and 4:
       the lane's tree stage takes 434 HB4xp67 and 148 BUFx2 (582 cells
       against 2,047).
   * - L-38
     - The core clock reached the top's registers at 742 ps mean at SS,
       because the top's tree was delayed to meet the lanes' flops, which
       sat 366.5 to 402.8 ps inside the lane behind eleven or twelve
       stages (two buffers in front of the root gate, a three-level tree
       with delay buffers to the clock gates, balance stages).
     - The lane's tree above its clock gates is built by its own script: the
       root gate on the pin's net, one spine buffer to every gate and to the
       ungated registers' leaves, the memories on a buffer of their own, the
       balance on global-route parasitics with a fixed target.
     - Run record "Element lane, shallow clock tree": registers 290.9 to
       343.9 ps at SS on global-route parasitics at the tree stage. The
       top's figure is open, for the release 1.1 build.
   * - L-39
     - The lane's picture showed outlines and flat fill only.
     - The lane is drawn as the top is: cell density, clock arrival and
       congestion (``make pictures``).
     - ``runs/bwca_lane.png``, ``runs/bwca_lane_clocks.png``,
       ``runs/bwca_lane_congestion.png`` from the lane's routed database.
   * - L-40
     - Case: memory gates at the early tap with a registered enable. The
       memories' input hold at FF, their read paths' setup at SS and the
       gates' enable setup must be shown at the tree.
     - The gate stands at the memory's clock pin on the memory's old tap,
       and its enable register next to it.
     - Open: the top's tree trial with the release 1.1 lane.
   * - L-41
     - Case: the kit-update ECO's hold headroom. The 10 ps margin had also
       absorbed the update's hold shift (a routed lane went from +10 to
       -15 ps at FF after the replacement).
     - ``make hold-headroom`` reads each level's tree stage before hold
       repair at FF, as built and with the banned cells replaced and the
       raised wire estimates.
     - Run record "Element lane, shallow clock tree", section 4: no class
       moves by more than 2.4 ps at the lane's tree stage. The ECO's hold
       cells against its 4% budget: open, for the release 1.1 ECO.
   * - L-42
     - Case: chain order by clock arrival. The scan inputs' hold slack
       before repair must be compared between release 1.0's order and the
       new one.
     - As L-37.
     - Run record "Element lane, shallow clock tree", section 3: scan
       inputs under 10 ps before repair 536 (release 1.0), 527 (new tree,
       location order), 55 (new tree, arrival order).
   * - L-43
     - Case: the lane rebuilt under a calibrated top. The top's clock plan
       took the lane view's bias as a fixed 13.5 ps.
     - The lane's view session writes the registers' mean of early and
       late arrival beside the late one (``registers_mean``), and the
       plan reads it from the lane's build. The view-against-flat offsets
       at SS and FF, frozen and ECO, and flat hold and skew on both designs
       come from the release 1.1 build.
     - Open: release 1.1 build.
   * - L-44
     - Case: the idle figure near the memories' leakage floor. Targets are
       measured with the same tests, windows and each netlist's own
       activity, and the new gates' power is counted.
     - ``make check-idle-power`` on release 1.0's and release 1.1's
       databases, with the idle-power check's tests and windows.
     - Open: release 1.0's figures are measured on its rebuilt databases,
       release 1.1's on its build.

5 Function after release 1.0
============================

Later checks of the estimation against floating-point RLS found the
following faults. Both are fixed on main and covered by a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - ID
     - Finding
     - Fix or reason
     - Covered by
   * - L-45
     - ``P`` and ``Q`` were held in Q5.20 and clamped at 32. At
       ``lambda = 0.8`` with layer samples within ``+-2^11`` LSBs, RLS
       drives ``P`` to several hundred, so an accepted configuration
       clamped ``P`` from its first observations on, and a conformant
       capture graded 2 on every element with ``err_pow`` 65535.
     - ``P``, ``Q``, ``pi`` and ``lp`` hold 8 more integer bits (Q13.20
       and Q15.20), ``G`` 40 bits, the gain unit's multipliers 36 by 18 and
       their accumulators 55 bits. ``K`` keeps Q3.14, which ``obs_k``
       fixes. The specification, section 10, gives the range on which the
       estimates follow RLS.
     - Testbench run ``low_lambda``: fails on the release 1.0 RTL (5
       errors from the first record), passes on the mended RTL. Every
       earlier case's records are unchanged. Run record "Gain unit
       saturation repair and layout".
   * - L-46
     - ``K`` was held in Q3.14 (``|k| < 8``) and ``P`` in Q13.20. ``|k|``
       grows as ``sqrt(P / lambda)``, so at ``lambda = 0.85`` with layer
       samples within ``+-2^8`` LSBs, or at ``lambda = 0.5`` with samples
       within ``+-2^11`` LSBs, ``K`` clamped in most observations, ``P``
       and ``R`` followed, and a conformant capture graded 2 on every
       element where floating-point RLS lands within 0.004 of the applied
       weights. The floating-point reference had also updated all 16
       entries of ``P``, whose rounding grows as ``lambda^-n`` below
       ``lambda = 1``, so it misjudged the range below ``lambda = 0.9``.
     - ``K`` is an 18-bit mantissa with a shift of 0 to 14 for each layer
       (``obs_k`` 160 bits), which the gain unit's ``P'`` and the lane's
       update apply. ``P`` and ``Q`` hold Q25.20, ``pi`` and ``lp``
       Q17.20, ``G`` 42 bits, the gain unit's multipliers are 46 by 18
       with 65-bit accumulators, and ``P'`` issues one cycle later. The
       reference keeps ``P`` Hermitian. Every earlier case's records are
       unchanged. The specification, section 10, gives the range table.
     - Testbench run ``low_lambda`` with two more RBs (``lambda = 0.85``,
       layers at exponent 0; ``lambda = 0.5``, layers at exponent 3):
       fails on the RTL before the fix (5 errors from record 32, the first
       of the new RBs), passes after it. Run record "Gain unit saturation
       repair and layout".
   * - L-47
     - ``P`` kept 20 fraction bits, the LSB of ``delta``. While
       ``P (ILAMBDA - 2^15) < 2^15``, ``Q = floor(ILAMBDA P / 2^15)``
       equals ``P``, so a ``P`` that starts at a delta of a few LSBs
       (below 4 at ``lambda = 0.8``, 9 at 0.9) never grew by
       ``1 / lambda``; the floors of ``PI``, ``K`` and ``P'`` built up in
       the off-diagonal entries until ``P`` was indefinite, ``G`` went
       negative, ``R`` clamped and ``K`` saturated. At ``lambda = 0.8`` and
       ``delta = 2^-19`` a conformant capture graded 2 on every element
       where floating-point RLS lands within 0.003 of the applied weights.
     - ``P`` and ``Q`` hold 8 fraction bits more (Q25.28, 54 bits):
       ``delta`` enters as ``DELTA 2^8``, ``PI`` is shifted by 23 and the
       ``K LP`` products of ``P'`` are taken to ``2^-28``. From ``delta =
       2^-10`` up, where the recursion on ``2^-20`` follows floating point,
       ``Q`` and ``P'`` are floored at ``2^-20``, so every result there is
       the same bit for bit, every earlier case's records included. The
       gain unit's multipliers are 54 by 18 with 73-bit accumulators; the
       schedule, ``pi``, ``lp``, ``G``, ``K`` and the lane are unchanged.
       The range table now covers ``delta`` from ``2^-20``.
     - Testbench run ``low_lambda`` with a fourth RB (``lambda = 0.8``,
       ``delta = 2^-19``, layers at exponent 1): on the RTL before the
       fix it gives grade 2 and ``err_pow`` 65535 from record 96, the
       first of the new RB; it passes after it. Run record "Gain unit
       saturation repair and layout".

6 Layout after release 1.0
==========================

The kit-update ECO of the lane widened by the gain unit repair showed the
following fault in its clock-net split.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - ID
     - Finding
     - Fix or reason
     - Covered by
   * - L-48
     - The ECO's clock-net split moved every register of a net that lay
       more than 30 um from its driver to one new buffer at their centre.
       On ``clknet_3_4__leaf_clk_lane_regs`` those registers stood in two
       groups (y = 140 um and y = 52 to 57 um), so the buffer stood between
       them, 65 um from ``cap_write`` and ``op_tag[39]``, whose clock slew
       was 90.9 ps at TT against 60. The top's repair round grouped its
       split registers along x only, with the same weakness in y. A
       register that lies within 30 um of its driver but reads much slew
       was not split at all.
     - The registers that leave a net are grouped by place, bottom-up while
       a group's bounding box has a half perimeter of at most the span
       (``clock_groups.tcl``), and each group gets its own buffer of the
       driver's cell at its box's centre, so that none lies farther than
       half the span from its buffer; the top's round uses the same
       grouping. The lane's ECO also moves a register whose clock slew
       passes 55 ps at SS on the raised extraction.
     - ``make test-clock-groups`` (in CI): the grouping keeps every
       register within half the span on the eight registers of the failed
       split and on 500 random draws, and the same bound rejects the old
       split (66.4 um). The lane ECO's rebuilds: run record "Gain unit
       saturation repair and layout", sections 4.5 and 4.6. The top's round: open,
       since the top has not been laid out with it.
