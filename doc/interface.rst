=====================================
Finback-RLC interface specification
=====================================

1. Overview
===========

Finback-RLC compensates NAND read data for neighbor-wordline interference on
eight flash channels. For every 4 KiB column range (32,768 bitlines) of a
channel it requests seven page reads from the channel's flash sequencer, takes
the read data from the channel's PHY, and delivers one page of 4-bit LLRs on a
512-bit AXI4-Stream port. This document gives everything that is seen at the
ports of the top level ``finback_rlc`` and of the channel partition
``rlc_channel``. All times are in cycles of the named clock.

2. Top-level ports
==================

The ports of ``finback_rlc`` are listed below. ``N`` is the channel, 0 to 7.

======================  =====  =========  ========  ============================================
Port                    Dir    Width      Clock     Description
======================  =====  =========  ========  ============================================
``core_clk``            in     1          --        core clock, 1.125 GHz
``core_rst_n``          in     1          async     core reset, active low
``ch_clkN``             in     1          --        PHY clock of channel N, 600 MHz
``ch_rst_nN``           in     1          async     reset of channel N's PHY side, active low
``rxN_data``            in     32         ch_clkN   read data beat
``rxN_valid``           in     1          ch_clkN   beat valid
``cmd_data``            in     64         core_clk  command or configuration packet
``cmd_valid``           in     1          core_clk  packet valid
``cmd_ready``           out    1          core_clk  packet accepted when valid and ready
``req_data``            out    64         core_clk  offset request
``req_valid``           out    1          core_clk  request valid
``req_ready``           in     1          core_clk  request accepted when valid and ready
``llr_tdata``           out    512        core_clk  128 LLRs of one word
``llr_tvalid``          out    1          core_clk  beat valid
``llr_tlast``           out    1          core_clk  last beat of a page (beat 255)
``llr_tid``             out    3          core_clk  channel
``llr_tuser``           out    9          core_clk  range tag [7:0], error flag [8]
``llr_tready``          in     1          core_clk  beat accepted when valid and ready
``scan_clk``            in     1          --        scan shift clock, 100 MHz
``scan_mode``           in     1          static    selects scan_clk for every clock, bypasses reset synchronizers
``scan_en``             in     1          scan_clk  shift enable
``scan_in``             in     72         scan_clk  chain inputs
``scan_out``            out    72         scan_clk  chain outputs
======================  =====  =========  ========  ============================================

Every valid/ready port transfers at a rising edge of ``core_clk`` at which
both valid and ready are high. A valid, once raised, stays high with stable
data until the transfer. A ready may rise and fall at any time.

3. Command packets
==================

Command packets enter on ``cmd_data`` and are decoded in arrival order. The
fields are given in the table below.

===========  ====================================================================
Bits         Field
===========  ====================================================================
[63:60]      opcode: 1 START, 2 CONFIG, every other value is dropped
[59:56]      channel: 0 to 7; 15 broadcasts a CONFIG to every channel
[55:48]      START: range tag. CONFIG: register index
[47:0]       CONFIG: register value. START: ignored
===========  ====================================================================

A dropped packet is accepted and has no effect. Packets with a reserved opcode,
a channel of 8 to 14, or a START to channel 15 are dropped.

A CONFIG writes the staged table set of its channel (every channel for a
broadcast). A START requests the compensation of one range on its channel.
When a START is accepted by its channel, it takes a snapshot of that channel's
staged set. A CONFIG therefore applies to every START of that channel that
arrives after it, and to none that arrived before it.

A channel holds one active range and at most one pending START. A START that
arrives while its channel already has a pending START waits until the active
range has released, and every later packet, for any channel, waits behind it.
``cmd_ready`` falls while packets wait.

4. Configuration registers
==========================

Each channel has the registers below. A write to an index not listed is
dropped. Every register is cleared by the core reset.

=======  ==================  ===========================================================
Index    Register            Value bits
=======  ==================  ===========================================================
0 to 6   offset set k        [8j+7:8j]: signed read-level offset j (j = 0..5) for read k
7        remap table         [2e+1:2e]: group for neighbor pattern e = {n2, n1, n0}
8        LLR table           [4e+3:4e]: LLR for e = {hard bit, group[1:0]}
=======  ==================  ===========================================================

5. Range processing
===================

