=====================================
Finback-RLC interface specification
=====================================

1. Overview
===========

Finback-RLC compensates NAND read data for neighbor-wordline interference on
eight flash channels. For every 4 KiB column range (32,768 bitlines) of a
channel it requests seven page reads from the channel's flash sequencer, takes
the read data from the channel's PHY, and delivers one page of 4-bit LLRs on a
512-bit AXI4-Stream port. The top level ``finback_rlc`` contains eight copies
of the channel partition ``rlc_channel``, one for each channel. This document
gives what is seen at the ports of both levels and in the configuration
registers. Times are in cycles of the named clock, and an edge is a rising
edge of that clock.

The output buffer depth ``LLR_BUFFER_DEPTH`` (package ``rlc_pkg``, 1 to 3)
appears in a few rules below. It is the same in every copy of the partition.

2. Top-level ports
==================

The ports of ``finback_rlc`` are listed below. ``N`` is the channel, 0 to 7.

======================  =====  =========  ========  ============================================
Port                    Dir    Width      Clock     Description
======================  =====  =========  ========  ============================================
``core_clk``            in     1          clock     core clock, 1.125 GHz
``core_rst_n``          in     1          async     core reset, active low
``ch_clkN``             in     1          clock     PHY clock of channel N, 600 MHz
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
``scan_clk``            in     1          clock     scan shift clock, 100 MHz
``scan_mode``           in     1          static    selects scan_clk for every clock, bypasses reset synchronizers
``scan_en``             in     1          scan_clk  shift enable
``scan_in``             in     72         scan_clk  chain inputs
``scan_out``            out    72         scan_clk  chain outputs
======================  =====  =========  ========  ============================================

Every valid/ready port transfers at a rising edge of ``core_clk`` at which
both valid and ready are high. A valid, once raised, stays high with stable
data until the transfer. The only exception is a core reset, which lowers the
block's own valid outputs at once (section 9.1). A ready may rise and fall at
any time. The block's valid outputs never depend on its ready inputs in the
same cycle, so the other side may make its ready depend on them.

``rxN_valid`` has no ready. A beat is taken at every ``ch_clkN`` edge at which
``rxN_valid`` is high.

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

The outcome of each combination of opcode and channel is given below. A
dropped packet is accepted and has no effect.

=============  ==========  ============================================================
Opcode         Channel     Outcome
=============  ==========  ============================================================
1 (START)      0 to 7      requests the compensation of one range on that channel
1 (START)      8 to 15     dropped
2 (CONFIG)     0 to 7      writes one register of that channel's staged set (section 4)
2 (CONFIG)     15          writes that register of every channel's staged set
2 (CONFIG)     8 to 14     dropped
0, 3 to 15     any         dropped
=============  ==========  ============================================================

The range tag is carried unchanged to the range's requests and page. Tags
need not be unique.

3.1 Order of packets
--------------------

Packets for one channel take effect in the order in which they were accepted
on ``cmd_data``. A broadcast CONFIG counts as one packet for every channel and
takes its place in each channel's order. The order in which packets for
different channels take effect is free, because nothing at the ports depends
on it apart from the arbitration of sections 6 and 7.

When a START is taken by its channel, it takes a snapshot of that channel's
staged set, as written by every earlier packet for that channel. The range
uses that snapshot for its requests and its LLR mapping, whatever is written
later. A channel holds one active range and at most one pending START. A START
that finds both occupied waits, ahead of every later packet for its channel,
until the pending START becomes active. Packets for other channels may still
be delivered while it waits, until the buffers in front of it are full, and
``cmd_ready`` is then low until the START is taken. How many packets are
accepted behind a waiting START is not specified.

The cases in which packets meet on one channel are listed below, with their
outcome.

================================================================  ================================================================
Case                                                              Outcome
================================================================  ================================================================
CONFIG, then START                                                the START uses the new value
START, then CONFIG                                                the START keeps its snapshot; the CONFIG applies to later STARTs
CONFIG while a START is pending or waiting                        the pending or waiting START keeps its snapshot
two CONFIGs to one register                                       the later value is kept
START to an idle channel                                          the range becomes active at once
START while a range is active, none pending                       the START becomes pending
START while a range is active and a START is pending              the START waits (above)
STARTs in consecutive cycles                                      each is taken in order and gets its own page
START taken while the channel's reset is seen in the core domain  an erasure page (section 8)
================================================================  ================================================================

