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
P entries                      Q25.28    54      16 words of flops
pi, lp                         Q17.20    38      gain unit
gamma (integer G)              Q21.20    42      gain unit
r                              Q2.15     18      gain unit
k mantissa                     Q3.14     18+18   ``obs_k`` (160 bits)
k shift                        UQ4.0     4       ``obs_k``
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
capital letters are the integers that represent the quantities. ``P`` keeps
8 guard bits below the LSB of ``delta`` when ``DELTA < 2^10`` (``delta``
below ``2^-10``), and ``g`` is 1 then, else 0. ``c(V)`` is ``V`` when
``g = 1``, else ``V`` with its 8 low bits cleared (``floor(V / 2^8) 2^8``).
With ``g = 0``, ``P`` and ``Q`` are therefore Q25.20 values in Q25.28, and
every result equals that of the same recursion on Q25.20.

=========  ===================================================================
Result     Integer definition
=========  ===================================================================
P_ii       ``DELTA * 2^8`` at the first observation of an RB, ``P_ij = 0``
           for ``i != j``
PI_i       ``sat38(floor(sum_j P_ij U_j / 2^23))``, complex, with
           ``P_ji = conj(P_ij)`` and ``P_ii`` real
G          ``LAMBDA * 8 + floor(sum_i (PIr_i Ur_i + PIi_i Ui_i) / 2^15)``,
           not saturated
R          ``2^17 - 1`` if ``G <= 2^18``, else ``min(2^17 - 1, floor(2^35 / G))``
LP_i       ``sat38(floor(ILAMBDA * PI_i / 2^15))``, each part
Q_ij       ``c(sat54(floor(ILAMBDA * P_ij / 2^15)))``, each part
S_i        the smallest ``s`` from 0 to 14 for which both parts of
           ``floor(R * PI_i / 2^(21 + s))`` lie in ``[-2^17, 2^17 - 1]``,
           else 14
K_i        ``sat18(floor(R * PI_i / 2^(21 + S_i)))``, each part, so that
           ``k_i = K_i 2^(S_i - 14)``
P'_ii      ``c(sat54(Q_ii - D(Kr_i LPr_i + Ki_i LPi_i, S_i)))``
P'_ij      real ``c(sat54(Qr_ij - D(Kr_i LPr_j + Ki_i LPi_j, S_i)))``,
           imaginary ``c(sat54(Qi_ij - D(Ki_i LPr_j - Kr_i LPi_j, S_i)))``
           for ``i < j``, where ``D(V, S) = floor(V 2^8 / 2^(14 - S))``
           if ``g = 1``, else ``floor(V / 2^(14 - S)) 2^8``
Y          ``sum_l W_l U_l`` exact, complex
E          ``sat24(X * 2^5 - floor(Y / 2^15))``, each part
W'_l       real ``sat23(Wr_l + floor((Er Kr_l + Ei Ki_l) / 2^(14 - S_l)))``,
           imaginary ``sat23(Wi_l + floor((Ei Kr_l - Er Ki_l) / 2^(14 - S_l)))``
=========  ===================================================================

The guard bits are these. The ``pi`` sum has 8 products, so 3 guard bits, and
the ``Y`` sum has 8 products, so 3 guard bits. ``|G| < 2^40 + 2^21``, so ``G``
has 42 bits and is never saturated. While ``P`` is positive definite and not
saturated, ``|k| <= sqrt(lambda_max(P) / lambda) / 2 < 2^13``, so ``S_i`` stays
at or below 10 and ``K`` is not saturated.

RLS lets ``P`` grow far above ``delta``. Its entries approach ``1 - lambda``
times the inverse covariance of the layer samples, so they grow as the
samples get smaller and as ``lambda`` falls, and ``delta lambda^-n`` bounds
them in directions that the samples do not excite. ``|k|`` grows to about
``sqrt(P / lambda)``, so to about the inverse of the sample magnitude. ``P``,
``pi`` and ``lp`` therefore hold 20 integer bits more than ``delta`` needs,
and ``G`` follows from them. ``P`` and ``Q`` also hold 8 fraction bits below
the LSB of ``delta``. Floored at ``2^-20``, ``Q = floor(ILAMBDA P / 2^15)``
equals ``P`` while ``P (ILAMBDA - 2^15) < 2^15``, so a ``P`` that starts at a
delta of a few LSBs (below 4 LSBs at ``lambda`` 0.8, 9 at 0.9) would never
grow by ``1 / lambda``, and the floors of ``PI``, ``K`` and ``P'`` would build
up in the off-diagonal entries until ``P`` is no longer positive definite.
With the guard bits that bound falls to ``2^7 / (ILAMBDA - 2^15)`` LSBs of
Q5.20, below 1 LSB up to ``lambda`` 0.996, and the floors act on ``2^-28``.
From ``delta = 2^-10`` up the recursion follows floating point on ``2^-20``
(section 10), so there ``Q`` and ``P'`` are floored at ``2^-20`` and the
results of those configurations are those of the earlier Q25.20 recursion
bit for bit. ``K`` keeps 18 bits and a shift, so a small
``k`` keeps Q3.14 exactly and a large one keeps 17 bits of relative
precision. ``R`` keeps 15 fraction bits, so ``k`` loses relative precision
as ``gamma`` grows. A saturation inside the recursion is not flagged.
Section 10 gives the configurations and layer levels on which the estimates
follow floating-point RLS, and the headroom of each quantity.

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

Every accepted configuration packet writes the current configuration, also
during a fill. When a fill starts, the current configuration is copied into
the buffer's set, and when the fill completes it is copied again, so the set
takes every packet received up to the fill's last packet and settings persist
until they are changed. When a fill is discarded, the current configuration is
restored from the buffer's set, so the packets received during that fill are
forgotten. A buffer's set is valid while the buffer is FULL or ANALYZING, and
every unit reads the set of the buffer that it works on.

3.3 Fill handshakes
-------------------

The sequencer owns the buffer states and names the buffer to be filled on
``fill_buf``. Ingest reports the start, completion and discard of each fill
with one-cycle registered pulses, under the rules below.

=================  ===========================================================
Signal             Rule
=================  ===========================================================
``fill_buf``       constant from ``fill_begin`` to ``fill_end`` or
                   ``fill_discard``, valid from the second cycle after any
                   fill pulse
``fill_buf_free``  valid from the second cycle after any fill pulse. Ingest
                   samples it through a register and ignores it for three
                   cycles after it decides a pulse.
``fill_begin``     at the first beat of a C-plane layer 0, only after
                   ``fill_buf_free`` was seen high
``fill_end``       at least one cycle after the fill's last ``cap_we`` at the
                   ingest port, and after its last configured-weight word was
                   granted
``fill_discard``   on an error or a stream reset during a fill only
=================  ===========================================================

Ingest writes the captures, layer words and configured-weight words of an
accepted packet before its last beat is checked. A later error discards the
whole fill, so no such word is ever analyzed. A C-plane layer 0 that fails at
a later beat has already raised ``fill_begin``, so the sequencer sees
``fill_begin`` and then ``fill_discard``. A C-plane layer 0 that restarts a
fill gives ``fill_discard`` for the old fill and then ``fill_begin`` for the
new one.

