.. ============================================================================
.. integration.rst : notes for chip integration of Algieba-BWCA
.. ============================================================================

===============================
Algieba-BWCA integration notes
===============================

1 Block
=======

Algieba-BWCA is a hard block of the instrument ASIC, placed twice, once for
each 32-element subarray. Each copy is self-contained: it has its own two
clocks, two resets, two AXI4-Stream ports and scan ports, and it takes its
configuration in band on the ingest stream. The ports and their behaviour are
given in the interface description, and the function and schedule in the
specification.

2 Clocks and resets
===================

The block needs the clocks below. They may be unrelated in phase and
frequency ratio, because every path between them is a synchronized crossing.

==========  ==========  =============  ===========  =========================
Clock       Period      Setup margin   Hold margin  Source
==========  ==========  =============  ===========  =========================
clk_core    1.176 ns    30 ps          8 ps         chip core clock
clk_stream  2.000 ns    60 ps          8 ps         capture-memory controller
==========  ==========  =============  ===========  =========================

Each reset must be held low for at least 20 ns with both clocks running. A
reset asserted while a clock is stopped takes effect in that domain only when
its clock runs again. The block comes out of reset idle, with its lanes' and
gain unit's clocks gated, and it needs no configuration packet before the first
RB, because each configuration set starts at the defaults of the
specification, section 3.2.

3 Port timing
=============

The port budgets are set by the adjacent capture-memory controller and are
the ones the block is signed off with. All pins are on the west edge of the
block, on M4 and M6.

================  =====  ==============  ==============  ====================
Port group        Dir    Clock           Delay outside   Drive or load
================  =====  ==============  ==============  ====================
s_axis_t*         in     clk_stream      800 ps          BUFx4_ASAP7_75t_R
s_axis_tready     out    clk_stream      900 ps          5 fF
m_axis_t*         out    clk_stream      800 ps          5 fF
m_axis_tready     in     clk_stream      900 ps          BUFx4_ASAP7_75t_R
scan_in           in     clk_core or     40% of period   BUFx4_ASAP7_75t_R
                         clk_stream
scan_out          out    clk_core or     40% of period   5 fF
                         clk_stream
================  =====  ==============  ==============  ====================

``scan_en`` and ``test_mode`` are static in each mode and must be held low in
function mode.

4 Test
======

Scan is full mux-D scan in 32 chains of at most 512 flops, shifted at
100 MHz with ``scan_en = 1`` and ``test_mode = 1``. Chains 0 to 27 are
clocked by ``clk_core`` and chains 28 to 31 by ``clk_stream``. In
``test_mode`` the reset synchronizers pass the pin resets directly, and every
clock gate is open. ASAP7's scan flop has an inverting output, so a chain
inverts the pattern once for each flop.

5 Power
=======

The standard cells are signed off at the power of the sustained workload
(back-to-back RBs), and the macros at the assumptions below, which rest on
the typical-only macro views and are estimates.

===================  =======  ==============  ======================
Macro                Count    Power each      Note
===================  =======  ==============  ======================
fakeram_256x128      18       3.0 mW          active
fakeram_256x64       1        1.5 mW
fakeregfile_32x46    4        1.5 mW          inside the lanes
===================  =======  ==============  ======================

The static IR drop limit is shared between the levels: 1.0% inside the lane
and 2.0% at the top, 3% in all. The top's supply pins are its M9 straps, so
the chip grid must feed every strap. The specification's idle target is a
standard-cell power, with clocks running and no traffic, of at most 15% of the
workload's. The measured figures, and which of them are still open, are in the
README.

6 Hand-off views
================

The hand-off views of each level are its GDS, LEF, Liberty at the slow,
typical and fast corners, netlist, SPEF and the SDC of each mode. They are
built by make from a clean checkout, and the README lists which of them exist
at the present state of the layout and which checks they have passed.