A pending START becomes active when the last word of the previous range has
entered that channel's output buffer, at which point at most
``LLR_BUFFER_DEPTH`` beats of the previous page remain to be sent. Its
snapshot then becomes the active set.

4. Configuration registers
==========================

Each channel has the staged registers below, written by CONFIG packets.
There is no read path. The offset sets can be observed in the requests of a
range (section 6). A write to an index not listed is accepted and dropped.

=======  ==================  ===========================================================
Index    Register            Value bits
=======  ==================  ===========================================================
0 to 6   offset set k        [8j+7:8j]: signed read-level offset j (j = 0..5) for read k
7        remap table         [2e+1:2e]: group for neighbor pattern e = {n2, n1, n0}
8        LLR table           [4e+3:4e]: LLR for e = {hard bit, group[1:0]}
=======  ==================  ===========================================================

Value bits above a register's width (remap [47:16], LLR [47:32]) are ignored.
Every register is cleared by the core reset and kept through a channel reset.
After a core reset, every offset is 0, every pattern maps to group 0 and every
LLR is 0, so a START with no CONFIG before it gives a normal page of zero LLRs
with the error flag clear.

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
bitline ``128w + i`` in ``llr_tdata[4i+3:4i]`` of beat ``w``. The reference
model in ``model/rlc_model.py`` computes this function, and the vectors in
``tests/cases`` were generated from it.

6. Offset requests
==================

Each channel requests every read of its range itself, read 0 when the range
becomes active, and read k+1 once the last beat of read k has reached the
core side. A read is outstanding from the edge at which its request is
accepted on ``req_data`` to its 1,024th beat at the PHY port. A channel has
at most one read outstanding, and a range requests exactly seven reads, in
order, unless it is aborted (section 9.2). The request fields are listed
below.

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
grant, into a two-entry buffer in front of ``req_data``. A waiting request is
therefore passed by at most seven requests of other channels granted after
it, and by at most nine at ``req_data``. The order between channels is
otherwise free, and after a core reset the first grant may go to any channel.

7. LLR stream
=============

A page is 256 beats in word order 0 to 255, with ``llr_tlast`` on beat 255,
``llr_tid`` the channel and ``llr_tuser[7:0]`` the range tag on every beat.
``llr_tuser[8]`` is set on every beat of a page whose range saw an error, and
clear on every beat of any other page.

The pages of one channel leave in the order of their STARTs. Pages of
different channels never interleave. The arbiter grants one channel for a
whole page, round-robin among the channels that have a page ready, starting
after the channel granted last, so a ready page waits for at most seven other
pages. After a core reset the first grant may go to any channel. The stream
may pause between beats of a page after ``llr_tready`` has been low. With
``llr_tready`` held high, a page leaves in 256 consecutive cycles (511 at
``LLR_BUFFER_DEPTH`` 1) once its first beat is out.

Let cycle L be the cycle in which a page's last beat is on the port, with
cycle k following edge k. The next page is in time when its partition raised its ``llr_tvalid`` (section
11) at edge L-2 or earlier, which every page whose release began before the
previous page's first beat was on the port does. With ``llr_tready`` high
in every cycle from L-2 until the next page's first beat is taken, the
pages are separated by cycles with ``llr_tvalid`` low as follows.

* A page in time follows after exactly one cycle, or two when it is of
  channel 0, 1, 6 or 7, whose beats pass one more register in the block.
* A page whose partition raised ``llr_tvalid`` d edges after edge L-2
  follows d cycles later than a page in time.

After ``llr_tready`` has been low in cycle L-2, the gap can be shorter,
down to none. The block closes a page when it takes the last beat into its
port buffer, where the beat may still wait while the next page is granted.
For example, at ``LLR_BUFFER_DEPTH`` 3, with ``llr_tready`` low only in the
cycle in which beat 254 of a page of channel 4 is on the port, a page of
channel 3 in time follows beat 255 with no cycle of ``llr_tvalid`` low, and
one of channel 7 after one cycle. Order and completeness hold in every case.