Ingest latches the error count for the record headers as the fill's last
packet completes, and the buffer's set takes its final value in the next
cycle, both before ``fill_end``. The top keeps one error count per buffer,
loaded at ``fill_end``. The top's two register stages on the capture bus delay
the last capture writes behind ``fill_end``. This needs no wait in the
sequencer, because the first capture read of an analysis comes at least 64
cycles after its ``G(0)``.

At the rated clocks, with the source offering a beat in every ``clk_stream``
cycle, the 1,028 beats of an RB take 3,611 core cycles. This is set by the
ingest FIFO, which holds four beats and returns each freed entry to the stream
side through the two-flop synchronizer of its read pointer. The stream side
therefore stops while ingest merges a layer packet and takes about one beat in
two ``clk_stream`` cycles over the fill. The fill overlaps the previous RB's
analysis and so does not set the RB period (section 4.1).

Ingest itself needs 2,782 core cycles for a fill, limited by the capture bus
and the layer merges. An element packet takes 3 cycles, a layer packet 17
cycles for layer 0 and 27 for layers 1 to 3, and a C-plane packet 20 cycles.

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
G(n) + 63          bound for the last write of ``P(n)`` (edge at the end)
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
RB's first gain recursion during the lanes' slot 167. A later start keeps the
slot grid, so ``G(0) - G(167)`` of consecutive RBs is always a multiple of 64.

An RB's analysis therefore takes 10,752 core cycles (12.6 us), which sets the
throughput of the block as long as each fill completes within one analysis.

4.2 Gain unit recursion
-----------------------

The recursion of observation ``n`` starts with the macro read at ``G(n)`` and
must write the last word of ``P(n)`` by the edge that ends cycle ``G(n) + 63``.
Section 4.2.1 gives the gain unit's margin against this bound.

The unit has four multiplier lanes, one per row of ``P``. Lane ``m`` forms
``pi_m``, its share of ``gamma``, ``lp_m``, ``k_m`` and the four words of ``P``
that it owns. Each lane has one signed 54 by 18 radix-4 Booth multiplier, whose
product is kept in carry-save form, and a 73-bit accumulator. The preset of a
sum enters the multiplier's tree with the first product. The reciprocal
comes from a radix-2 restoring divider. ``P`` is held in 16 words of flops (4
diagonal, 6 real and 6 imaginary parts).

Cycle ``S`` is the cycle of ``start``, so ``S = G(n) + 2``. A product issues
in the cycle in which its operands sit in the lane's operand registers. It is
accumulated in the next cycle, and its sum is shifted, saturated and written
at the edge that ends the cycle after that. A result can therefore feed a
product that issues four cycles after the last product of its sum.

4.2.1 Gain unit cycle table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycles of the recursion of observation ``n`` are these. All four lanes
issue in the same cycles, and the cycles named in the last column also count
from ``S``.

=========  ===========  ========================================  =========================================
Cycle S+   Cycle G(n)+  Lanes 0 to 3                              Other
=========  ===========  ========================================  =========================================
0          2            idle                                      ``u(n)`` into the u ring, ``first``
                                                                  latched
2 to 9     4 to 11      ``pi`` real part, 7 products and one      u ring steps one layer at the end of
                        empty slot                                every even cycle from 2 to 16
10 to 17   12 to 19     ``pi`` imaginary part, likewise           ``pi`` real written at the end of 11
18, 19     20, 21       idle                                      ``pi`` imaginary written at the end
                                                                  of 19
20, 21     22, 23       ``gamma``, ``Re(conj(u_m) pi_m)``, lane   u ring home again
                        0 starting from ``LAMBDA 2^18``
22, 23     24, 25       ``lp_m = ILAMBDA pi_m``                   ``gamma`` summed over the lanes in 23,
                                                                  divider loaded at the end of 23
24 to 27   26 to 29     ``Q`` of the four owned words, written    17 divider steps in 24 to 40
                        in place at the end of 26 to 29
28 to 41   30 to 43     idle                                      ``r`` valid from 41
42, 43     44, 45       ``k_m = R pi_m``                          ``k`` and its shift written at the end
                                                                  of 45
47 to 54   49 to 56     ``P'`` of the owned words, two            ``P`` words written at the end of 50,
                        products each                             52, 54 and 56
59         61           idle                                      ``u_out`` loads ``u(n)``, visible
                                                                  from 60
67         69           next recursion                            ``k_out`` loads ``k(n)``, visible
                                                                  from 68
=========  ===========  ========================================  =========================================

In the ``pi`` cycles ``S + 2 + 2t + h`` (``t`` from 0 to 7, ``h`` 0 or 1),
lane ``m`` multiplies a part of ``P_mj`` with ``j = (m + t) mod 4`` by the u
ring entry at position ``m``, which then holds ``u_j``. The real part of
``pi`` takes ``Re P Re u`` at ``h = 0`` and ``Im P Im u`` at ``h = 1``, and
the imaginary part takes ``Im P Re u`` and ``Re P Im u``, each with the sign
that the Hermitian storage of ``P`` requires. The slot with ``Im P_mm`` is
empty. In the first observation the diagonal operand is
``delta``, and the off-diagonal products of ``pi`` and ``Q`` are cleared. The
u ring is a shift register of the four layers, so every lane reads its own
position and no lane needs a multiplexer over the layers of ``u``.

In the ``P'`` cycles ``S + 47 + 2s + h``, lane ``m`` works on its owned word
``s``. Word 0 is ``P'_mm``. For ``s > m`` the word is the real part of
``P'_ms``, and the lp bus brings ``lp_s``. For ``0 < s <= m`` it is the
imaginary part of
``P'_(s-1)m``, and the k bus brings ``k_(s-1)``, imaginary part first. With
``S`` the shift of the ``k`` in use, the accumulator starts from
``Q 2^(14-S) + 2^(14-S) - 1`` and subtracts both products, so one arithmetic
shift by ``14 - S`` gives ``Q - floor(sum / 2^(14-S))``. The owned words are
these.

======  ==============  ==============  ==============  ==============
Lane    Word 0          Word 1          Word 2          Word 3
======  ==============  ==============  ==============  ==============
0       ``P_00``        ``Re P_01``     ``Re P_02``     ``Re P_03``
1       ``P_11``        ``Im P_01``     ``Re P_12``     ``Re P_13``
2       ``P_22``        ``Im P_02``     ``Im P_12``     ``Re P_23``
3       ``P_33``        ``Im P_03``     ``Im P_13``     ``Im P_23``
======  ==============  ==============  ==============  ==============

``P(n)`` is complete at the edge that ends cycle ``S + 56`` (``G(n) + 58``),
five cycles ahead of the bound at ``S + 61``, so the recursion uses 59 of its
64 cycles. The chain that sets this is ``pi`` (16 cycles), ``gamma`` (2 cycles
and the lane sum), the divider (17 cycles), ``k`` (2 cycles and the choice of
its shift, which needs both parts) and ``P'`` (8 cycles), with four cycles
between dependent products. ``lp`` and ``Q`` are
formed while the divider works and add nothing to the chain.

