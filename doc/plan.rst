.. ============================================================================
.. plan.rst : Algieba-BWCA specification and implementation plan
.. ============================================================================

======================================
Algieba-BWCA beam-weight analyzer plan
======================================

1 Function
==========

Algieba-BWCA estimates, for each of 32 antenna elements and each resource
block (RB), the complex weight that a radio under test applied to each of four
layers, and scores it against the weight that the C-plane configured. An RB is
12 subcarriers by 14 symbols, so 168 resource elements (RE). The estimate comes
from exponentially weighted recursive least squares (RLS) over the 168 REs of
the RB, in RE order ``n = 12 * symbol + subcarrier``. One 5-beat record per
element leaves on the record stream for every RB.

The block runs in ASAP7 at 850 MHz (``clk_core``) with a 500 MHz stream clock
(``clk_stream``). It has two levels. The element lane ``bwca_lane`` is hardened
once and placed four times (``u_lane0`` to ``u_lane3``) in the top ``bwca``.

1.1 Estimation
--------------

Let ``u(n)`` be the column vector of the four layer samples of RE ``n`` and
``x_e(n)`` the capture of element ``e``. The radio's model is
``x_e(n) = sum_l w_el u_l(n)``. Per observation the gain unit computes the
following, with ``P`` the 4 by 4 Hermitian inverse covariance.

=====  ===========================================  ==========================
Step   Quantity                                     Note
=====  ===========================================  ==========================
1      ``pi = P u``                                 column vector
2      ``gamma = lambda + u^H pi``                  real
3      ``r = 1 / gamma``                            reciprocal
4      ``lp = lambda^-1 pi``                        scaled copy of pi
5      ``Q = lambda^-1 P``                          scaled copy of P
6      ``k = r pi``                                 gain vector
7      ``P' = Q - k lp^H``                          next inverse covariance
=====  ===========================================  ==========================

Steps 4, 5 and 7 equal ``P' = (P - k pi^H) / lambda``. Each lane then forms,
for each of its elements, the a priori error and the update below. The
conjugate falls on ``k`` because the estimate is ``w^T u`` and not ``w^H u``.

====================================  ======================================
Quantity                              Expression
====================================  ======================================
A priori error                        ``e = x - sum_l w_l u_l``
Weight update                         ``w_l' = w_l + e conj(k_l)``
====================================  ======================================

At the first observation of an RB, ``P = delta I`` and every ``w = 0``. The
weights after observation 167 are the final estimates.

1.2 Fixed-point formats
-----------------------

The Q-format notation follows VHDL-Synthese, Reichardt and Schwarz, section
9.1.2: ``Qm.n`` is a two's complement number with ``m`` integer bits besides
the sign and ``n`` fraction bits, so ``1 + m + n`` bits. ``UQm.n`` is unsigned.
A complex value keeps its real part in the low half of its word.

The formats are these.

=============================  ========  ======  =============================
Quantity                       Format    Bits    Held in
=============================  ========  ======  =============================
Layer and element samples      Q0.15     16+16   capture macros
P entries                      Q5.20     26      16 words of flops
pi, lp                         Q7.20     28      gain unit
gamma (integer G)              Q10.20    31      gain unit
r                              Q2.15     18      gain unit
k                              Q3.14     18+18   ``obs_k`` (144 bits)
w                              Q2.20     23+23   lane weight macro
e                              Q3.20     24+24   lane
Configured weight              Q0.15     16+16   configured-weight macro
lambda                         UQ1.17    18      configuration set
lambda^-1                      UQ2.15    17      configuration set
delta                          Q5.20     26      configuration set
=============================  ========  ======  =============================

Every result below is computed exactly on integers, then shifted right
arithmetically (a floor), then saturated to its format. ``sat_N`` clamps to
``[-2^(N-1), 2^(N-1) - 1]``. Sums are exact, so their order is free. The
capital letters are the integers that represent the quantities.

=========  ===================================================================
Result     Integer definition
=========  ===================================================================
PI_i       ``sat28(floor(sum_j P_ij U_j / 2^15))``, complex, with
           ``P_ji = conj(P_ij)`` and ``P_ii`` real
G          ``LAMBDA * 8 + floor(sum_i (PIr_i Ur_i + PIi_i Ui_i) / 2^15)``,
           not saturated