The block holds at most two beats that the port has not taken, and for
channels 0, 1, 6 and 7 one more in that register. They are kept in order
through any pattern of ``llr_tready``, and none is dropped or repeated.

An erasure page has every LLR zero and ``llr_tuser[8]`` set.

8. Errors and erasure pages
===========================

Three events are errors. Their outcomes are listed below.

* A range aborted by a channel reset (section 9.2) releases an erasure page.
* A START that its channel takes (section 3.1) while the channel's reset is
  seen in the core domain, or a pending START that becomes active while it is
  seen, releases an erasure page and requests no reads.
* Every request of a channel that is accepted on ``req_data`` arms exactly one
  frame of 1,024 beats on its PHY side, and a request never accepted arms
  none. A request whose channel's reset is seen in the core domain in the
  cycle after its acceptance arms none either, because the controller
  discards it (section 10). A beat that arrives at a frame boundary with no
  frame armed (a stray beat) is dropped. It does not count toward the framing
  of any later read. A beat that follows the 1,024th beat of a read is
  therefore a stray beat even while the core side still counts that read as
  outstanding. It is recorded in the core domain at most 8 core cycles after
  its ``ch_clk`` edge, and sets the error flag on the next page of that
  channel whose release begins after it is recorded. Stray beats recorded
  before one release begins flag that one page.

A range's release begins when its last merge is written, which is after the
last beat of its read 6 has reached the core domain. An erasure page's
release begins when its range is aborted or its START is answered. A stray
beat sent while its channel has no active range and no pending START
therefore flags the page of that channel's next START. Stray beats during a
core reset or during the channel's own reset are dropped without a flag.

Every accepted START gets exactly one page, unless a core reset intervenes.

9. Resets
=========

Each reset is synchronized on both edges by two flip-flops of the clock that
it resets, in the top and in every partition. The logic behind a port enters
reset, and the port stops accepting and offering transfers, at the same edge.
For ``core_rst_n`` sampled low by the synchronizer at edge s, the sequence is
as follows.

======  =================================================================
Edge    Event
======  =================================================================
s       first synchronizer flip-flop samples ``core_rst_n`` low
s+1     synchronized reset asserted; a transfer at this edge still counts
s+2     logic takes its reset values; no port transfers from this edge on
======  =================================================================

A transfer taken at edge s+1 is cleared with the rest of the state. Release
follows the same pattern. For ``core_rst_n`` sampled high at edge r, the
logic runs again from edge r+2, and ``cmd_ready`` rises within 4 cycles of
``core_rst_n`` rising. ``ch_rst_nN`` behaves alike in ``ch_clkN``.

Each reset is also passed into the other domain of its partition, taken from
its own domain's synchronized copy through two flip-flops of the other clock.
The other domain therefore sees a reset from at most 3 cycles of the home
clock plus 3 cycles of its own clock after the pin falls, until at most the
same time after the pin rises. This interval is the crossing window used
below.

9.1 Core reset alone
--------------------

* Every range, pending START, staged set, recorded stray beat and queued
  packet, request and LLR beat is cleared. No page is sent for a range that
  was active or pending.
* ``cmd_ready``, ``req_valid`` and ``llr_tvalid`` are low from the edge at which
  the core logic enters reset until it leaves it. A request that was offered
  is withdrawn, and a page in progress ends without ``llr_tlast``.
* The PHY sides drop read data. A read in flight when the reset is seen on the
  PHY side, or a read accepted on ``req_data`` at edge s+1 or earlier whose
  first beat arrives while the reset is seen there, is discarded to its
  1,024th beat by the PHY side's framing, also after the reset ends. A frame
  that has not started before the edge at which the PHY side leaves the reset
  is disarmed at that edge, because the sequencer has cancelled its read
  (section 10), so a beat at that edge finds no frame armed.
* A beat that arrives during the reset, when no read was outstanding as the
  reset began, is dropped without a flag and starts no framing.
* After the reset ends, the first transfer on every port is accepted and
  processed normally.

9.2 Channel reset alone
-----------------------

* The PHY side of the channel and its FIFO are cleared, the framing count is
  cleared, and read data is dropped while the reset lasts.