Reads 0 to 2 of a range are the neighbor-wordline reads and reads 3 to 6 the
re-reads for groups 0 to 3. Each read delivers 1,024 beats of 32 bits. Beat
``b`` of word ``w`` (beat number ``4w + b``) carries bitlines ``128w + 32b`` to
``128w + 32b + 31``, bitline ``128w + 32b + j`` on ``rxN_data[j]``.

For every bitline, with ``nk`` its bit in read k:

* the group is ``g = remap[{n2, n1, n0}]``;
* the hard bit ``h`` is its bit in read ``3 + g``;
* the LLR is ``llr[{h, g}]``.

The tables are those of the range's snapshot. The page carries the LLR of
bitline ``128w + i`` in ``llr_tdata[4i+3:4i]`` of beat ``w``.

6. Offset requests
==================

Each channel requests every read of its range itself, read 0 when the range
becomes active, and read k+1 once the last beat of read k has reached the
core side. A channel has at most one read outstanding. The request fields are
listed below.

===========  ===============================================
Bits         Field
===========  ===============================================
[63:61]      channel
[60:58]      read index, 0 to 6
[57:56]      zero
[55:48]      range tag
[47:0]       offset set of that read index, from the snapshot
===========  ===============================================

Requests of different channels are granted round-robin, one request for each
grant. The order between channels is otherwise free.

7. LLR stream
=============

A page is 256 beats in word order 0 to 255, with ``llr_tlast`` on beat 255,
``llr_tid`` the channel and ``llr_tuser[7:0]`` the range tag on every beat.
``llr_tuser[8]`` is set on every beat of a page whose range saw an error, and
clear on every beat of any other page.

The pages of one channel leave in the order of their STARTs. Pages of
different channels never interleave: the arbiter grants one channel for a
whole page, round-robin among the channels that have a page ready, starting
after the channel granted last. With ``llr_tready`` held high, a page leaves in
256 consecutive cycles once its first beat is out.

An erasure page has every LLR zero and ``llr_tuser[8]`` set.

8. Errors and erasure pages
===========================

* A range aborted by a channel reset (section 9) releases an erasure page.
* A START accepted while its channel's reset is seen in the core domain, or a
  pending START that becomes active while it is seen, releases an erasure page
  and requests no reads.