R          ``2^17 - 1`` if ``G <= 2^18``, else ``min(2^17 - 1, floor(2^35 / G))``
LP_i       ``sat28(floor(ILAMBDA * PI_i / 2^15))``, each part
Q_ij       ``sat26(floor(ILAMBDA * P_ij / 2^15))``, each part
K_i        ``sat18(floor(R * PI_i / 2^21))``, each part
P'_ii      ``sat26(Q_ii - floor((Kr_i LPr_i + Ki_i LPi_i) / 2^14))``
P'_ij      real ``sat26(Qr_ij - floor((Kr_i LPr_j + Ki_i LPi_j) / 2^14))``,
           imaginary ``sat26(Qi_ij - floor((Ki_i LPr_j - Kr_i LPi_j) / 2^14))``
           for ``i < j``
Y          ``sum_l W_l U_l`` exact, complex
E          ``sat24(X * 2^5 - floor(Y / 2^15))``, each part
W'_l       real ``sat23(Wr_l + floor((Er Kr_l + Ei Ki_l) / 2^14))``,
           imaginary ``sat23(Wi_l + floor((Ei Kr_l - Er Ki_l) / 2^14))``
=========  ===================================================================

The guard bits are these. The ``pi`` sum has 8 products, so 3 guard bits, and
the ``Y`` sum has 8 products, so 3 guard bits. ``G`` has at most 31 bits and is
never saturated. A saturation inside the recursion is not flagged. The
reference model shows that it does not occur on the test cases (section 10).

1.3 Scoring
-----------

The tracker compares each final weight ``W`` with the configured weight ``C``
of the same element and layer. With ``D = W - C * 2^5`` for each part and
``ERR = Dr^2 + Di^2`` exact, the error power is
``err_pow = min(floor(ERR / 2^24), 65535)`` in units of ``2^-16``. The grade is
0 (pass) if ``err_pow <= t_pass``, 1 (marginal) if ``err_pow <= t_warn``, and 2
(fail) otherwise. The grade of an element is the largest of its four layers'.

2 Levels, clocks and modes
==========================

The levels are these.

=========  ===========  ===================  =================================
Level      Module       Instances            Sign-off configuration
=========  ===========  ===================  =================================
bwca       bwca         top                  signoff/bwca.toml
bwca_lane  bwca_lane    u_lane0 to u_lane3   signoff/bwca_lane.toml
=========  ===========  ===================  =================================

The clocks and modes are these. SDC clock names equal the port names.

==========  ===============  =======  ======  ====  =========================
Clock       Function mode    Shift    Setup   Hold  Relation
==========  ===============  =======  ======  ====  =========================
clk_core    1.176 ns         10 ns    30 ps   8 ps  asynchronous to clk_stream
clk_stream  2.000 ns         10 ns    60 ps   8 ps  asynchronous to clk_core
==========  ===============  =======  ======  ====  =========================

Mode ``func`` holds ``scan_en = 0`` and ``test_mode = 0``. Mode ``shift``
holds ``scan_en = 1`` and ``test_mode = 1`` with both clocks at 100 MHz. Core
clock skew must stay within 80 ps across both levels, measured flat.

3 Units and data flow
=====================

Data moves from west to east and results return west. The units are these.

==================  ====================  ====================================
Unit                Module                Work
==================  ====================  ====================================
Ingest FIFO         bwca_afifo            256-bit beats, clk_stream to clk_core
Ingest              bwca_ingest           parse, decompress, fill the buffers
Sequencer           bwca_seq              buffers, slots, clock enables
Gain unit           bwca_gain             RLS recursion, ``k`` and ``u``
Element lane        bwca_lane             error and update for 8 elements
Tracker             bwca_tracker          scoring, record buffer writes
Record path         bwca_record           record reads, record FIFO writes
Record FIFO         bwca_afifo            whole records, clk_core to clk_stream
Serializer          bwca_serializer       5 beats a record on ``m_axis``
Resets              bwca_reset            both domains' resets
==================  ====================  ====================================

3.1 Buffers and ownership
-------------------------

There are two buffers, 0 and 1. Buffer ``b`` is the element capture banks
``cap_bank = b`` in every lane, layer-capture macro ``b``, words ``64b`` to
``64b + 63`` of the configured-weight macro, and configuration set ``b``. A
buffer passes through these states.

==========  ==============================================  ==================
State       Meaning                                         Left when
==========  ==============================================  ==================
FREE        may be filled                                   a fill starts
FILLING     ingest writes captures, weights and set         the fill completes
                                                            or is discarded
FULL        waits for analysis                              analysis starts
ANALYZING   gain, lanes and tracker use it                  the tracker has
                                                            written its 64
                                                            record words
==========  ==============================================  ==================

Buffers are filled and analyzed in alternation. Independently of its state, a
buffer's record region (words 168 to 231 of its layer-capture macro) is owned by
the record path from the end of its analysis until all 32 records are reported
sent. Analysis of a FULL buffer starts only when its record region is free.