The widths follow from the formats. The largest sum is that of ``pi``, eight
products of at most ``2^45 2^15``, so at most ``2^63``. In ``P'``,
``|Q| 2^14 < 2^59`` and two products of at most ``2^17 2^37`` keep it below
``2^60``. The ``gamma`` sum is at most ``8 2^52 + 2^37``. The divider takes the
42 bits of ``G`` and starts from a partial remainder of ``2^18``, and 17
quotient bits suffice because ``G > 2^18`` gives ``2^35 / G < 2^17``.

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

4.3.1 Lane cycle table
~~~~~~~~~~~~~~~~~~~~~~

Cycles are counted from ``V``, the cycle of the lane's ``obs_valid``. A signal
is given in the cycle in which it is visible at a register output or macro pin,
and a load at ``t`` happens at the edge that ends cycle ``t``. The lane counts
each observation from 0 in cycle ``V + 1`` to 71 in cycle ``V + 72``. Two
observation contexts alternate, so element 7 of one observation can finish
while the next observation starts.

The complex multiplier has an operand stage and two arithmetic stages. Stage 1
forms the Booth partial products and reduces them to three carry-save rows,
and stage 2 adds them. Each stage works during its cycle and loads its result
at the end of it. An operation issued at count ``c`` passes through these
cycles.

==============  ===============  ===============================================
Cycle           Stage            Work
==============  ===============  ===============================================
V + 2 + c       weight read      ``re`` and ``raddr`` at the weight macro
V + 3 + c       operand          read data into the operand registers, Booth
                                 digits encoded ahead of them
V + 4 + c       multiplier 1     partial products and carry-save tree
V + 5 + c       multiplier 2     last tree level and carry-propagate add
V + 6 + c       product          shift, saturation into a weight or an error
V + 7 + c       write            new weight at the weight macro's write port
V + 8 + c       result           ``res_*`` at the pins (``obs_last`` only)
==============  ===============  ===============================================

A first observation issues no products, because its weights are zero, so its
error is ``e = x 2^5``. Its updates read no weight and take the old weight as
zero. Element slot ``s`` covers counts ``8s`` to ``8s + 7``, and stage 1 of
the multiplier is busy in every cycle, as follows.

=============  ===================  ==============================================
Count          Stage 1 cycle        Operation
=============  ===================  ==============================================
8s + l         V + 4 + 8s + l       product ``w_sl u_l``, ``s`` from 0 to 7,
                                    ``l`` from 0 to 3
8s + 4 + l     V + 8 + 8s + l       update of element ``s - 1``, layer ``l``,
                                    ``s`` from 1 to 8
=============  ===================  ==============================================

The updates of element 7 take counts 68 to 71, which is element slot 0 of the
next observation when the observations are 64 cycles apart. That slot has no
other updates. A next observation that does not follow back to back can only
be the first of an RB, which issues no products.

The products of an element are accumulated negated, and the element's sample
enters with the fourth product as ``x 2^20`` together with a rounding offset
of ``2^15 - 1``. Bits 15 upward of the sum are then
``x 2^5 - floor(y / 2^15)``, and the error is that value saturated to 24 bits,
with no separate subtraction. An update enters the old weight as
``w 2^(14-S)``, with ``S`` the shift of ``k_l``, and its sum is shifted by
``14 - S`` and clamped to 29 bits before the 23-bit saturation, which gives
``w + floor(e conj(K) / 2^(14-S))``. For element ``j`` the events of one
observation are these.

==================  ===========================================================
Cycle               Event
==================  ===========================================================
V + 2 + 8j + l      weight read of ``w_jl`` for the product, ``l`` from 0 to 3
V + 4 + 8j          capture read of element ``j`` from macro (``obs_bank``,
                    ``j / 4``) at address
                    ``42 (j mod 4) + floor(obs_index / 4)``
V + 6 + 8j          sample ``x`` (bits ``32 (obs_index mod 4)`` upward) at its
                    register, loaded with the operands of the fourth product
V + 10 + 8j         saturated sum of the four products at its register
V + 11 + 8j         error ``e_j`` at its register, held until ``V + 18 + 8j``
V + 14 + 8j + l     weight read of ``w_jl`` for the update
V + 19 + 8j + l     weight write of the new ``w_jl``
V + 20 + 8j + l     result ``(j, l)`` at the pins on an ``obs_last``
                    observation
==================  ===========================================================

The lane latches its inputs at these loads.

==================  ===========================================================
Load at             Register
==================  ===========================================================
V                   ``obs_u``, and the context ``obs_first``, ``obs_last``,
                    ``obs_bank`` and ``obs_index``
V + 8               ``obs_k`` into the gain input register
V + 12              gain input register into the held gain
==================  ===========================================================

The updates read the held gain in their operand loads from ``V + 15`` to
``V + 74``. The copy at ``V + 12`` comes after the previous observation's last
read, which is at ``V + 10`` when observations are back to back. The macros
are used in these cycles of each observation.

=====================  ======================================================
Macro port             Cycles
=====================  ======================================================
Capture, read          ``V + 4 + 8j``, ``j`` from 0 to 7
Weight, read           ``V + 2 + 8s + l`` for products, ``s`` from 0 to 7, and
                       ``V + 6 + 8s + l`` for updates, ``s`` from 1 to 8
Weight, write          ``V + 19 + 8j + l``
Capture, write         the cycle after ``cap_we`` at the pins
=====================  ======================================================

Product reads and update reads fall in different halves of each element slot,
and a read and a write of one weight address never meet in a cycle. The
schedule constants are these.

=================  =======  ===================================================
Constant           Value    Meaning
=================  =======  ===================================================
LANE_RES_LAT       20       ``obs_valid`` to the result of element 0, layer 0
LANE_CG_LEAD       1        cycles that ``lane_clk_en`` is high at the pin
                            before the first ``cap_we``
LANE_CG_TAIL       0        cycles that ``lane_clk_en`` stays high at the pin
                            after the last ``cap_we``
=================  =======  ===================================================

``lane_busy`` is high at the pins from ``V + 1`` to the cycle of the last
result of the last observation, ``V + 79``. When it falls, the lane holds no
work and ``res_valid`` is already low.

5 Memories
==========

All memories sit behind wrappers. The project's own simulation models of the
macros write the whole word, with no OR of the old contents.

=================  =================  =====  =======  ===================
Memory             Macro              Count  Level    Wrapper
=================  =================  =====  =======  ===================
Element capture    fakeram_256x128    16     4/lane   bwca_sram_256x128
Layer capture      fakeram_256x128    2      top      bwca_sram_256x128
Configured weight  fakeram_256x64     1      top      bwca_sram_256x64
Lane weight        fakeregfile_32x46  4      1/lane   bwca_rf_32x46
=================  =================  =====  =======  ===================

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

