.. ============================================================================
.. interface.rst : ports, packets, records and resets of Algieba-BWCA
.. ============================================================================

==========================
Algieba-BWCA interface
==========================

1 Ports
=======

The top level ``bwca`` has these ports. All of them are on the west edge.

================  =====  =====  ==========================================
Port              Dir    Width  Timing
================  =====  =====  ==========================================
clk_core          in     1      core clock, 850 MHz
clk_stream        in     1      stream clock, 500 MHz, asynchronous
rst_core_n        in     1      core reset, low active, asynchronous
rst_stream_n      in     1      stream reset, low active, asynchronous
s_axis_tdata      in     256    clk_stream, input delay 800 ps
s_axis_tkeep      in     32     clk_stream, input delay 800 ps
s_axis_tvalid     in     1      clk_stream, input delay 800 ps
s_axis_tlast      in     1      clk_stream, input delay 800 ps
s_axis_tready     out    1      clk_stream, output delay 900 ps
m_axis_tdata      out    64     clk_stream, output delay 800 ps
m_axis_tvalid     out    1      clk_stream, output delay 800 ps
m_axis_tlast      out    1      clk_stream, output delay 800 ps
m_axis_tready     in     1      clk_stream, input delay 900 ps
scan_en           in     1      0 in mode func, 1 in mode shift
test_mode         in     1      0 in mode func, 1 in mode shift
scan_in           in     32     shift mode
scan_out          out    32     shift mode
================  =====  =====  ==========================================

Both streams follow AXI4-Stream. A beat transfers at a ``clk_stream`` edge at
which ``tvalid`` and ``tready`` are both high. Byte ``k`` of a beat is
``tdata[8k+7:8k]`` and is valid when ``tkeep[k]`` is set. Byte ``32 i + k`` of
a packet is byte ``k`` of its beat ``i``. A packet ends with ``tlast``. Multi-byte
fields are big-endian: the byte with the lowest number is the most significant.

The lane ``bwca_lane`` has these ports, all on its south edge. Every input and
output is registered inside the lane.

================  =====  =====  ==========================================
Port              Dir    Width  Use
================  =====  =====  ==========================================
clk_core          in     1      ungated core clock
rst_core_n        in     1      synchronous reset from the top, low active
lane_clk_en       in     1      enable of the lane's root clock gate
lane_busy         out    1      the lane's pipeline still holds work
cap_we            in     1      capture write
cap_bank          in     1      buffer
cap_half          in     1      macro within the buffer
cap_addr          in     8      capture address
cap_wdata         in     128    four 32-bit samples
obs_valid         in     1      observation start
obs_first         in     1      first observation of an RB
obs_last          in     1      last observation of an RB
obs_bank          in     1      buffer analyzed
obs_index         in     8      resource element 0 to 167
obs_u             in     128    layer samples, layer ``l`` at bits ``32 l``
obs_k             in     160    gain vector, ``k_l`` at bits ``40 l``
                                (real and imaginary mantissa of 18
                                bits, then the 4-bit shift)
res_valid         out    1      final weight strobe
res_element       out    3      element slot ``j``
res_layer         out    2      layer ``l``
res_weight        out    46     final weight, real part in bits 22:0
scan_en           in     1      scan shift enable
test_mode         in     1      test mode
scan_in           in     3      scan chain inputs
scan_out          out    3      scan chain outputs
================  =====  =====  ==========================================

2 Input packets
===============

Every packet starts with the eCPRI common header and the eCPRI ID fields.

=======  =============================  =====================================
Bytes    Field                          Accepted value
=======  =============================  =====================================
0        revision, reserved, C          0x10
1        message type                   0x00 U-plane, 0x02 C-plane,
                                        0x40 configuration
2-3      payload size                   packet length minus 4
4-5      eAxC ID (ecpriPcid/Rtcid)      see each type
6-7      sequence ID                    not checked
=======  =============================  =====================================

2.1 U-plane section
-------------------

A U-plane packet carries one PRB (12 REs) of one symbol of one stream. It is 44
bytes long, two beats, with a payload size of 40. eAxC ID 0 to 3 is layer
``l``, and 32 to 63 is element ``e = eAxC - 32``.

=======  =============================  =====================================
Bytes    Field                          Accepted value
=======  =============================  =====================================
8        dataDirection,                 0x10
         payloadVersion, filterIndex
9        frameId                        not checked
10-11    subframeId, slotId, symbolId   symbolId (bits 5:0 of byte 11) is the
                                        expected symbol
12-14    sectionId, rb, symInc,         not checked
         startPrbu