3.2 Configuration
-----------------

A configuration set holds ``rb_tag`` (16 bits), ``lambda``, ``lambda^-1``,
``delta``, ``t_pass`` and ``t_warn``. Ingest keeps a current configuration,
which a core reset sets to the defaults below.

==========  ============  ========================
Field       Default       Value
==========  ============  ========================
rb_tag      0x0000
lambda      129761        0.99
lambda^-1   33099         1.0101
delta       4194304       4.0
t_pass      16            2.4e-4
t_warn      256           3.9e-3
==========  ============  ========================

A configuration packet received while no fill is in progress writes the current
configuration. When a fill starts, the current configuration is copied into the
buffer's set. A configuration packet received during a fill writes only that
buffer's set. When the fill completes, the buffer's set is copied into the
current configuration, so settings persist until they are changed. When a fill
is discarded, its set is dropped and the current configuration stays as it was.
Every unit reads the set of the buffer that it works on.

4 Observation schedule
======================

4.1 Slots
---------

Analysis of a buffer runs 168 observation slots of 64 core cycles. Let ``G(n)``
be the cycle in which the sequencer reads ``u(n)`` from the layer-capture
macro, with ``G(n) = G(0) + 64 n``. The cycles of one observation are these.

=================  ==========================================================
Cycle              Event
=================  ==========================================================
G(n)               macro read of word ``n`` (address valid at the macro)
G(n) + 2           ``start`` and ``u(n)`` at the gain unit
G(n) + 62          ``u(n)`` leaves the gain unit (``GAIN_U_OUT = 60``)
G(n) + 63          last write of ``P(n)`` (edge at the end of this cycle)
G(n) + 64          ``obs_valid`` and ``obs_u = u(n)`` at lanes 0 and 1, L(n)
G(n) + 68          ``obs_valid`` at lanes 2 and 3
G(n) + 70          ``k(n)`` leaves the gain unit (``GAIN_K_OUT = 68``)
G(n) + 72          ``obs_k = k(n)`` at lanes 0 and 1
G(n) + 76          ``obs_k`` latched by lanes 2 and 3
=================  ==========================================================

The broadcast from the gain unit to the lane pins has two register stages.
``obs_u`` holds ``u(n)`` at the lane pins from ``L(n)`` to ``L(n) + 63``, and
``obs_k`` holds ``k(n)`` from ``L(n) + 8`` to ``L(n) + 71``. Each lane latches
``obs_u`` at its own ``obs_valid`` and ``obs_k`` eight cycles later, and holds
both for 64 cycles. ``obs_first``, ``obs_last``, ``obs_bank`` and ``obs_index``
come with ``obs_valid``. The next RB's ``G(0)`` may be the current RB's
``G(167) + 64``, so RBs run back to back. The sequencer then starts the next
RB's first gain recursion during the lanes' slot 167.

4.2 Gain unit recursion
-----------------------

The recursion of observation ``n`` runs from the macro read at ``G(n)`` to the
last write of ``P(n)`` at ``G(n) + 63``, 64 cycles. Its cycle table is in
``bwca_gain`` and section 4.2.1, with the slack stated there.

4.2.1 Gain unit cycle table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

To be completed with the gain unit's schedule.

4.3 Lane element slots
----------------------

A lane holds eight elements ``j = 0..7``, element ``e = 8 * lane + j``. Each
observation is eight element slots of eight cycles. In element slot ``j`` the
lane's complex multiplier forms the four products ``w_jl u_l`` of element ``j``
and the four updates ``e_(j-1) conj(k_l)`` of element ``j - 1``, so it is busy
in every cycle. The updates of element 7 fall in the first element slot of the
next observation, and use the ``k(n)`` that the lane still holds.

On an observation with ``obs_last``, the lane presents each final weight on
``res_valid``, ``res_element = j``, ``res_layer = l`` and ``res_weight`` at
cycle ``V + LANE_RES_LAT + 8 j + l`` at its pins, where ``V`` is the cycle of
its ``obs_valid``. The 32 results of a lane therefore arrive in four-cycle
groups, and with lanes 2 and 3 four cycles behind lanes 0 and 1, the tracker
receives exactly two results in each cycle of the burst: lanes 0 and 1 in the
first four cycles of each eight, lanes 2 and 3 in the other four.

5 Memories
==========

All memories sit behind wrappers. The project's own simulation models of the
macros write the whole word, with no OR of the old contents.

