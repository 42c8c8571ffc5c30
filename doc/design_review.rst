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
     - ``reset_both`` from random start states; gate-level runs from random
       and all-ones states.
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