Ingest fills a layer-capture word in four steps. Layer 0 writes its sample
into all four slots without a read, and layers 1 to 3 each read the word,
replace their own slot and write it back. The two weights of a
configured-weight word (elements ``16p + j`` and ``16p + 8 + j``) lie 32 bytes
apart in the C-plane packet. Ingest therefore writes the word from the beat in
its check register and the packet's next beat, which waits in its beat
register. The ingest side of the macro ports follows these rules.

======================  ========================================================
Port                    Rule
======================  ========================================================
``cap_we``              at most one bit a cycle, one capture word a cycle
``lc_req``, ``lc_we``   combinational from registers, with ``lc_grant`` used
                        only in the cycle of the request
``lc_rdata``            used only in the cycle after a granted read
``cw_req``              registered, with the word and address held until
                        ``cw_grant``. A waiting word is dropped when its fill
                        is discarded.
``fifo_pop``            combinational from ``fifo_empty``, ``far_rst`` and
                        registers, so no grant reaches it
======================  ========================================================

A layer-capture read whose merged word cannot be written in the next cycle,
because ``lc_grant`` is low then, is dropped and read again. With the grant
high, the port carries two requests for each of the 12 words of layers 1 to 3.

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

Because of the enable register, ``lane_clk_en`` in cycle ``t`` gives the gated
edge at the end of ``t + 1``. A ``cap_we`` in cycle ``C`` at the lane pins
needs the edges at the end of ``C`` (input register) and ``C + 1`` (macro
write), so ``lane_clk_en`` must be high in cycles ``C - 1`` and ``C``, which
gives the values of section 4.3.1. An observation likewise needs
``lane_clk_en`` from ``V - 1``. Ingest raises ``cap_clk_req[i]`` at least 4
cycles before each ``cap_we[i]`` at its port and keeps it high for 4 cycles
after it. It also raises the request from two packets before lane ``i``'s
first element of each symbol, so the request can be high without a write. The
top delays both the request and the capture bus by two register stages, so
the lead of 4 cycles holds at the lane pins.

The lane registers ``rst_core_n`` on its gated clock. With ``rst_core_n`` low
from cycle ``R`` and ``lane_clk_en`` high from ``R``, the lane's reset
register is set at ``R + 1`` and its control state (contexts, valid bits and
``lane_busy``) is cleared at ``R + 2``. Data registers and macros keep their
contents, and the first observation of the next RB ignores the weights that
are left.

6.2 Resets
----------

Each pin reset (``rst_core_n``, ``rst_stream_n``, low active) asserts its own
domain asynchronously and is released through a two-flop reset synchronizer in
that domain. It reaches the other domain only through a two-flop synchronizer
of its reset state, so the other domain acts on it at its own clock edges. Each
reset must be held low for at least 20 ns with both clocks running, which is 10
``clk_stream`` and 17 ``clk_core`` periods.

The four reset signals of ``bwca_reset`` are these.

==================  ==========  ===============================================
Signal              Domain      Source
==================  ==========  ===============================================
``core_rst``        clk_core    ``rst_core_n`` through ``u_core_rst_sync``
``core_far_rst``    clk_core    ``stream_rst`` through ``u_core_far_sync``
``stream_rst``      clk_stream  ``rst_stream_n`` through ``u_stream_rst_sync``
``stream_far_rst``  clk_stream  ``core_rst`` through ``u_stream_far_sync``
==================  ==========  ===============================================

The two flops of each ``bwca_rst_sync`` are the only flops of the design with
an asynchronous reset, and every other register resets synchronously. The far
synchronizers have no clear, because a clear by the own reset would hide the
other domain's reset state for two cycles after the own reset is released.
Each half of both FIFOs is reset by its domain's own reset or far reset.

What each reset does at each port is in the interface description. In short, a
stream reset discards the packets queued and being received and the RB being
filled, and resends the record not wholly sent. A core reset aborts the
analysis, empties the buffers, restores the default configuration, and drops
every record that has not started to leave.

The minimum length is set by the core reset. The record path restarts its
commit pointer at 0 after a core reset, so the serializer's sent count must
read 0 in the core before ``core_rst`` is released. The worst case after the
assertion of ``rst_core_n``, with late resolution of each synchronizer, is
given in the following table.

========================================================  ==========
Step                                                      Time (ns)
========================================================  ==========
``stream_far_rst`` asserted                               7.2
``sent_gray`` cleared                                     9.2
``sent_gray`` cleared at ``u_sent_sync.sync_out``         13.9
``sent_bin`` cleared in ``bwca_record``                   15.1
``core_rst`` released, at the earliest                    20.0
========================================================  ==========

A stream reset needs less. The last sent count has changed before the
assertion and reaches the commit pointer within 6 ns, and the record path
keeps rewinding to the commit pointer until ``core_far_rst`` falls. Ingest
needs at least two cycles of core reset, because the configuration sets take
their defaults through the current configuration in the second cycle.

6.3 Scan
--------

Scan is full mux-D scan, with chains of at most about 512 flops, one clock
domain per chain, and three chains per lane. In ``test_mode`` the reset
synchronizers pass the pin resets and the clock gates are open. No chain ends
on a synchronizer's first stage.

In ``test_mode``, ``bwca_reset`` also drives ``core_far_rst`` from
``rst_stream_n`` and ``stream_far_rst`` from ``rst_core_n`` directly, so each
reset pin reaches the logic of both domains through a multiplexer. These paths
are listed as crossings of scheme ``other`` in mode ``shift``, because that
mode has no functional crossing. ``test_mode`` is static in each mode.

``rst_stream_n`` reaches ``m_axis_tvalid`` and ``s_axis_tready`` through the
asynchronous set of its synchronizer and a gate, and in ``test_mode``
``rst_core_n`` reaches ``s_axis_tready`` as well. The SDC of both modes bounds
every path from the reset pins by the same ``set_max_delay`` as the crossings
(section 6.4).

6.4 Clock-domain crossings
--------------------------

Data crosses between the clocks only through the two instances of
``bwca_afifo``. The ingest FIFO (289 bits, four entries) carries ``{tlast,
tkeep, tdata}`` from ``clk_stream`` to ``clk_core``. The record FIFO (320 bits,
two entries, beat 0 in bits 63:0) carries one whole record from ``clk_core``
to ``clk_stream``. Control crosses as Gray pointers, as the serializer's Gray
count of records sent and as the reset state of each domain, every one of them
through a ``bwca_sync`` (stages ``sync_meta`` and ``sync_out``). The crossings
of mode ``func`` are listed in the following table.

======================================  ========================================  ================  =====================================
Source register (domain)                Destination                               Scheme            Gated by
======================================  ========================================  ================  =====================================
``u_ingest_fifo.wptr_gray`` (stream)    ``u_ingest_fifo.u_wptr_sync.sync_meta``   ``synchroniser``  clear ``core_rst | core_far_rst``
``u_ingest_fifo.rptr_gray`` (core)      ``u_ingest_fifo.u_rptr_sync.sync_meta``   ``synchroniser``  clear ``stream_rst | stream_far_rst``
``u_ingest_fifo.mem`` (stream)          ingest beat register behind               ``qualified``     read multiplexer select ``rptr_bin``
                                        ``fifo_tdata``, ``fifo_tkeep`` and                          and ``fifo_pop``, both behind
                                        ``fifo_tlast``                                              ``rempty``