15       numPrbu                        1
16       udCompParam                    bits 7:4 zero, exponent in bits 3:0,
                                        at most 7
17-43    24 mantissas of 9 bits         I0, Q0, I1, Q1 ... I11, Q11
=======  =============================  =====================================

The 27 mantissa bytes form a 216-bit string, most significant bit first.
Mantissa ``m`` is bits ``9m`` to ``9m + 8`` of it, counting from the first bit,
as a two's complement number. The decompressed 16-bit sample is the mantissa
sign-extended and shifted left by the exponent.

2.2 C-plane section with beamforming weights
--------------------------------------------

A C-plane packet carries the configured weights of one layer for all 32
elements, in section type 1 with section extension type 1 and uncompressed
16-bit weights. It is 156 bytes long, five beats, with a payload size of 152.
Its eAxC ID is the layer, 0 to 3.

=======  =============================  =====================================
Bytes    Field                          Accepted value
=======  =============================  =====================================
8        dataDirection,                 0x10
         payloadVersion, filterIndex
9-11     frameId, subframeId, slotId,   not checked
         startSymbolId
12       numberOfSections               1
13       sectionType                    1
14-15    udCompHdr, reserved            not checked
16-18    sectionId, rb, symInc,         not checked
         startPrbc
19       numPrbc                        1
20-21    reMask, numSymbol              numSymbol (bits 3:0 of byte 21) 14
22-23    ef, beamId                     ef (bit 7 of byte 22) 1
24       ef, extType                    0x01
25       extLen                         33
26       bfwCompHdr                     0x00 (16-bit, no compression)
27-154   weights                        element ``e`` at bytes ``27 + 4e``:
                                        I (16 bits) then Q (16 bits)
155      padding                        not checked
=======  =============================  =====================================

2.3 Configuration packet
------------------------

A configuration packet is 28 bytes long, one beat, with a payload size of 24.

=======  =============================  =====================================
Bytes    Field                          Accepted value
=======  =============================  =====================================
4-5      configuration address          0x0000
8-9      rb_tag                         any
10-11    reserved                       0x0000
12-15    lambda, UQ1.17                 65536 to 131072
16-19    lambda^-1, UQ2.15              32768 to 65536
20-23    delta, Q5.20                   1 to 33554431
24-25    t_pass                         any
26-27    t_warn                         any
=======  =============================  =====================================

The block uses ``lambda`` and ``lambda^-1`` as written. The host must keep them
each other's reciprocal.

2.4 Packet order and errors
---------------------------

An RB is 508 data packets in this order: the C-plane packets of layers 0 to 3,
then for each symbol 0 to 13 the U-plane packets of layers 0 to 3 and of
elements 0 to 31. Configuration packets may stand anywhere between packets.
A C-plane packet of layer 0 starts a fill, which completes with the U-plane
packet of symbol 13, element 31. A fill needs a FREE buffer, and ingest stalls
until one is free.

Packets are split at ``tlast`` only. The beat after a ``tlast`` is taken as the
header of the next packet, whatever came before it, and every header field of
sections 2.1 to 2.3 is checked on that beat. A data packet is the next
expected one when its message type and eAxC ID, and for a U-plane packet its
symbolId, are those of the next packet in the order above. A U-plane packet
with the wrong symbolId is therefore out of order, with the same outcome as a
packet in the wrong place.

A packet is malformed when any accepted value above is not met, when its
message type is none of the three, when its length differs from its payload
size plus 4, when ``tkeep`` is not all ones on a beat other than the last, or
when the last beat's ``tkeep`` is not the contiguous run of low bytes that the
length gives. A packet whose ``tlast`` comes early ends there, and the next
beat is a new header. A packet whose ``tlast`` comes late is found malformed at
the first beat past its length, keeps every beat up to its ``tlast`` and is one
malformed packet. A configuration packet without ``tlast`` on its one beat is
malformed at its first beat. The outcomes are these, taken in this order.

=============================================  ================================
Case                                           Outcome
=============================================  ================================
Malformed first beat                           dropped and counted, and a fill
                                               in progress is discarded
Configuration packet                           applied, also during a fill
C-plane layer 0 during a fill                  the fill is discarded and
                                               counted, and the packet starts
                                               a new fill
C-plane layer 0 with no fill in progress       starts a fill
Next expected data packet                      accepted
Other data packet during a fill                dropped and counted, and the
                                               fill is discarded
Other data packet with no fill in progress     dropped and counted
Malformed later beat of an accepted packet     dropped and counted, and the
                                               fill is discarded