* The active range is aborted if its last merge has not been written when
  the reset is seen in the core domain. It requests no more reads and
  releases an erasure page with its own tag. A range already in release
  completes normally with its own data and its error flag clear, unless a
  stray beat flagged it. A range whose last merge is written within the
  crossing window after ``ch_rst_nN`` falls may end either way.
* A START that its channel takes (section 3.1) while the reset is seen in the
  core domain, and a pending START that becomes active while it is seen, are
  answered with an erasure page and request no reads.
* Requests of that channel still queued in the top, and not yet offered on
  ``req_data``, are deleted while the reset is seen in the core domain. A
  request already offered stays offered until it is accepted.
* Other channels, the configuration registers and the order of that
  channel's pages are not affected.

9.3 Both resets
---------------

When ``core_rst_n`` and ``ch_rst_nN`` are asserted together, the outcome is
that of the core reset, and channel N's framing count is cleared as by its
own reset, so no read in flight is discarded after the resets end.

9.4 First access after a reset
------------------------------

After a core reset, a START accepted in the first cycle in which
``cmd_ready`` is high is processed normally. A beat with no read outstanding
that arrives within the crossing window after ``core_rst_n`` rises is dropped,
with or without a flag, and one that arrives after the window is a stray
beat. After a channel reset, a START taken by its channel within the crossing
window after ``ch_rst_nN`` rises gets either an erasure page or a normal page,
and a START taken after the window gets a normal page. It gets exactly one
page in either case. After a channel reset, a beat with no read outstanding
that arrives within the crossing window after ``ch_rst_nN`` rises is dropped,
with or without a flag, and one that arrives after the window is a stray
beat.

10. Integration requirements
============================

The block relies on its surroundings for the rules below.

* ``ch_rst_nN`` must be asserted together with the reset of channel N's PHY and
  flash sequencer, so that no read requested before it is delivered after it.
  While that reset lasts, the controller must accept and discard any request
  for channel N offered on ``req_data``.
* ``core_rst_n`` must also reset the flash sequencers' queues of this block:
  every read whose first beat has not reached the PHY port before
  ``core_rst_n`` rises is cancelled. A read already started is delivered to its
  end and discarded by the block.
* The controller must not execute a request that was withdrawn by a core
  reset without being accepted, and the LLR decoder must discard a page that
  a core reset ended without ``llr_tlast``.
* Each reset must be held low for at least 16 ``core_clk`` cycles and 8 cycles
  of the channel's ``ch_clk``, with both clocks running.
* The first beat of a read must arrive no sooner than 8 ``ch_clk`` cycles after
  its request has been accepted on ``req_data``, because the PHY side needs
  one core cycle and up to 4 ``ch_clk`` cycles to arm the read's frame. No
  beat may arrive while no read is outstanding.
* ``scan_mode`` is static in functional operation and held low.

11. Partition ports
===================

The ports of ``rlc_channel`` carry the top's names without the channel number.
Every output comes from a register. Every input goes straight to a register,
except ``gb_rdata`` and ``mb_rdata``, which feed the merge and LLR logic, and
the ready inputs, which qualify a transfer in the same cycle. The ports are
listed below.