``u_record_fifo.wptr_gray`` (core)      ``u_record_fifo.u_wptr_sync.sync_meta``   ``synchroniser``  clear ``stream_rst | stream_far_rst``
``u_record_fifo.rptr_gray`` (stream)    ``u_record_fifo.u_rptr_sync.sync_meta``   ``synchroniser``  clear ``core_rst | core_far_rst``
``u_record_fifo.mem`` (core)            ``u_serializer.record``                   ``qualified``     load enable ``fifo_rinc``, behind
                                                                                                    ``rempty``
``u_serializer.sent_gray`` (stream)     ``u_sent_sync.sync_meta``                 ``synchroniser``  clear ``core_rst``
``u_reset.u_stream_rst_sync.sync_out``  ``u_reset.u_core_far_sync.sync_meta``     ``synchroniser``  none
``u_reset.u_core_rst_sync.sync_out``    ``u_reset.u_stream_far_sync.sync_meta``   ``synchroniser``  none
``rst_core_n`` (pin)                    ``u_reset.u_core_rst_sync``, both flops,  ``reset``         none
                                        asynchronous set
``rst_stream_n`` (pin)                  ``u_reset.u_stream_rst_sync``, both       ``reset``         none
                                        flops, asynchronous set
======================================  ========================================  ================  =====================================

Every crossing is constrained by ``set_max_delay -ignore_clock_latency`` of at
most 1.176 ns together with ``set_false_path -hold``, and the rules below and
the reset length of section 6.2 assume that bound. The synchronous clear of
each FIFO synchronizer must be named as the gating of its crossing in the
sign-off configuration.

Every pointer crossing changes one bit per increment. A reset of one half
clears its pointer in one step, which can change several bits, but the other
half is then held in reset by the far reset that comes with it. The sent count
behaves the same way with the core reset. The storage words are written in the
source clock only, and the read side reaches them through a multiplexer
selected by its own read pointer. A word is read only after the write pointer
that covers it has passed the synchronizer, so it has been stable for at least
two destination cycles.

``rempty`` and ``wfull`` are flops that follow the synchronized pointer by one
cycle. In a core reset alone, the record FIFO's write half clears
``wptr_gray`` at the first core edge after the assertion, later than the
change of ``u_reset.u_core_rst_sync.sync_out``. Both changes cross within
1.176 ns, less than one stream period, so the cleared pointer can reach the
stream side at most one cycle ahead of ``stream_far_rst``. A combinational
``rempty`` would then show the FIFO as not empty for one cycle and let the
serializer take a stale word. With the registered flag the far reset is seen
first, and it blocks the serializer and clears the read half. The ingest FIFO
is protected the same way in a stream reset alone.

Each half leaves reset with its flag set and holds it for three cycles of its
own clock, two for the cleared synchronizer to take the other pointer and one
for the registered flag. With the minimum reset length the other pointer is
already at its reset value by then, so the hold is a second line of defence.

6.5 Record path
---------------

The record path reads a record's four words from the record buffer, adds the
header and writes the record into the record FIFO. The serializer copies a
FIFO entry and sends it as five beats. It keeps a 4-bit Gray count of records
wholly sent, which the core reads through ``u_sent_sync`` to move its commit
pointer. Two batches (one per buffer) can wait at once, and they drain
oldest first.

The record path issues at most 8 records ahead of its commit pointer, which
keeps the sent count free of wrap. In practice the two FIFO entries, the
serializer and the record being assembled bound the lead to 4. A record takes
about seven core cycles to read and assemble and six stream cycles to send
(five beats and one idle cycle before the next entry), so the stream side sets
the rate at 12 ns per record.

The resets act on the record path as follows.

=================  ============================================================
Reset              Action
=================  ============================================================
Stream reset       ``m_axis_tvalid`` falls with the asynchronous assertion of
                   ``stream_rst``. The serializer keeps its sent count. While
                   ``core_far_rst`` is high, the record path rewinds to the
                   first record not counted as sent, and it resumes when
                   ``core_far_rst`` falls.
Core reset         The serializer learns of it only from ``stream_far_rst``.
                   A record already taken is completed and not counted, and
                   no entry is taken while ``stream_far_rst`` is high. The
                   sent count is cleared by ``stream_far_rst`` only.
=================  ============================================================

7 Floorplan
===========

Both levels are placed on the ASAP7 site of 0.054 by 0.27 um, with a core
margin of 1.08 um (four rows) inside the die. Every macro is placed by script
from its master name and kept 1.08 um from the nearest row, which is the
keep-out in both directions. Macros sit on a 0.144 um grid in x, which puts
vertical pins on both M3 and M5 tracks, and on a 0.048 um grid in y, which
puts the memories' M4 pins on track.

7.1 Element lane
----------------

The lane holds four element-capture macros (``fakeram_256x128``,
16.72 x 84 um) in two columns and the lane-weight register file
(``fakeregfile_32x46``, 6.08 x 16.8 um) between them. The outline follows from
the macros.

==============================  ===============================  ============
Quantity                        Derivation                       Value
==============================  ===============================  ============
Column height                   2 x 84 + 0.144                   168.144 um
Core height                     623 rows of 0.27 um              168.21 um
Die height                      168.21 + 2 x 1.08                170.37 um
Logic channel                   between the columns              28.768 um
Core width                      2 x 16.72 + 28.768               62.208 um
Die width                       62.208 + 2 x 1.08 (1,192 sites)  64.368 um
Die area                        64.368 x 170.37                  10,966 um2
Macro area                      4 x 1,404.48 + 102.14            5,720 um2
==============================  ===============================  ============

The macros fill 52% of the outline. The die width is a multiple of both the
site and the top's 0.144 um macro grid. The channel was 24.448 um wide until
the gain unit repair (design review L-46), whose extra cells and hold buffers
overflowed global routing in the channel's south end and beside the register
file. The columns are flush with the west and
east core edges. The west column is mirrored (MY), so the pins of all four
capture macros, on the macro's left edge in M4, face the channel. Bank 0 is
the west column and bank 1 the east one, half 0 below half 1. The two
macros of a column stand 0.144 um (three M4 tracks) apart. Abutted, the
access wire of the lower macro's topmost read-data pin came within M4
spacing of the upper macro's obstruction, and the router could not clear
the two markers. The register
file is in R0 at the centre of the channel. The rows of the channel are
26.61 um wide once the keep-outs are taken off, about 4,320 um2 beside the
register file.

The global placement density is 0.72 because the channel is the only
placeable area.

All 503 signal pins are on the south edge, on M3 and M5, between the two
columns (x = 17.80 to 46.57 um), since the macros block M1 to M4 along the
rest of the edge. The root clock gate and the register of its enable are
placed just inside the core above the ``clk_core`` pin. Lane signals use M1
to M6. The grid has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of
0.288 um, both at a 5.4 um pitch, and the M6 straps are the supply pins. The
M5 straps meet the macros' M4 supply bars.