=============================================  ================================

Every packet dropped under these rules is counted once. A C-plane layer 0 that
restarts a fill and then fails at a later beat is counted once, for the
restart, and the fill that it started is discarded too. A gap in the packet
order is found by the packet that follows it. When the missing packet was the
last of an RB, that packet is the next RB's C-plane layer 0, so only the broken
RB is lost. The error count is a 16-bit counter that saturates at 65535 and is
cleared by a core reset. It appears in every record header. Packets that ingest
ignores after a stream reset are not counted (section 4).

2.5 Shared resources
--------------------

Where requests meet on one resource, the outcomes are these.

=============================================  ================================
Requests                                       Outcome
=============================================  ================================
Ingest writes and record reads on one          record reads win, and ingest
layer-capture macro                            waits a cycle
C-plane writes and tracker reads on the        tracker reads win, and ingest
configured-weight macro                        waits
Configuration packet during an RB's analysis   writes the current configuration,
                                               never the analyzed buffer's set
Gain reads and tracker writes on one           never meet, because the last
layer-capture macro                            gain read precedes the first
                                               tracker write
=============================================  ================================

3 Records
=========

Each RB gives 32 records, one per element, in element order, each of five
64-bit beats with ``tlast`` on the fifth. The header beat is this.

=======  ==============================================================
Bits     Field
=======  ==============================================================
15:0     rb_tag of the RB's configuration set
23:16    element 0 to 31
25:24    element grade
31:26    zero
47:32    RB count since the core reset, the first RB being 0
63:48    error count after the RB's last packet, counting no later packet
=======  ==============================================================

The RB count advances only for RBs that are analyzed, so a discarded fill does
not advance it, and it wraps at 2^16. Beats 1 to 4 are the scored results of
layers 0 to 3.

=======  ==============================================================
Bits     Field
=======  ==============================================================
22:0     final weight, real part, Q2.20
45:23    final weight, imaginary part, Q2.20
61:46    err_pow
63:62    grade
=======  ==============================================================

4 Resets
========

The resets act at the ports as follows. The minimum length of each is 20 ns
with both clocks running.

==================  ==============================  ==============================
Reset               Stream input ``s_axis``         Record output ``m_axis``
==================  ==============================  ==============================
rst_stream_n alone  ``tready`` low from the         ``tvalid`` low from the
                    reset's assertion and high      assertion. The record not
                    again from the sixth            wholly sent is sent again
                    ``clk_stream`` edge after its   whole after release.
                    release, or the seventh when
                    the release falls close to an
                    edge. Packets queued and
                    being received and the RB
                    being filled are discarded,
                    and input is ignored until
                    the next C-plane layer 0.
rst_core_n alone    No beat is accepted from the    A record whose first beat was
                    fourth ``clk_stream`` edge      offered by the fourth
                    after the assertion, and beats  ``clk_stream`` edge after the
                    accepted before it are          assertion is completed unless
                    discarded.                      a stream reset cuts it, and
                                                    all other records are dropped.
both                ``tready`` low                  ``tvalid`` low
==================  ==============================  ==============================

The core reset reaches the stream side through a two-flop synchronizer whose
input path is bounded to one core period, so the stream side sees it at the
second edge after the assertion, or at the third when the path is long or the
first flop resolves late. In zero-delay simulation the stream side always sees
it at the second edge, so no beat is accepted from the third edge and only a
record offered by the third edge completes.

The analysis of a FULL or ANALYZING buffer goes on through a stream reset, and
its records wait for the stream side. A record that was wholly accepted before a
stream reset is not sent again. After a reset ends, each port accepts or offers
a transfer from the first cycle in which it shows ready or valid.

After a stream reset, ingest ignores input until a packet whose first beat has
message type 0x02 and eAxC ID 0 arrives, and it drops the packets before it
without counting them. That packet is checked as usual, so it either starts a
fill or is counted. Configuration packets are checked, counted when malformed
and applied during this time, because a resent RB starts with its
configuration packet. A stream reset changes neither the error count nor the
RB count, and a packet counted at its first beat stays counted when a stream
reset cuts it. When a stream reset discards a fill, the current configuration
returns to its value at the start of that fill.

A core reset ends this state and leaves none of its own. After a core reset,
the first beat accepted is taken as the header of a packet, and every data
packet before the first C-plane layer 0 is counted as section 2.4 gives. When
both resets overlap, data packets before the first C-plane layer 0 may be
ignored or counted, following the reset that ends last in the core domain. The
error count and the RB count restart from 0, and the configuration from its
defaults.
