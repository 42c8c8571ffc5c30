.. ============================================================================
.. integration.rst : notes for chip integration of Algieba-BWCA
.. ============================================================================

===============================
Algieba-BWCA integration notes
===============================

1 Block
=======

Algieba-BWCA is a hard block of the instrument ASIC. Each instance is
self-contained: it has its own two clocks, two resets, two AXI4-Stream ports
and scan ports, and it takes its configuration in band on the ingest stream.
The block is built in two levels, the top ``bwca`` and the element lane
``bwca_lane``, which is hardened once and placed four times inside the top
(``u_lane0`` to ``u_lane3``). The chip sees only the top. The ports and their
behaviour are given in the interface description, and the function and
schedule in the specification.

The figures below come from the release build of 2026-12-27, which ran
``make signoff`` from a clean checkout with an empty build folder (run
record "Release 1.0", section 2): the frozen levels' sign-off runs of that
build, ``make check-flat-timing`` on their outputs, and the hand-off views
that ``make views`` wrote from its routed databases. Figures of the
kit-update ECO design name their own runs.

Release 1.0 (commit e53acf1) is the last design whose four levels are laid
out and signed off. Main holds the gain unit repair of design review L-45
to L-47, which changes the top's gain unit and the lane's weight update
and widens the lane to 64.368 x 170.37 um. Of main, only the frozen lane is
signed off (README); its top and the kit-update ECO of both levels are not,
so the top's figures below are release 1.0's and the lane's outline and
views differ from it.

2 Ports and budgets
===================

All 396 pins of the top are on its west edge, on M4 and M6. Every input is
signed off with a ``BUFx4_ASAP7_75t_R`` driver, clocks included, and every
output with a load of 5 fF. The budgets below are the delays outside the
block that the block is signed off with, in picoseconds.

================================  =====  ============  ============  ============
Ports                             Dir    Clock         Function      Shift
                                                       max / min     max / min
================================  =====  ============  ============  ============
s_axis_tdata, s_axis_tkeep,       in     clk_stream    800 / 800     4000 / 0
s_axis_tvalid, s_axis_tlast
s_axis_tready                     out    clk_stream    900 / 0       4000 / 0
m_axis_tdata, m_axis_tvalid,      out    clk_stream    800 / 0       4000 / 0
m_axis_tlast
m_axis_tready                     in     clk_stream    900 / 900     4000 / 0
scan_en, test_mode                in     none          static        static
scan_in[27:0]                     in     clk_core      471 / 0       4000 / 0
scan_out[27:0]                    out    clk_core      471 / 0       4000 / 0
scan_in[31:28]                    in     clk_stream    800 / 0       4000 / 0
scan_out[31:28]                   out    clk_stream    800 / 0       4000 / 0
rst_core_n, rst_stream_n          in     none          1176 to the   1176 to the
                                                       registers     registers
================================  =====  ============  ============  ============

Each delay counts from the clock's arrival at the block's registers, taken at
their mean over the clock tree, and not from the clock pin. Seen from the
pins, the chip's budget is the delay in the table plus the block's mean
insertion delay of that clock (section 3). For example, ``s_axis_tdata``
changes 800 ps plus 209 ps after the ``clk_stream`` edge at the block's pin
at the SS corner, where 209 ps is the mean arrival of the top's sign-off run.
The reset pins have a maximum delay of one core period to the registers and
no hold check. ``scan_en`` and ``test_mode`` are static in each mode, low in
function mode and high in shift mode. Sign-off sets them so by case analysis,
so no path from them is timed and they have no budget.

The kit's transition limit of 320 ps holds at every pin, the lane's pins
included. The lane's Liberty views carry no limit of their own, so a design
that places the lane must set one, as the top's mode SDCs do with
``set_max_transition 320`` on the whole design.

3 Clocks
========

The block needs the two clocks below. They may be unrelated in phase and
frequency ratio, because every path between them is a synchronized crossing,
bounded to 1176 ps without clock latency and with no hold check.

==========  ========  =======  ====================  ====================
Clock       Function  Shift    Uncertainty in        Source
                               function, setup/hold
==========  ========  =======  ====================  ====================
clk_core    1.176 ns  10 ns    30 / 8 ps             chip core clock
clk_stream  2.000 ns  10 ns    60 / 8 ps             capture-memory
                                                     controller
==========  ========  =======  ====================  ====================