7.2 Top level
-------------

The top core is a rectangle 1.6 times as wide as it is tall, sized so that
the standard cells of both levels and all 23 macros fill 52% of it at the
first synthesis.

==============================  ===============================  ============
Quantity                        Derivation                       Value
==============================  ===============================  ============
Top standard cells              synthesis                        6,064 um2
Lane standard cells             4 x 1,699                        6,795 um2
Capture and layer macros        18 x 16.72 x 84                  25,281 um2
Configured-weight macro         16.72 x 42                       702 um2
Lane-weight macros              4 x 6.08 x 16.8                  409 um2
Total                                                            39,251 um2
Core area at 52%                39,251 / 0.52                    75,483 um2
Core height                     sqrt(75,483 / 1.6), 804 rows     217.08 um
Core width                      1.6 x 217.08 (6,432 sites)       347.328 um
Utilization                     39,251 / 75,398                  52.1%
Die                             core + 2 x 1.08 each way         349.488 x 219.24 um
==============================  ===============================  ============

The regions are these.

==================  ================================  =========================
Region              Contents                          Extent
==================  ================================  =========================
Lane row            four lanes in R0, lane 0 west,    x 90.86 to 348.34 um,
                    flush with the north edge         y 47.76 to 218.13 um
Distribution        obs, cap and res buses and their  257.5 x 46.7 um below
channel             pipeline registers, the gain      the lanes
                    unit's west end
West strip          stream pins, FIFOs, ingest,       89.8 um wide, full
                    sequencer, gain unit, tracker,    height
                    record path, memory column
Memory column       both layer-capture macros and     x 36.86 um, from the north
                    the configured-weight macro, MY,  edge down, 2.16 um apart
                    pins facing east
==================  ================================  =========================

The memory column stands two fifths of the way across the west strip, so
that ingest and the record path keep the part beside the stream pins and the
gain unit and tracker take the part between the column and the lanes. All
396 top pins are on the west edge, on M4 and M6. Signals use M1 to M7. The
grid adds M7 straps of 0.544 um at 10.8 um, M8 and M9 straps of 1.6 um at
21.6 um for power alone, and the M9 straps are the supply pins. The M7 straps
cross the lane row and meet the lanes' M6 pins.
The V6 and V8 arrays use cut pitches of 0.078 and 0.114 um.

After placement the top's own cells take about 9,260 um2 (70,537 cells),
and the core reads 75% utilized when the lanes count by their outlines
(placement of the gain unit repair, 2026-12-29).

7.3 Scan
--------

Flops are swapped for their mux-D twins (``SDFHx1`` to ``SDFHx3``) at the
floorplan stage and stitched by location after the first global placement.
Each chain runs out along one half of a strip of the die and back along the
other, so both ends lie at the pin edge. A synchronizer's first stage is
always followed by its own second stage. The four reset synchronizer flops
have an asynchronous reset, no scan twin, and stay out of the chains.

=========  ======  ====================================  =================
Level      Chains  Contents                              Length
=========  ======  ====================================  =================
bwca_lane  3       clk_core                              446 to 447
bwca       28      clk_core, each of the first twelve    at most 512
                   through one lane chain
bwca       4       clk_stream                            at most 512
=========  ======  ====================================  =================

The top holds 8,929 scan flops of its own (7,422 core and 1,507 stream) and
the lanes 5,356, so it needs at least 29 chains of 512. Its 32 chain ports
(``TOP_SCAN_CHAINS``) give chains 0 to 27 to ``clk_core`` and 28 to 31 to
``clk_stream``. Chain c of lane n heads top chain 3n + c and takes that
chain's ``scan_in`` port directly, which is the connection that the RTL
makes. The lanes' scan inputs are then the same in the RTL and the layout,
and the equivalence checks compare them in functional mode.

8 Budgets
=========

8.1 Cells
---------

The planned size is that of the first synthesis, and it replaces the first
estimate. It is given in this table in round figures, in standard cells with
buffers and ties.

=========================  ============  ==============================
Part                       Planned size  First estimate
=========================  ============  ==============================
bwca                       45,000        22,000
bwca_lane, each            14,000        7,000
Whole, top and four lanes  101,000       50,000
Gain unit                  20,000        10,000
Tracker                    10,000        3,500 with the record path
=========================  ============  ==============================

The block is about twice the first estimate, mainly because of multipliers
and flops. The gain unit's four Booth multipliers alone take more
cells than its whole estimate, and the tracker carries four 10 by 10 products
and two 46-bit weights through six pipeline stages. Both FIFOs keep their
entries in flops, and the delay-oriented mapping adds about 13% at the top.

The flat synthesis, with the lane a black box at the top, counts these cells.
Buffers and ties are included.

=========  =======  ================  ==============  ========  ==============
Level      Cells    Std. cell area    Flops           SLVT      Limit (x 1.5)
=========  =======  ================  ==============  ========  ==============
bwca_lane  14,065   1,699 um2         1,339           0         21,000
bwca       45,444   6,064 um2         8,929 + 4       0         66,000
Whole      101,700  12,859 um2        14,289
=========  =======  ================  ==============  ========  ==============

The split between units comes from a mapping that keeps each unit as its own
module, which counts 5.2% more cells at the top and 1.6% more in the lane than
the flat runs. Its largest units are these.

====================  =========  ===============
Unit                  Cells      First estimate
====================  =========  ===============
Gain unit             20,111     10,000
Tracker               9,904      3,500 with the
                                 record path
Ingest                6,502      7,000 with both
                                 FIFOs
Ingest FIFO           2,936
Top glue and          4,547
pipelines
Record FIFO           1,431
Record path           1,271
Serializer            821
Sequencer             331        1,500
Lane multiplier       10,604     7,000 a lane
====================  =========  ===============

The count nearest the first estimate of 50,000 would select three lanes, but a
3-lane build needs 88 cycles per observation, 14,784 cycles per RB against the
limit of 10,795 of section 4, and 21 macros against the 23 of section 5, so
``NUM_LANES`` stays 4. In the lane, the complex multiplier holds most of the
cells.

8.2 Timing at placement
-----------------------

Timing after detailed placement, at the slow corner with 5% derates, 10% on
the typical-only SRAM views, ideal clocks and the setup uncertainty of each
clock, is this.

===========  =========================  ===========  =====  ===========
Level        Path                       Worst slack  TNS    Target
===========  =========================  ===========  =====  ===========
bwca_lane    clk_core, register to      +226 ps      0      >= -59 ps
             register (multiplier)
bwca_lane    scan_en to SE              +109 ps      0
bwca         clk_core (ingest to layer  +101 ps      0      >= -59 ps
             write data)
bwca         clk_stream (m_axis)        +550 ps      0      >= -100 ps
bwca         test_mode to tready        +48 ps       0
===========  =========================  ===========  =====  ===========

Global routing of the placed databases, with a layer adjustment of 0.25,
leaves no overflow on either level. The lane's busiest layer is M3 at 61%,
the top's M2 at 25%.

