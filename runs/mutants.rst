.. ============================================================================
.. mutants.rst : mutant survivors of both levels and the tests added
.. ============================================================================

=================================
Algieba-BWCA mutant survivors
=================================

1 Method
========

The mutant check of each level was run on the RTL as it stands, before and
after the testbench and case changes below. The draw depends only on the RTL
text, so both runs of a level judge the same mutants. The lane is tested
inside the top, with the same eleven runs. The commands were these.

.. code-block:: sh

   signoff run signoff/bwca.toml --only mutants -j 4 --out OUT
   signoff run signoff/bwca_lane.toml --only mutants -j 4 --out OUT
   signoff run signoff/bwca.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT
   signoff run signoff/bwca_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT

2 Tests added
=============

Four behaviours shown by survivors were not exercised, and the following was
added to cover them. No RTL was changed.

- The port checker now holds every stream reset alone to a ready edge.
  ``s_axis_tready`` must be low at the first five ``clk_stream`` edges after
  the release of ``rst_stream_n`` and high at the sixth. The documents leave
  this count open, and the rule has been proposed for the interface
  description.
- The malformed case ends with two C-plane layer 0 packets that restart a fill
  and then fail at a later beat (a ``tkeep`` hole in beat 2, and ``tlast`` on
  beat 3). Each must be counted once (interface description, section 2.4).
- The last RB of the malformed case carries layers 1 and 3 of symbol 12 at
  exponents 3 and 1, so the layer samples have bits 1 to 3 set. Every earlier
  layer PRB was at exponent 6.
- The same RB puts ``G`` of its last observation at a rounding edge. The
  generator draws the samples of RE 167 until the sum of the four lanes'
  gamma shares is within ``2^11`` of the next step of ``G`` with a chosen
  carry pattern at bit 10, and ``G + 1`` would change ``R``, ``K`` and five
  final weights. The case README gives the conditions.
- The reset_core run adds a core reset while idle, two RBs back to back and a
  core reset 50 cycles before the second RB's first record beat. That point
  falls inside the final-weight burst (the tracker had taken 27 to 29 of its 64
  pairs across three clock periods and four seeds). The aborted RB must give
  no record, and the restarted RB must give the case's records.

The malformed case keeps its first 50 groups bit for bit, so only its last
RB's records and the error counts from there on are new. The other cases are
unchanged. The model agrees with every record, no quantity saturates, and the
convergence of the malformed case is 0.006958 against the applied weights and
0.000058 against floating point.

3 Results
=========

The figures before and after are given in the following table.

============================  ===============  ===============
Figure                        Before           After
============================  ===============  ===============
bwca mutants, all             27 of 30         29 of 30
bwca mutants, control         17 of 20         18 of 20
bwca_lane mutants, all        27 of 30         28 of 30
bwca_lane mutants, control    16 of 20         16 of 20
bwca lines, branches          not run          100 %, 98.52 %
bwca_lane lines, branches     not run          100 %, 97.73 %
Simulated time, 11 runs       806 us           866 us
Run wall time, 11 runs        not run          4.2 s
Bench check with build        not run          28.4 s, 37.5 s
============================  ===============  ===============

The bars are 26 of 30 and 14 of 20 on both levels. The run wall time is the
sum of the simulator's own reports in the bwca bench check on a shared
machine, and the bench check figures (bwca, then bwca_lane) include the
Verilator build. The malformed run
grew from 389 to 401 us and reset_core from 36 to 84 us.

The new tests catch the following.

.. code-block:: text

   25 (reset_sweep)  ERROR 1187.178 ns s_axis_tready high at clk_stream edge 5 after the stream reset's release
   29 (malformed)    ERROR 194469.167 ns malformed record 456 (RB 14 element 8) beat 3:
                     expected 00000293620495d5 got 00000293620495d6
   92 (malformed)    ERROR malformed record 448 (RB 14 element 0) beat 0:
                     expected 0071000e00000e00 got 0073000e00000e00
   1  (malformed)    ERROR malformed record 448 (RB 14 element 0) beat 1:
                     expected 00003f195b795652 got 00003f1960f95649