======================  =====  =====  ========  =====================================================
Port                    Dir    Width  Clock     Description
======================  =====  =====  ========  =====================================================
``core_clk``            in     1      clock     core clock (after the top's scan mux)
``core_rst_n``          in     1      async     core reset pin
``ch_clk``              in     1      clock     PHY clock (after the top's scan mux)
``ch_rst_n``            in     1      async     channel reset pin
``rx_data``             in     32     ch_clk    read data beat
``rx_valid``            in     1      ch_clk    beat valid
``cmd_data``            in     57     core_clk  [56] START (1) or CONFIG (0), [55:0] as the packet
``cmd_valid``           in     1      core_clk  packet for this channel
``cmd_ready``           out    1      core_clk  two-entry skid buffer not full
``req_data``            out    59     core_clk  [58:56] read index, [55:48] tag, [47:0] offsets
``req_valid``           out    1      core_clk  request valid
``req_ready``           in     1      core_clk  the top's request slice empty
``req_accepted``        in     1      core_clk  request accepted on the top's ``req_data``
``llr_tdata``           out    512    core_clk  LLR word
``llr_tvalid``          out    1      core_clk  output buffer not empty
``llr_tlast``           out    1      core_clk  beat 255
``llr_tuser``           out    9      core_clk  error flag and tag
``llr_tready``          in     1      core_clk  grant and the top's shared ready (below)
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
``scan_en``             in     1      scan_clk  shift enable
``scan_in``             in     8      scan_clk  chain inputs
``scan_out``            out    8      scan_clk  chain outputs
======================  =====  =====  ========  =====================================================

Sections 3 to 9 apply at the partition with these differences. The top's
decoder delivers only START and CONFIG packets for this channel, with a
broadcast CONFIG delivered to every partition. The top inserts the channel
into ``req_data[63:61]`` and ``llr_tid``. The partition synchronizes both of
its resets itself, so its ports close as in section 9 by its own
synchronizers, which may differ from the top's by one cycle.

A partition's ``llr_tready`` is the AND of two registers of the top, its own
grant and a ready shared by all eight partitions, so it can rise and fall
whether or not ``llr_tvalid`` is high. Its timing is given below, with every
edge a ``core_clk`` edge at the partition's pins.

* The top keeps a registered copy of ``llr_tvalid`` AND NOT the grant, and
  chooses the next grant from these copies, so the partition of a page
  that has just closed is never granted again before it raises
  ``llr_tvalid`` for a new page. The grant rises only while ``llr_tvalid``
  is high, and holds for one page.
* With ``llr_tvalid`` rising at edge v, no page open in the top and no
  other partition ahead in the round-robin order, the grant rises at edge
  v+3 exactly.
* With a page open at edge v+2, the grant rises at the earliest at edge
  c+1, where c is the edge at which the top takes that page's last beat
  into its port buffer, and exactly then if this partition is next in the
  round-robin order. Otherwise it waits for the further pages ahead of it,
  seven at most.
* The grant falls at the edge at which the page's last beat is transferred.
* The shared ready of a cycle is high when, in the cycle before, the head
  of the top's port buffer was empty or was taken at the top's LLR port.
* Partitions 0, 1, 6 and 7 send their beats through a register stage in the
  top, which loads only at edges with the shared ready high. Their beat
  reaches the port buffer at the next such edge after the transfer, and
  those of partitions 2 to 5 at the edge of the transfer.
* The next grant, to any partition, rises at the earliest one edge after
  the page's last beat has reached the port buffer. That is one edge after
  the last transfer for partitions 2 to 5, and at least two for partitions
  0, 1, 6 and 7.

Each partition's requests pass through a one-entry register slice in the
top, the request slice, which offers a request to the top's arbiter from the
edge at which it takes it, one cycle after the request appears at the port.
Its ready is high while it is empty, so it takes at most one request every
two cycles, and the partition's ``req_ready`` is low at least in the cycle
after each transfer. The top raises ``req_accepted`` in the cycle after each
edge at which a request of the channel is accepted on ``req_data``, and the
partition arms its frames (section 8) from these cycles. A channel reset
withdraws the request that the partition is offering and empties that
channel's slice, so a request caught by the reset is dropped on whichever
side of the port it is.

12. Macro buses
===============

The partition drives each SRAM's address, chip enable, write enable and write
data directly from its registers. The top captures the SRAM's read data in a
register beside the macro, clocked when ``gb_rcap`` (``mb_rcap``) was high in
the cycle before the edge, and holds it otherwise. The events for one word,
with the access issued at edge t, are given below.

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
and writes the merged-bit buffer. Words arrive at most one every 4 cycles, so
the next read reaches an SRAM at t+5 at the earliest and a read never meets a
write in the same cycle. Two words of a range that share an address
are 256 words apart.

Release reads both buffers at one address a cycle with ``ce`` held high and
``we`` low. When the partition stalls at an edge (Finback-RLC specification,
section 5), the address is held at that edge and ``rcap`` is low in the
following cycle, so the read registers hold their word at the next edge. No
word is skipped or read twice into the output buffer.

13. Scan
========

Chains are stitched after placement. Partition c's chains use
``scan_in[8c+7:8c]`` and ``scan_out[8c+7:8c]``, the top's own chains bits 64 to
71. Chain 7 of each partition holds its ``ch_clk`` flip-flops. The reset
synchronizers are on no chain. Until the chains are stitched, ``scan_out`` is
tied low.