The lane's ports take 700 ps of the 1,176 ps period on the outside, in and
out. Every lane port is registered inside, so the lane needs less than 100
ps of it.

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

Beyond the cases, the reference's range table (``bwca_reference.py --range``)
runs both recursions on captures that are exactly the weighted sums of the
layers, as in the ``low_lambda`` case. It covers ``lambda`` of 0.5, 0.6, 0.7,
0.8, 0.85, 0.9, 0.92, 0.95, 0.99 and 1.0, layer samples with peaks of ``2^3``
to ``2^15`` LSBs (U-plane exponents 0 to 7 with 9-bit mantissas, and exponent
0 with 4- to 8-bit mantissas), ``delta`` of ``2^-20`` (1 LSB, the smallest
that the interface accepts), ``2^-19``, ``2^-18``, ``2^-16``, ``2^-10``, 1, 4
and 32, and four draws each, 4,160 runs. The floating-point reference keeps ``P`` Hermitian, as the design
does. A run passes when every layer grades 0 with the default ``t_pass``,
the floating-point weights being rounded to Q2.20.

The fixed-point estimates grade pass in every run that floating point grades
pass (2,079 runs), and follow floating point within 0.002 in each of them.
Fixed point grades pass in 8 runs more, at ``lambda = 0.5`` with peaks of
``2^6`` LSBs. Quantities of the recursion saturate only at ``lambda`` 0.5 to
0.7 with peaks of ``2^3`` to ``2^5`` LSBs, where floating point fails as well,
and the largest ``K`` shift elsewhere is 8. Floating point fails where the
samples are too small for the rounding of the captures, or where ``lambda``
is near 1 and ``delta`` is small, since the initial ``P`` then still weighs on
the estimates after 168 observations. The table, the second part of the
range table's output, gives for each ``lambda`` and ``delta`` the smallest
peak from which every draw of every larger peak passes in both; a star marks
the peaks at which some runs pass in fixed point and not in floating point.

======  =======  =======  =======  =======  =======  =======  =======  =======
lambda  2^-20    2^-19    2^-18    2^-16    2^-10    1        4        32
======  =======  =======  =======  =======  =======  =======  =======  =======
0.5     2^7 *    2^7 *    2^7 *    2^7 *    2^7 *    2^7 *    2^7 *    2^7 *
0.6     2^7      2^7      2^7      2^7      2^7      2^7      2^7      2^7
0.7     2^6      2^6      2^6      2^6      2^6      2^6      2^6      2^6
0.8     2^6      2^6      2^6      2^6      2^6      2^6      2^6      2^6
0.85    2^8      2^7      2^7      2^6      2^6      2^6      2^6      2^6
0.9     2^14     2^14     2^13     2^12     2^9      2^6      2^6      2^6
0.92    none     none     2^15     2^14     2^11     2^6      2^6      2^5
0.95    none     none     none     none     2^15     2^10     2^9      2^7
0.99    none     none     none     none     none     2^14     2^13     2^11
1.0     none     none     none     none     none     2^14     2^13     2^12
======  =======  =======  =======  =======  =======  =======  =======  =======

10.1 Testbench
--------------