* A beat that arrives while no read is outstanding on its channel is dropped.
  The error flag is then set on the next page of that channel whose release
  begins after the beat has reached the core domain (at most 8 core cycles
  after the beat's ``ch_clk`` edge). Unexpected beats during a core reset are
  dropped without a flag.

Every accepted START gets exactly one page, unless a core reset intervenes.

9. Resets
=========

Each reset is synchronized on both edges by two flip-flops of the clock that
it resets, in the top and in every partition. The logic behind a port enters
reset, and the port stops accepting and offering transfers, at the same edge:
the second ``core_clk`` edge after ``core_rst_n`` is sampled low. Each reset is
also passed, from its own domain's synchronized copy, into the other domain
of its partition.

9.1 Core reset alone
--------------------

* Every range, pending START, staged set and queued packet, request and LLR
  beat is cleared. No page is sent for a range that was active or pending.
* ``cmd_ready``, ``req_valid`` and ``llr_tvalid`` are low from the edge at which
  the core logic enters reset until it leaves it.
* The PHY sides drop read data. A read in flight when the reset is seen on the
  PHY side, or whose first beat arrives during the reset, is discarded to its
  1,024th beat by the PHY side's framing, also after the reset ends.
* After the reset ends, the first transfer on every port is accepted and
  processed normally. ``cmd_ready`` rises within 4 cycles of ``core_rst_n``
  rising.

9.2 Channel reset alone
-----------------------

* The PHY side of the channel and its FIFO are cleared, and read data is
  dropped while the reset lasts.
* The active range is aborted if its last merge has not been written: it
  requests no more reads, and releases an erasure page. A range already in
  release completes normally with its own data.
* Requests of that channel still queued in the top and not yet offered on
  ``req_data`` are deleted. A request already offered stays offered until it
  is accepted.
* Other channels are not affected.

10. Integration requirements
============================

* ``ch_rst_nN`` must be asserted together with the reset of channel N's PHY and
  flash sequencer, so that no read requested before it is delivered after it.
  While that reset lasts, the controller must accept and discard any request
  for channel N offered on ``req_data``.
* ``core_rst_n`` must also reset the flash sequencers' queues of this block:
  every read whose first beat has not reached the PHY port before
  ``core_rst_n`` rises is cancelled. A read already started is delivered to its
  end and discarded by the block.
* Each reset must be held low for at least 16 ``core_clk`` cycles and 8 cycles
  of the channel's ``ch_clk``, with both clocks running.
* The first beat of a read must arrive no sooner than 8 ``ch_clk`` cycles after
  its request has been accepted on ``req_data``.
* ``scan_mode`` is static in functional operation and held low.

11. Partition ports
===================

The ports of ``rlc_channel`` carry the top's names without the channel number.
Every output comes from a register.

======================  =====  =====  ========  =====================================================
Port                    Dir    Width  Clock     Description
======================  =====  =====  ========  =====================================================
``core_clk``            in     1      --        core clock (after the top's scan mux)
``core_rst_n``          in     1      async     core reset pin
``ch_clk``              in     1      --        PHY clock (after the top's scan mux)
``ch_rst_n``            in     1      async     channel reset pin
``rx_data``             in     32     ch_clk    read data beat
``rx_valid``            in     1      ch_clk    beat valid
``cmd_data``            in     57     core_clk  [56] START (1) or CONFIG (0), [55:0] as the packet
``cmd_valid``           in     1      core_clk  packet for this channel
``cmd_ready``           out    1      core_clk  two-entry skid buffer not full
``req_data``            out    59     core_clk  [58:56] read index, [55:48] tag, [47:0] offsets
``req_valid``           out    1      core_clk  request valid
``req_ready``           in     1      core_clk  request taken by the top's arbiter
``llr_tdata``           out    512    core_clk  LLR word
``llr_tvalid``          out    1      core_clk  output buffer not empty
``llr_tlast``           out    1      core_clk  beat 255
``llr_tuser``           out    9      core_clk  error flag and tag
``llr_tready``          in     1      core_clk  grant and port skid buffer not full
``gb_addr``             out    8      core_clk  group buffer address
``gb_ce``               out    1      core_clk  group buffer chip enable
``gb_we``               out    1      core_clk  group buffer write enable
``gb_wdata``            out    256    core_clk  group fields, bitline i at [2i+1:2i]
``gb_rdata``            in     256    core_clk  group buffer read register
``gb_rcap``             out    1      core_clk  group read register capture enable
``mb_addr``             out    8      core_clk  merged-bit buffer address
``mb_ce``               out    1      core_clk  merged-bit buffer chip enable
``mb_we``               out    1      core_clk  merged-bit buffer write enable
``mb_wdata``            out    128    core_clk  merged bits, bitline i at [i]
``mb_rdata``            in     128    core_clk  merged-bit read register
``mb_rcap``             out    1      core_clk  merged read register capture enable
``scan_mode``           in     1      static    bypasses the reset synchronizers
``scan_en``             in     1      --        shift enable
``scan_in``             in     8      --        chain inputs
``scan_out``            out    8      --        chain outputs
======================  =====  =====  ========  =====================================================

12. Macro buses
===============

The partition drives each SRAM's address, chip enable, write enable and write
data directly from its registers. The top captures the SRAM's read data in a
register beside the macro, clocked when ``gb_rcap`` (``mb_rcap``) was high in
the cycle before the edge, and holds it otherwise.

For one word, with the access issued at edge t:

======  ===============================================================
Edge    Event
======  ===============================================================
t       partition registers address, ``ce`` high, ``we`` low
t+1     SRAM reads; partition raises ``rcap`` for one cycle
t+2     top read register captures the word
t+3     partition registers the new word, address, ``ce`` and ``we`` high
t+4     SRAM writes
======  ===============================================================

Neighbor read 0 writes the group buffer at t+3 without a read. Reads 1 and 2
read and write the group buffer. Each re-read reads the group buffer and reads
and writes the merged-bit buffer. Release reads both buffers at one address a
cycle with ``ce`` held high, and holds the address and, one cycle later, the
read registers while the output buffer is full (``rcap`` low).

13. Scan
========

Chains are stitched after placement. Partition c's chains use
``scan_in[8c+7:8c]`` and ``scan_out[8c+7:8c]``, the top's own chains bits 64 to
71. Chain 7 of each partition holds its ``ch_clk`` flip-flops. The reset
synchronizers are on no chain. Until the chains are stitched, ``scan_out`` is
tied low.