Shift uses 60 ps of setup and 8 ps of hold uncertainty on both clocks. The
insertion delay of each clock from the block's pin to its sinks is given
below from the frozen hand-off views of the release build (``make
views``, 2026-12-27; their clock reports, with the mode ``func`` SDC and
the extracted SPEF). Min and
max are the early and late latencies over all sinks, the macros' clock pins
included, and the spread is their difference. The mean is the sign-off
runs' mean arrival at the registers, which is the reference of the port
budgets.

============  ==========  ======  ======  ======  ======  =========
Level         Clock       Corner  Min     Max     Spread  Mean
============  ==========  ======  ======  ======  ======  =========
bwca_lane     clk_core    SS      285.4   422.3   136.9   371
                          TT      217.4   317.0   99.6    276
                          FF      179.7   258.4   78.7    223
bwca          clk_core    SS      545.7   833.7   288.0   742
                          TT      415.0   637.4   222.4   560
                          FF      343.2   532.6   189.4   459
bwca          clk_stream  SS      158.7   239.6   80.9    209
                          TT      118.8   183.3   64.5    157
                          FF      97.0    152.3   55.2    129
============  ==========  ======  ======  ======  ======  =========

All figures are rising-edge latencies in picoseconds. The top's
``clk_core`` minimum is that of a memory's clock pin
(``u_layer_mem1``) and its maximum that of a tracker register
(``u_tracker.config_s2[62]``). The top's slow view gives its registers'
insertion as 157.0 / 651.4 / 785.5 ps (min / mean / max, ``clk_stream``
registers included) and its memories' as 570.4 to 582.7 ps
(``bwca_insertion_slow.txt``). Measured flat across both levels, the core
clock skew (the spread of the registers' mean arrivals) is 64.2 ps at SS,
56.0 ps at TT and 59.0 ps at FF, against the specification's 80 ps
(``make check-flat-timing`` in the release build, on its frozen sign-off
runs' outputs). On the kit-update ECO design of the same build it is
69.2 ps at SS, 67.4 ps at TT and 71.2 ps at FF (the same check on both ECO
levels' sign-off outputs), and the ECO top's slow view gives its registers
158.6 / 662.3 / 800.4 ps of insertion.

The registers that face the ports are held within 5% of the period of the
mean (58.8 ps for ``clk_core``, 100 ps for ``clk_stream``). In the top's
sign-off run of the release build they stand within 35.7 ps at SS, and the
lane's within 12.1 ps in its own run.

4 Resets
========

Each reset pin is low active. It asserts its own domain asynchronously and
is released through a two-flop reset synchronizer in that domain. The other
domain sees it through a two-flop synchronizer of the reset state, at its own
clock edges.

============  ==========  ==================================================
Reset         Domain      Minimum length
============  ==========  ==================================================
rst_core_n    clk_core    20 ns with both clocks running (17 core periods)
rst_stream_n  clk_stream  20 ns with both clocks running (10 stream periods)
============  ==========  ==================================================

A reset asserted while a clock is stopped reaches the other domain only when
that domain's clock runs again. The block comes out of reset idle, with its
lanes' and gain unit's clocks gated, and it needs no configuration packet
before the first RB, because each configuration set starts at the defaults of
the specification, section 3.2. In ``test_mode`` both pins reach the domain
resets directly, bypassing the synchronizers, and they must be held static
while the chains shift.

5 Test
======

Scan is full mux-D scan in 32 chains, shifted at 100 MHz on both clocks with
``scan_en = 1`` and ``test_mode = 1``. In ``test_mode`` every clock gate is
open. ASAP7's scan flop has an inverting output, so a chain inverts the
pattern once for each flop. The chains of the top's routed run are these.

=======  ==========  ======  ==============================================
Chains   Clock       Flops   Path
=======  ==========  ======  ==============================================
0-11     clk_core    457     top flops and one lane chain each, chains
                             0-2 through ``u_lane0``, 3-5 ``u_lane1``,
                             6-8 ``u_lane2`` and 9-11 ``u_lane3``
12-26    clk_core    457     top flops
27       clk_core    439     top flops
28       clk_stream  376     top flops
29-31    clk_stream  377     top flops
=======  ==========  ======  ==============================================

The lane's own chains hold 446, 446 and 447 flops. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. The scan ports are timed as given in
section 2. The four reset synchronizer flops have no scan twin and are not
in any chain.

6 Power grid
============

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V at the TT corner
(0.63 V at SS). The top's supply pins are its M9 straps, so the chip grid
must feed every strap.

=========  ===============================  ==========================  =========
Level      Supply pins                      Grid                        Pin
                                                                        shapes
=========  ===============================  ==========================  =========
bwca       M9 straps, 1.6 um at 21.6 um     M1/M2 rails, M5 and M6 at   16 VDD,
                                            5.4 um, M7 at 10.8 um, M8   16 VSS
                                            and M9 at 21.6 um
bwca_lane  M6 straps, 0.288 um at 5.4 um    M1/M2 rails, M5 and M6 at   31 VDD,
                                            5.4 um                      32 VSS
=========  ===============================  ==========================  =========

The top's M7 straps cross the lane row and meet the lanes' M6 pins.

7 Power and IR drop
===================

The block is signed off at the power of the sustained workload (back-to-back
RBs, run ``test=workload``, mode ``func``, TT corner). In the release
build's sign-off runs the top takes 156.5 mW, of which the four lanes take
32.8 mW each, the top's three memories 14.8 mW and the top's own standard
cells 10.4 mW. The lane's standard cells take 6.0 mW.

The static IR drop limit is shared between the levels: 1.0% inside the lane
and 2.0% at the top, 3% in all from the top's M9 pins to a cell in a lane.
Each level is analyzed with ideal supplies at its own pins.

=========  =======  ===========================  ===========================
Level      Limit    VDD                          VSS
=========  =======  ===========================  ===========================
bwca       2.0%     1.53% (10.7 mV) at u_lane2   1.43% (9.98 mV) at u_lane0
bwca_lane  1.0%     0.66% (4.61 mV) at the       0.57% (3.99 mV) at the
                    clock buffer of capture      clock buffer of capture
                    memory ``u_cap_b0_h1``       memory ``u_cap_b0_h0``
=========  =======  ===========================  ===========================

Added up, the two levels reach 2.19% on VDD and 2.00% on VSS, within the
3% from the top's pins to a lane's cells (the release build's sign-off
runs of both levels). The kit-update ECO design reads 1.54% at the top and
0.66% in the lane (README, ECO design column).

Every macro is counted with the power of its own Liberty at the workload's
activity plus a fixed figure added to each instance (``power.macro_mw`` of
the sign-off configurations). The memory views are typical only, and their
Liberty power is that of a generated model, so the figures below are
estimates. Each lane is counted with its own run, so the four lanes' macros
carry the same figures.

======================================  ==================  ========  =======  =====
Instance                                Macro               Liberty   Added    Used
                                                            mW        mW       mW
======================================  ==================  ========  =======  =====
u_layer_mem0.u_macro                    fakeram_256x128     2.42      3.0      5.42
u_layer_mem1.u_macro                    fakeram_256x128     2.42      3.0      5.42
u_weight_mem.u_macro                    fakeram_256x64      2.41      1.5      3.91
u_lane0/u_capture.u_cap_b0_h0.u_macro   fakeram_256x128     2.24      3.0      5.24
u_lane0/u_capture.u_cap_b0_h1.u_macro   fakeram_256x128     2.24      3.0      5.24
u_lane0/u_capture.u_cap_b1_h0.u_macro   fakeram_256x128     2.24      3.0      5.24
u_lane0/u_capture.u_cap_b1_h1.u_macro   fakeram_256x128     2.24      3.0      5.24
u_lane0/u_weights.u_macro               fakeregfile_32x46   4.39      1.5      5.89
u_lane1/u_capture.u_cap_b0_h0.u_macro   fakeram_256x128     2.24      3.0      5.24
u_lane1/u_capture.u_cap_b0_h1.u_macro   fakeram_256x128     2.24      3.0      5.24
u_lane1/u_capture.u_cap_b1_h0.u_macro   fakeram_256x128     2.24      3.0      5.24
u_lane1/u_capture.u_cap_b1_h1.u_macro   fakeram_256x128     2.24      3.0      5.24
u_lane1/u_weights.u_macro               fakeregfile_32x46   4.39      1.5      5.89
u_lane2/u_capture.u_cap_b0_h0.u_macro   fakeram_256x128     2.24      3.0      5.24
u_lane2/u_capture.u_cap_b0_h1.u_macro   fakeram_256x128     2.24      3.0      5.24
u_lane2/u_capture.u_cap_b1_h0.u_macro   fakeram_256x128     2.24      3.0      5.24
u_lane2/u_capture.u_cap_b1_h1.u_macro   fakeram_256x128     2.24      3.0      5.24
u_lane2/u_weights.u_macro               fakeregfile_32x46   4.39      1.5      5.89
u_lane3/u_capture.u_cap_b0_h0.u_macro   fakeram_256x128     2.24      3.0      5.24
u_lane3/u_capture.u_cap_b0_h1.u_macro   fakeram_256x128     2.24      3.0      5.24
u_lane3/u_capture.u_cap_b1_h0.u_macro   fakeram_256x128     2.24      3.0      5.24
u_lane3/u_capture.u_cap_b1_h1.u_macro   fakeram_256x128     2.24      3.0      5.24
u_lane3/u_weights.u_macro               fakeregfile_32x46   4.39      1.5      5.89
======================================  ==================  ========  =======  =====

The 23 macros take 122.2 mW in all, 78% of the block's power. The Liberty
column is each instance's power in the per-instance report of the release
build's sign-off runs,
and the added column is the macro power of each level's sign-off limits.

The specification's idle target is a standard-cell power, with clocks running
and no traffic, of at most 15% of the workload's. The measured figures, and
which of them are still open, are in the README.
8 Hand-off views
================

Each level is handed off as the files below, which ``make views`` writes into
``build/views/<level>/`` from the level's routed database. The sizes are those
of the release build's views (2026-12-27), which took 2 min 12 s for the
lane and 5 min 36 s for the top.

=========================  =======================================  ========  ========
File                       Contents                                 Top       Lane
=========================  =======================================  ========  ========
LEVEL.gds                  layout, the top with the lanes merged    107.5 MB  24.0 MB
LEVEL.lef                  abstract, obstructions over used layers  70 kB     75 kB
LEVEL_slow.lib             timing model, SS corner                  305 kB    312 kB
LEVEL_typical.lib          timing model, TT corner                  305 kB    312 kB
LEVEL_fast.lib             timing model, FF corner                  305 kB    312 kB
LEVEL.v                    netlist, the lanes as instances          6.7 MB    1.8 MB
LEVEL_slow.spef            parasitics for the SS corner             95.4 MB   29.8 MB
LEVEL_typical.spef         parasitics for the TT corner             95.4 MB   29.8 MB
LEVEL_fast.spef            parasitics for the FF corner             95.4 MB   29.8 MB
LEVEL_func.sdc             constraints of mode ``func``             149 kB    212 kB
LEVEL_shift.sdc            constraints of mode ``shift``            1.9 MB    207 kB
LEVEL_clocks_CORNER.rpt    clock insertion delay, section 3         5 kB      5 kB
=========================  =======================================  ========  ========

Each timing model is written in its own session with only its corner's
libraries loaded, so that the fast model does not take the slow delays. The
models are written from the implementation constraints without any driving
cell, because a driver on the clock port would otherwise be added to every
arc. ``scan_en`` and ``test_mode`` are timed as ordinary inputs in them, so
each model covers both modes. The top's models are built on the lanes' models
of the same corner.

ASAP7 has one set of extraction rules, with a single process corner, so the
three SPEF files of a level are copies of one extraction and are identical.
The corners differ only in their cell libraries. The netlist of the top
instantiates ``bwca_lane``, so a flat analysis reads the lane's netlist and
SPEF with the top's.

The mode SDC files are the sign-off constraints of section 2 written out by
the timer after it has read them on the routed level with propagated clocks.
They source nothing and name no installation path or environment variable.
Each port delay that counts from the mean clock arrival is written with the
register that stands nearest that mean as ``-reference_pin``. ``make views``
reads each SDC again in a fresh ``sta`` session with only the slow
libraries and the netlist, and fails on any error or warning from that read
and on any ``source``, installation path or environment reference in the
text. ``make test-views-sdc`` shows that this check rejects the lane's
source SDC and a copy that names a port the netlist lacks. The top's shift
SDC is the largest file, because its reset bound lists every register pin
that it ends at.

``VIEWS_VARIANT = eco`` writes the views of the kit-update ECO into
``build/views_eco/`` with the ECO's extraction rules. ``VIEWS_LANE_INPUT``,
``VIEWS_TOP_INPUT`` and ``VIEWS_DIR`` set the input results folders and the
output folder of any other variant.