The testbench ``bwca_tb`` drives the top through its ports only and reads the
generated cases. A run is selected with ``+test=NAME``. ``clk_core`` takes its
period from ``+period_ns``, and ``clk_stream`` runs at 2.0 ns with a phase
drawn from ``+seed`` and the run's name. ``scan_en``, ``test_mode`` and
``scan_in`` are held at 0. Every run starts from both resets, and the checks
below are active from the assertion of the first reset to the end of the run.
Variables without a start value, in the design, the macro models and the
testbench, start at zero in every run but the top's ``reset_both``, which
starts them at all ones (the simulator's ``+verilator+rand+reset+1``); the
lane's sign-off configuration runs ``reset_both`` from zero. A constant field
of a record that the design never writes, such as header bits 31:26
(interface description, section 3), then reads as ones there.

=================  ==========================================================
Check              Rule
=================  ==========================================================
Unknown values     ``s_axis_tready`` and ``m_axis_tvalid`` known at every
                   ``clk_stream`` edge, ``m_axis_tdata`` and ``m_axis_tlast``
                   known while ``tvalid`` is high
Handshake          ``tvalid``, ``tdata`` and ``tlast`` of ``m_axis`` held
                   until ``tready``, except in a stream reset
Record form        five beats, ``tlast`` on the fifth only, header element
                   equal to the record index modulo 32
Record contents    every beat equal to the model's
Stream reset       ``s_axis_tready`` and ``m_axis_tvalid`` low 10 ps after the
                   assertion and at every edge while the pin is low, a record
                   cut by the reset expected again from its first beat, and
                   ``s_axis_tready`` high at the sixth ``clk_stream`` edge
                   after the release of a stream reset alone
Core reset         the port rules of the interface description, section 4,
                   and no record offered from the fourth edge after the
                   assertion until one analysis after the restarted traffic's
                   first complete RB
Completion         every expected record arrives, and none follows within
                   1 us of the last
=================  ==========================================================

The sender drives random data on ``s_axis`` while ``tvalid`` is low, so a beat
taken without ``tvalid`` shows as a malformed packet in the error counts of the
headers. The runs are listed below with the findings of the design review that
each covers.

============  ======================================================  ================
Run           What it shows                                           Findings
============  ======================================================  ================
workload      4 RBs of the workload case back to back without         DR-2, DR-5, R2-6
              backpressure, all 128 records compared. It prints
              ``FIGURE rb_cycles``, the largest ``clk_core`` count
              between the first record beats of consecutive RBs.
idle          4 us of running clocks without traffic after reset,     DR-3
              with ``s_axis_tready`` high and nothing on ``m_axis``
from_idle     4 us idle with the lanes gated, then the single case,   DR-2, DR-3
              whose 32 records must all leave although traffic ends
              after one RB
config        sets changed between back-to-back RBs, one set written  DR-1, R2-3
              within a fill, two RBs without a configuration packet
backpressure  3 RBs with 30% gaps in ``s_axis_tvalid``, 50% random    DR-8
              ``m_axis_tready`` and ``m_axis`` held for one analysis
              plus 1.5 us, so that both record batches wait and the
              third RB waits for its record region
conform       grades 1 and 2 and a saturated ``err_pow``              R2-6, section 1.3
malformed     the malformed case with its error counts, including     DR-12, interface
              two C-plane layer 0 packets that restart a fill and     section 2.4
              fail at a later beat (counted once each), an RB with
              layer PRBs at exponents 3 and 1 and ``G`` of its last
              observation at a rounding edge, then junk packets past
              65535 errors and the first RB of the reset case, whose
              headers must carry the saturated count and the next
              RB count
reset_stream  stream resets of 20 ns mid-packet in the first fill,    DR-6, DR-8,
              between packets in the second fill, with the sender     R2-1, R2-4,
              stalled on a full buffer, with a record three beats     R2-5
              out under backpressure and just after a record's last
              beat. The RB being filled is sent again, and the first
              RB's records must begin within 11,400 cycles of its
              last beat.
reset_core    core reset with two beats of a record sent and the      DR-6, DR-8, R2-1
              rest held, after a counted error and with a set other
              than the default. That record completes, the rest of
              the config case is dropped, and the single case then
              gives its records with RB count, error count and set
              restarted. A core reset while idle follows, then two
              RBs back to back with a core reset inside the second's
              final-weight burst, whose records must never leave.
reset_both    from an all-ones start, initial resets in random        DR-7, DR-8, R2-2
              order and gap, then both resets (core first, in the
              first fill), both resets (stream first), core alone
              and stream alone, each at a random beat of a random
              record while the third RB fills. Traffic restarts
              after each, and its records are checked before the
              next reset.
reset_sweep   core and then stream resets in each ``clk_core`` and    DR-7, DR-8, R2-1
              each ``clk_stream`` cycle of a beat entering the
              ingest FIFO (14 each), stream resets in each cycle of
              a record leaving through the record FIFO (19), then
              one core reset with a record two beats out
low_lambda    four RBs with captures that are exactly the weighted    section 1.2
              sums, all 128 records compared: ``lambda = 0.8`` with
              layers at exponent 3 (``P`` up to about 250),
              ``lambda = 0.85`` with layers at exponent 0 (``|k|``
              up to 36, ``K`` shift 3, ``P`` up to about 7,600) and
              ``lambda = 0.5``, ``delta`` at its largest, with
              layers at exponent 3 (``K`` shift 2, ``P`` up to
              about 10,800), and ``lambda = 0.8`` at a ``delta``
              of 2 LSBs with layers at exponent 1 (``P`` grows
              from ``2^-19`` only with the 8 guard bits)
============  ======================================================  ================

The four-state check (``make check-xreset``) runs the top in Icarus from
unknown values in every register, holds both resets low for 20 ns and requires
``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` to be known at every
``clk_stream`` edge for 4 us after release. It covers R2-2 on the RTL.

The RTL assertions are evaluated in every run. They check that the held gain
of a lane is stable through an element's updates, that observations start at
least 64 cycles apart, that the tracker receives at most two results a cycle,
in the order of the record words and without a gap, that gain reads, tracker
writes and record reads never meet on a layer-capture macro, and that the
buffer states follow section 3.1.

10.2 Limits of the verification
-------------------------------

The following are not covered by these runs:

- glitches and delays of a netlist,
- metastability and crossing delay, because the testbench uses the RTL
  ``bwca_sync``, which always resolves at the first edge,
- the asynchronous assertion of a reset close to a clock edge, where the sink
  and the serializer can disagree on the last handshake,
- scan shift and ``test_mode``,
- the RTL's own assertions (buffer ownership, sequencer and tracker order,
  gain unit issue spacing) before a reset has held for four core cycles,
  because in gate-level simulation every flop, the reset synchronizers'
  too, starts at a random value.

10.3 Surviving mutants
----------------------

The mutant draws of the sign-off runs (``signoff run signoff/bwca_lane.toml``
of 2026-12-26 and ``signoff run signoff/bwca.toml --only mutants`` of
2026-12-30 at commit 231915d, default seed) leave nine survivors. None of them changes a value at the top's ports under any
input, so no run of the testbench can catch one. The lane's mutants are run in
all four lanes, and none of them changes a lane's pins under the inputs that the
top gives its lanes.

These survivors rest on three properties of the top. Every observation falls on
the 64-cycle slot grid (section 4.1), every RB has 168 observations, and the
lane clock runs while a context is active, because ``lane_busy`` holds the
lane's clock enable. The first observation of an RB therefore always takes
context 0 and its last always context 1, and an observation in context 0
starts either 64 cycles after one in context 1 or after context 1 has finished.
Also, ``obs_k`` holds ``k(n)`` from ``V + 8`` to at least ``V + 67`` at every
lane.

The lane draw leaves these survivors.

======  ==============================  ==================================================
Number  Mutant                          Reason
======  ==============================  ==================================================
10      ``error_hit`` of context 0      The extra error load at count 1 of context 0
        also at count 1                 either meets count 65 of context 1, which loads
                                        the same value, or is replaced at count 9 before
                                        any update reads the error. Only an observation
                                        that starts 65 to 71 cycles after one in context
                                        1 would show it.
15      ``ctx_last[0]`` stuck at 0 in   The last observation of an RB is always in
        the issue tag                   context 1, so context 0's flag is always 0.
105     gain input load of context 0    The gain input register takes ``obs_k`` in every
        inverted                        active cycle of context 0 but count 7, so the
                                        held gain takes it at count 10 instead. Counts
                                        7 and 10 are ``V + 8`` and ``V + 11``, which both
                                        see ``k(n)``. For context 1 the extra loads end
                                        at its count 7, so its copy at count 11 is
                                        unchanged.
112     ``ctx_first[1]`` stuck at 0     The first observation of an RB is always in
                                        context 0, so context 1's flag is always 0.
101     ``weight_re`` reset to 1        Each product, and each update outside an RB's
                                        first observation, reads its own weight in the
                                        cycle before its operand load, so a further read
                                        is never used. It costs power only.
102     ``weight_re`` without           As for 101, with further reads in the cycles
        ``issue_valid``                 without an issue.
======  ==============================  ==================================================

The top draw leaves these survivors.

======  ==============================  ==================================================
Number  Mutant                          Reason
======  ==============================  ==================================================
2       ``new_valid`` of ``u_lane3``    After a core reset that follows the final
        reset to 1                      weights of an RB, lane 3 raises ``res_valid``
                                        for one cycle with the weight of its last
                                        update, and in the reset it writes that weight
                                        to its weight macro. The tracker takes a result
                                        pair only on ``res_valid`` of lane 0 or lane 2,
                                        so the lone strobe is dropped, and the first
                                        observation of the next RB writes every weight
                                        before any read. The tracker's assertion that
                                        both lanes of a pair deliver together fails on
                                        it in the runs reset_core and reset_sweep, but
                                        mutant runs leave assertions out.
100     tracker ``stage_valid`` not     ``track_valid`` is cleared by the reset, so the
        reset                           tracker pipeline drains within 7 cycles of a
                                        core reset, which lasts at least 17. Its last
                                        record words land in the record region of the
                                        analyzed buffer, which no record read reaches
                                        before the next analysis has written all 64
                                        words again.
106     gain sequence counter never     After an RB the counter wraps, and when the gain
        stops                           clock starts again for the next RB it can reach
                                        the ``u_out`` load before ``start``, so
                                        ``u_out`` and ``k_out`` load early. The lanes
                                        take ``obs_u`` only at ``obs_valid`` and
                                        ``obs_k`` only at count 7, by which time
                                        ``u(0)`` and ``k(0)`` have replaced both. A
                                        first observation uses no state of the gain
                                        unit but ``u``, ``lambda``, ``lambda^-1`` and
                                        ``delta``. The gain unit's assertion on the
                                        spacing of starts fails on it in every run with
                                        traffic, but mutant runs leave assertions out.
======  ==============================  ==================================================