=================  ================  =====  =======  ===========================
Memory             Macro             Count  Level    Wrapper
=================  ================  =====  =======  ===========================
Element capture    fakeram_256x128   16     4/lane   bwca_sram_256x128
Layer capture      fakeram_256x128   2      top      bwca_sram_256x128
Configured weight  fakeram_256x64    1      top      bwca_sram_256x64
Lane weight        fakeregfile_32x46 4      1/lane   bwca_rf_32x46
=================  ================  =====  =======  ===========================

The address maps are these.

=================  =========================================================
Memory             Map
=================  =========================================================
Element capture    Lane macro ``(bank b, half h)`` holds lane elements
                   ``4h`` to ``4h + 3``. Element ``j`` at RE ``(s, c)`` is at
                   address ``42 (j mod 4) + 3 s + floor(c / 4)``, bits
                   ``32 (c mod 4)`` upward (I low, Q high).
Layer capture      Address ``12 s + c`` holds the four layers of RE ``(s, c)``,
                   layer ``l`` at bits ``32 l`` upward. Words 168 to 231 are the
                   record buffer.
Record buffer      Word ``168 + 32 p + 4 j + l`` holds the scored results of
                   lane ``2p`` (bits 63:0) and lane ``2p + 1`` (bits 127:64)
                   for element slot ``j`` and layer ``l``.
Configured weight  Word ``64 b + 32 p + 4 j + l`` holds the configured weights
                   of lane ``2p`` (bits 31:0) and lane ``2p + 1`` (bits 63:32),
                   element slot ``j``, layer ``l``. Words 128 to 255 are unused.
Lane weight        Address ``4 j + l`` holds ``w_jl``, real part in bits 22:0.
=================  =========================================================

Ingest merges the four layers of a layer-capture word by read, merge and write.
It stages the weights of one C-plane packet's elements ``16p`` to ``16p + 7``
and writes each configured-weight word when the weight of element
``16p + 8 + j`` arrives.

6 Clocking, resets and test
===========================

6.1 Clock gating
----------------

Each lane has its root clock gate at its clock pin, enabled by ``lane_clk_en``
through a register on the ungated clock beside the gate. The gain unit has its
own root gate in the top. Other registers are gated by synthesis from their
enables. The sequencer holds ``lane_clk_en`` high while the lane analyzes (from
four cycles before its first ``obs_valid`` until ``lane_busy`` has fallen),
while ingest writes that lane's captures (from ``LANE_CG_LEAD`` cycles before
the first ``cap_we`` until ``LANE_CG_TAIL`` cycles after the last), during a
core reset and for 8 cycles after it. The gain unit's gate follows the same
rule for analysis and reset. A lane's synchronous reset therefore acts even
though the lane is idle.

6.2 Resets
----------

Each pin reset (``rst_core_n``, ``rst_stream_n``, low active) asserts its own
domain asynchronously and is released through a two-flop reset synchronizer in
that domain. It reaches the other domain only through a two-flop synchronizer
of its reset state, so the other domain acts on it at its own clock edges. Each
reset must be held low for at least 20 ns with both clocks running, which is 10
``clk_stream`` and 17 ``clk_core`` periods.

What each reset does at each port is in the interface description. In short, a
stream reset discards the packets queued and being received and the RB being
filled, and resends the record not wholly sent. A core reset aborts the
analysis, empties the buffers, restores the default configuration, and drops
every record that has not started to leave.

6.3 Scan
--------

Scan is full mux-D scan, with chains of at most about 512 flops, one clock
domain per chain, and three chains per lane. In ``test_mode`` the reset
synchronizers pass the pin resets and the clock gates are open. No chain ends
on a synchronizer's first stage.

7 Floorplan
===========

To be completed from the first synthesis.

8 Budgets
=========

To be completed from the first synthesis.

9 Kit-update ECO
================

The foundry's kit update is taken by ECO once the frozen design closes. A script
reads the installed kit at build time and writes the update. The update bans
the weakest drive of every buffer, inverter and clock-gate family and every
SLVT sequential cell, and raises wire capacitance by 10% on M2 to M7, both in
the flow's layer RC and in the extraction rules of the ECO's sign-off
configurations. The ECO runs on each level's frozen routed database. It
replaces banned instances, repairs timing and reroutes only what changed. It
moves no macro or pin, keeps the outline, and changes fewer than 4% of the
standard-cell instances beyond the replacements.

10 Verification
===============

The bit-accurate model follows this specification and the interface
description and gives the expected records of every case. A floating-point
reference runs the same recursion in double precision on the same decompressed
samples. On every generated case the fixed-point estimates lie within 0.011 of
the applied weights and within 0.0002 of the double-precision estimates, and no
quantity of the recursion saturates. The self-checking testbench compares
every record with the model's and checks the port rules of the interface
description, including each reset alone and together.