4 Survivors
===========

Every survivor of the first runs is listed below with the test that now
catches it, or the reason why no test at the top's ports can catch it.

======  ====================================  ==================================  ==================================================
Level   Survivor                              Behaviour changed                   Test or reason
======  ====================================  ==================================  ==================================================
bwca    25 ``bwca_rst_sync.sv:16``,           the stream reset is released one    caught by the ready-edge check (reset_stream,
        ``u_stream_rst_sync.sync_meta``       edge early, so ``s_axis_tready``    reset_both, reset_sweep)
        stuck at 0                            rises at the fifth edge
bwca    29 ``bwca_gain.sv:524``, bit 10 of    ``G`` one high when bit 10 of the   caught by malformed (``G`` at a rounding edge)
        ``gamma_carry[0]`` stuck at 1 in      lane shares has one pattern and
        the second carry-save row             the sum is near a step of ``G``
bwca    92 ``bwca_ingest.sv:419``,            a restarting C-plane layer 0 that   caught by malformed (header error count 0x73
        ``counted`` stuck at 0                fails later is counted twice        against 0x71)
bwca    4 ``bwca_lane.sv:399``, reset value   during a reset the lane rewrites    not caught: the word keeps its value, and the
        of ``u_lane3.new_valid`` inverted     its last weight word, and after     next first observation ignores old weights.
                                              it lane 3 raises ``res_valid``      ``lane_busy`` only holds the lane's clock enable.
                                              alone and ``lane_busy`` one cycle   The top takes the pair strobes from lanes 0 and 2,
                                              longer                              so a strobe of lane 3 alone is never used.
bwca    100 ``bwca_tracker.sv:103``,          valid bits of the scoring           not caught: the seven bits drain while the reset
        ``stage_valid`` not reset             pipeline survive a core reset       is held (at least 17 cycles), and their writes
                                                                                  land in a record region that the next analysis
                                                                                  rewrites before it is read. The burst reset of
                                                                                  reset_core shows no record escaping.
bwca    106 ``bwca_gain.sv:111``, ``issue``   the sequence counter wraps after    not caught: every register that the wrapped
        counts past idle                      the last start of an RB and runs    sequence writes is reloaded by the next start or
                                              a recursion on stale data while     ignored by a first observation, and the lanes
                                              the gain clock is on                latch ``obs_u`` and ``obs_k`` only at their own
                                                                                  ``obs_valid``
lane    1 ``bwca_lane_cmul.sv:46``, Booth     Booth digit 1 of a product's real   caught by malformed (layer PRBs at exponents 3
        digit 1 of ``re_neg`` takes the       sample is not negated               and 1). Digit 1 is bits 1 to 3 of the sample,
        update sign                                                               which are zero at exponent 4 or more.
lane    10 ``bwca_lane.sv:158``,              context 0 also loads the error      not caught: back to back, that cycle is count 65
        ``error_hit`` of context 0 at         register at count 1                 of context 1, whose load takes priority, and
        count 1                                                                   otherwise context 1 is idle. Only a start 1 to 11
                                                                                  cycles off the 64-cycle grid exposes it, and the
                                                                                  record spacing of 10,752 + 64 m cycles for every
                                                                                  release time tried shows the sequencer keeping
                                                                                  the grid.
lane    15 ``bwca_lane.sv:184``,              a last observation in context 0     not caught: every RB starts in context 0 and has
        ``ctx_last[0]`` stuck at 0            gives no results                    168 observations, so observation 167 is always in
                                                                                  context 1
lane    112 ``bwca_lane.sv:106``,             a first observation in context 1    not caught: observation 0 is always in context 0
        ``ctx_first[1]`` stuck at 0           is treated as a later one
lane    101 ``bwca_lane.sv:220``, reset       the weight macro is read during     not caught: nothing uses read data that no
        value of ``weight_re`` inverted       a reset                             operation asked for
lane    102 ``bwca_lane.sv:222``,             the weight macro is read in every   not caught: an operand register takes read data
        ``weight_re`` ignores                 cycle except first-observation      only in the cycle after its own read, and a
        ``issue_valid``                       updates                             first-observation update takes zero
lane    105 ``bwca_lane.sv:132``,             context 0 loads ``gain_in`` at      not caught: the top holds ``obs_k`` at the pins
        ``gain_in_load`` count compare        every count but 7, so its last      from ``L(n) + 8`` to ``L(n) + 71``, so every load
        inverted for context 0                load before the copy is at count    before the copy at count 11 takes ``k(n)``
                                              10
======  ====================================  ==================================  ==================================================

5 A header field that the design never writes
=============================================

One fault outside the sign-off draws deletes the write of header bits 31:26
(interface description, section 3: zero) at the start of a record, line 195
of ``bwca_record.sv`` (``header[31:26] <= 6'd0;``). Nothing else writes those
bits and the header register has no reset, so they keep their start value
for ever. Every run of the testbench started its variables at zero, where the
fault changes no port value, and the top's bench check passed on the faulty
RTL (``signoff run signoff/bwca.toml --only design,bench``, 2026-12-31: bench
16 of 16).

The top's ``reset_both`` run now starts every variable without a start value,
in the design, the macro models and the testbench, at all ones
(``+verilator+rand+reset+1`` in its plusargs in the top's design
description). Any constant field that the design forgets to write then shows
in the first record. The runs with a zero start stay as they were, so a field
that must read one and is never written still shows there. Gate-level
simulation appends its own start options after the run's, and the simulator
takes the last one given (on the faulty build, ``conform`` with
``+verilator+rand+reset+1 +verilator+rand+reset+0`` passes and with the two
swapped fails), so its three random starts and its all-ones start are
unchanged. Gate-level simulation was not run for this change.

The RTL without the fault passes every one of the twelve runs from all ones
and from a random start (``+verilator+rand+reset+2``, seed 1), each run by
hand on the sign-off build. With the fault, the top's bench check fails
(``signoff run signoff/bwca.toml --only design,bench``, 2026-12-31, on a copy
of the repository with that line deleted):

.. code-block:: text

   FAIL  bench        15 of 16 items passed
           fail run/test=reset_both,verilator+rand+reset+1: BENCH FAIL 5 error(s) in test reset_both
   ERROR 19806.407 ns workload record 0 (RB 0 element 0) beat 0: expected 0000000000000a01 got 00000000fc000a01

Every record-giving run fails the same way from all ones when run by hand on
the faulty RTL (``workload``, ``from_idle``, ``config``, ``backpressure``,
``conform``, ``malformed``, ``reset_stream``, ``reset_core``,
``reset_sweep``, ``low_lambda``); ``idle`` gives no record and passes.

On the RTL without the fault, CI's sign-off checks of the top
(``signoff run signoff/bwca.toml --only lock,design,bench,coverage,mutants
-j 4``, 2026-12-31) pass: bench 16 of 16, lines 100 %, branches 98.75 %
(633 of 641), mutants 29 of 30 and 18 of 20, with the same three survivors
(2, 100 and 106) as before. The lane's own sign-off
configuration still runs ``reset_both`` from zero; the record module is not
in the lane.

6 Open points
=============

Gate-level simulation was not run for this record, so the ready-edge rule has
been checked on the RTL only. The lane's handling of a first observation off
the slot grid, which the plan allows in section 4.3.1, cannot be reached from
the top's ports, so it is not verified at all. The RTL assertions are not part
of a mutant run, so the tracker's checks on the result burst do not count
against survivors 4 and 100.
