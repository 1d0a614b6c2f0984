===========================
Finback-RLC specification
===========================

1. Design
=========

Finback-RLC is the neighbor-wordline read-level compensator of an enterprise
SSD controller. It serves eight NAND flash channels and delivers a 4-bit LLR
for every bitline of a 4 KiB column range. The design is built in the ASAP7
kit at a 1.125 GHz core clock, in two levels. The channel partition
``rlc_channel`` serves one channel and is hardened once and placed eight times
(``u_channel0`` to ``u_channel7``). The top ``finback_rlc`` contains the eight
partitions, the sixteen SRAMs with their read registers, the command decoder,
the offset-request arbiter and the LLR arbiter. The controller's 16 channels
use two such blocks.

The behaviour at the ports and registers is specified in the Finback-RLC
interface specification, which is binding where it is more precise than this
document. The main figures of the design are listed below.

===============================  ===============================================
Figure                           Value
===============================  ===============================================
Core clock                       1.125 GHz (888.9 ps)
PHY clocks                       8 x 600 MHz (1,666.7 ps), asynchronous
Range                            32,768 bitlines, 256 words of 128
Reads per range                  7 of 1,024 beats of 32 bits
LLR port                         512 bits, one word of 128 LLRs a beat
SRAMs                            8 x 256x256 and 8 x 256x128, at the top
Instances (estimate)             25,000 per partition, 17,000 at the top
Instances as placed (13.1)       26,815 per partition, 30,446 at the top
Cell ceiling (sign-off limits)   50,000 per partition, 34,000 at the top
===============================  ===============================================

2. Range processing
===================

A partition requests every read of a range itself and keeps at most one read
outstanding, requesting the next when the last beat of the previous one has
arrived. No read data can therefore arrive that the partition has not asked
for, the PHY port needs no back-pressure, and a reset can leave at most one
read in flight. The PHY side frames reads by counting 1,024 beats. Words
arrive in address order 0 to 255 within every read.

A range passes through the phases below.

===================  =================================  ===================================================
Phase                Trigger                            Work per word
===================  =================================  ===================================================
Idle                 a START is active                  the START's snapshot of the tables becomes the active set
Requests             range active                       read k+1 is requested when the last beat of read k has arrived
Neighbor read 0      words of read 0                    the group field of each bitline is written to ``{0, n0}``
Neighbor read 1      words of read 1                    the group field is read and rewritten to ``{n1, n0}``
Neighbor read 2      words of read 2                    the group field is read and rewritten to ``remap[{n2, n1, n0}]``
Re-read g            words of read 3+g                  the merged bit is rewritten to the re-read bit where the group is g
Release              last merge of read 6 written       both buffers are read at one word a cycle and mapped to LLRs
===================  =================================  ===================================================

The remap table has 8 entries of 2 bits and the LLR table 8 entries of 4 bits.
The seven offset sets hold six signed 8-bit read-level offsets each, so a set
of tables is 384 bits. Each partition holds three sets: the staged set written
by CONFIG packets, the pending set taken by a pending START, and the active
set of the range in progress. A START takes a snapshot of the staged set when
it is accepted. The pending set becomes active when the previous range's last
word has entered the output buffer, so the last words of a range are never
mapped with the next range's table.

3. Data rates
=============

A PHY delivers one 32-bit beat per ``ch_clk`` cycle, so a 128-bit word takes
4 x 1,666.7 ps = 6.67 ns, or 7.5 core cycles. The core side pops one beat
per cycle from the crossing FIFO and merges a word every 4 cycles at most,
which is the read-modify-write schedule of section 4. The core side therefore
drains the FIFO 1.9 times faster than the PHY fills it. The read side sees
the write pointer about 3 core cycles (about 1.6 beats) after a write, so no
more than about 3 of the FIFO's 8 entries are ever occupied (an estimate),
and the write side never finds it full.

The time taken by one range follows from these rates, as listed below.

==============================  ==============================  ==============
Quantity                        Derivation                      Value
==============================  ==============================  ==============
One read at the PHY port        1,024 x 1,666.7 ps              1.71 us
Read data of a range            7 reads                         11.9 us
Release of one page             256 core cycles                 0.23 us
LLR port share of 8 channels    8 x 0.23 us in 11.9 us          15% at most
Longest wait for the LLR grant  7 pages x 256 cycles            1.6 us
==============================  ==============================  ==============

The sequencer's latency for each request adds to the range time and is
outside the block. The LLR port is idle most of the time, but a page that
waits for the grant also holds back its channel's next range, which starts
only after the release.

4. Memories and the read-modify-write schedule
==============================================

Each channel has the two single-port SRAMs below, instantiated at the top
through wrappers. Both macros are 84 um tall.

==================  ======================  ======================  ============  ============
Buffer              Macro                   Wrapper                 Contents      Size (um)
==================  ======================  ======================  ============  ============
Group buffer        ``fakeram7_256x256``    ``rlc_sram_256x256``    2 bits x 128  33.25 x 84
Merged-bit buffer   ``fakeram_256x128``     ``rlc_sram_256x128``    1 bit x 128   16.72 x 84
==================  ======================  ======================  ============  ============

Each wrapper gates the macro's clock with its chip enable, because the macro's
Liberty charges 1.345 pJ on every clock edge (about 3 mW at 1.125 GHz
ungated). The read data is registered in the top beside each macro, in the
register banks ``rlc_read_register``. The partition drives the macro inputs
directly from its own registers and receives the registered read data, and
no other stage is placed on these buses.

The kit's behavioral models of these macros OR the write data into the stored
word, so the project uses its own word-replacing models in every simulation
and names them in the macro entries of its sign-off configurations. Memory
contents are unknown at power-up. Read 0 writes every group field without
reading it, and every merged bit is written in its group's re-read before
release, so no unknown value reaches an output.

The schedule of one word is given in the interface specification, section
12. The partition issues the access at edge t, the SRAM reads the word at
t+1, the top read register captures it at t+2, the partition registers the
new word at t+3, and the SRAM writes it at t+4.

The turnaround from issue to write is 4 core cycles, within the 6 that the
specification allows, and leaves the buses without added stages. The read and
the write of one word reach the SRAM 3 edges apart. The packer forms at most
one word every 4 cycles, so the next read is issued at t+4 at the earliest and
reaches the SRAM at t+5, one edge after the write. Read and write slots
therefore never collide and no bypass is needed. Two words of a range that
share an address are 256 words apart, so a read never meets a pending write to
its own address. The first release read is issued after the last merge has
been written, and the next range's first write comes after the last release
read.

5. Release pipeline and output buffer
=====================================

During release the partition reads both buffers at one address a cycle. The
read data reaches the top register two edges after issue, the partition maps
it to 128 LLRs, and the 512-bit word is written into the output buffer one
edge later. The output buffer depth ``LLR_BUFFER_DEPTH`` is the design's
sizing parameter, 2 words as planned and 1 to 3 accepted. It is a constant of
the package ``rlc_pkg`` and is never overridden at an instance.

Back-pressure freezes the pipeline instead of dropping words. The SRAM stage
is never frozen, because its chip enable stays high through the release and
the macro reads the address register's word at every edge. The stall is
therefore decided in the cycle before the address register, by the rule
below.

* With ``occ`` the output buffer occupancy in the cycle before edge e,
  ``occ_next = occ + write(e) - pop(e)``, where ``pop(e)`` comes from the
  ready input in the same cycle.
* ``stall(e) = occ_next + 1 > LLR_BUFFER_DEPTH`` holds the address register at
  edge e. The chip enable stays high, so the SRAM reads the same word again.
* A registered copy of the stall holds the top read registers (``rcap`` low)
  and suppresses the output buffer write one edge later. The held word is
  written one edge after that.

With a stall at edge e only, and address x in the address register, the
output buffer receives the words below. No word is lost or repeated.

======  ==========================
Edge    Output buffer write
======  ==========================
e       word x-2
e+1     none
e+2     word x-1
e+3     word x
======  ==========================

The release rate at each depth, with the decoder always ready, follows from
the rule. At depth 1 a write makes ``occ_next`` 1, which stalls the next
address, so a word leaves every second cycle. At depth 2 the occupancy stays
at 1 with a write and a pop at every edge, and no stall is raised. The cycle
model ``model/release_model.py`` gives the figures below, counted from the
first to the last beat of a page inclusive.

=======  ===================  =======================  =======================
Depth    Words a cycle        First to last beat       Port time a page
=======  ===================  =======================  =======================
1        1/2                  511 cycles               512 cycles
2        1                    256 cycles               256 cycles
3        1                    256 cycles               256 cycles
=======  ===================  =======================  =======================

Depth 1 does not meet the release target of 256 cycles. Depth 3 adds about
520 flip-flops for each partition, and its gain is that a one-cycle drop of
ready raises no stall. Depth 2 is the planned value. With ready toggling
every cycle, every depth gives 511 cycles.

6. Top
======

The command decoder takes 64-bit packets through a two-entry skid buffer and
delivers them over one common 57-bit bus with a valid for each partition. A
packet leaves the decoder once every partition that it addresses has taken
it into its skid buffer. A START that waits in a partition therefore holds
back the common bus only when a further packet for that partition finds the
skid buffer full.

Every valid/ready interface between the levels transfers at an edge where
both valid and ready are high, and every receiver's ready comes from a
register. The partition's command input is a two-entry skid buffer, so a
transfer sent in the cycle after ready falls is still taken. The request
slices hold one request, and the LLR chain moves with its ready (section
6.3). A ready input qualifies the transfer in the same cycle and is not
registered first.

The request arbiter grants the eight partitions round-robin, one request per
grant, and inserts the channel number into ``req_data[63:61]``. It takes each
partition's requests from a register slice in the top (``u_req_slice0`` to
``u_req_slice7``, module ``rlc_slice``) that stands in the channel's link box
(section 10), so the wire to the north band and the pick start from a
register. The slice holds one request of 59 bits. Its ready is high while it
is empty, so it takes a request at most every second cycle. A channel keeps
one read outstanding and requests the next only after the last of 1,024
beats has arrived, about 1,920 core cycles later, so the halved rate costs
nothing. The slice holds 60 flops, against 121 for a two-entry skid buffer
of the same width. It adds one cycle to every request and is emptied by the
core reset and by its own channel's reset.

6.1 LLR chain
-------------

The eight LLR streams meet in a distributed AND-OR chain. Each column has a
link (``u_llr_link0`` to ``u_llr_link7``) in its link box (section 10.2),
which gates its partition's word with the partition's grant and ORs it into
a 523-bit bus. Links 0 to 3 chain eastward and links 7 to 4 westward, and
the two buses meet at the port buffer in the north band, so no more than
523 wires cross any point of the die. The bus carries the fields below.

=========  ========  ==========================================================
Bits       Field     Driven by the granted link
=========  ========  ==========================================================
[511:0]    data      ``llr_tdata`` AND the link's grant
[512]      last      ``llr_tlast`` AND the link's grant
[521:513]  user      ``llr_tuser`` AND the link's grant
[522]      beat      the link's transfer, grant AND ready AND ``llr_tvalid``
=========  ========  ==========================================================

The word fields are gated by the registered grant alone. A partition's
``llr_tvalid`` leaves its pin as late as its data, so it drives only the
beat bit and stays off the 522-bit gating. The granted partition's word is
therefore on the bus in every cycle of its page, and only the beat bit marks
a transfer.

Links 1 and 6 register their bus output (parameter ``REGISTER_STAGE`` of
``rlc_llr_link``), so the stage lies inside their link boxes and under
their fences. The stage loads only at an edge at which its enable
(``stage_ready``) is high, and holds its word and beat bit otherwise. The
enable is a ready copy of its own, loading the same next state as the
link's ready copy (section 6.3), so the two are equal in every cycle out of
reset. The ready copy that builds the partition's ``llr_tready`` therefore
drives only that AND gate and the beat bit, and not the 523 selects of the
stage. The enable has no reset, because synthesis merges two registers
with the same input and the same reset into one. The stage's beat bit is
cleared by the core reset, and its 522 word bits have no reset. During a
core reset the next state of every ready copy is high from the second edge
on, since the port buffer's head is then empty, so the stage loads the bus,
which carries no grant and is all zero. The stage and the head therefore
hold zeros within four edges of the reset, and no unknown word reaches the
LLR port when the core leaves reset. The end links 0 and 7 are built
without a bus input (parameter ``UPSTREAM`` low), so their output is their
own column's word and no constant enters the chain.

With a partition's transfer at edge e and ready high in the cycle after e,
its beat crosses the links below and is written into the port buffer at the
edge in the last column. With ready low in that cycle, a staged beat is
written at the next edge with ready high.

=========  ===========================  =========================  ==========
Partition  First cycle                  Second cycle               Written
=========  ===========================  =========================  ==========
0          links 0 and 1 to the stage   links 2 and 3 to the port  e+1
1          link 1 to the stage          links 2 and 3 to the port  e+1
2          links 2 and 3 to the port    none                       e
3          link 3 to the port           none                       e
4          link 4 to the port           none                       e
5          links 5 and 4 to the port    none                       e
6          link 6 to the stage          links 5 and 4 to the port  e+1
7          links 7 and 6 to the stage   links 5 and 4 to the port  e+1
=========  ===========================  =========================  ==========

No path of the chain crosses more than two link boxes in a cycle. Before the
stage, run T7b missed setup at SS by 128.9 ps on 308 endpoints. Partition
7's ``llr_tdata`` left its pin 328.9 ps after the partition's clock at
450.8 ps and crossed the gating of links 7, 6, 5 and 4 (187, 115, 139 and
85 ps), two wire buffers and the head's 2:1 select into the port buffer in
one cycle. The paths of the chain are estimated below from that path. Each
slack is run T7b's plus the delay of the parts that the path no longer
has, less the delay of the parts that it adds. Run T7b reported only the
west chain, so links 0 to 3 are taken as the mirror image of links 7 to 4.
A stage is taken to capture with the head's clock at 646.2 ps, earlier
than any other top register of run T7b (654.1 to 804.3 ps), and so
pessimistically for a path into a stage.

========================  ================================  =======================================  ==========
Path                      Worst case                        Against run T7b's path                   Slack
========================  ================================  =======================================  ==========
Partition to port buffer  partition 5 or 2, two links       links 7 and 6 removed, -302 ps           +173 ps
Partition to stage        partition 7 or 0, two links       links 5 and 4 removed, -224 ps           +95 ps
                                                            (the north-band wire not counted)
Stage to port buffer      stage 6 or 1, two links           launched 217 ps earlier                  +88 ps
Beat and last bits        partition 5 or 2, into the        as partition to port buffer, plus        +113 ps
                          arbiter's next state              about 60 ps of gates
Valid copy                link register to the next grant   the request slices' path of run T7b      met
========================  ================================  =======================================  ==========

A stage is taken to launch at 804.3 ps, the latest top register of run
T7b, with 60 ps from clock to output at SS, so its word reaches link 5 at
864.3 ps, against 1,081.7 ps (450.8 + 328.9 + 187 + 115) in run T7b's
path. The beat bit crosses an AND of grant, ready and valid in its link,
and in the arbiter the OR of the two buses, the AND with ``port_ready``
and the last bit, and the next-state gates of the grant and of the head
and spare valids, about three gates more than the word bits, which cross
only the head's select. The valid copy path has the structure of the
request slices' path, a register in the link box, a wire to the north band
and a round-robin pick, which had no failing endpoint in run T7b. The
worst path of the chain is thus a stage path at about +88 ps. These
figures are estimates until the next routed run of the top.

6.2 LLR arbiter
---------------

The LLR arbiter grants one partition for a whole page, round-robin among
the partitions with a page ready, starting after the partition granted
last. Each link keeps its own copy of its grant in a register beside its
partition. The arbiter sets it with a one-cycle grant start, a register
output, so the gating starts at a local register and the wire from the
arbiter at the north centre takes a whole cycle. The first placement of the
top, with the grant in the centre only, missed setup by 698 ps on this loop.
The link clears its grant at the edge at which its partition transfers the
page's last beat, judged from the partition's own ``llr_tvalid`` and
``llr_tlast`` wires, so no late wire crosses the die twice.

The arbiter keeps a page open from its grant start until it takes the
page's last beat, in a cycle with its own ready copy high and the beat and
last bits high on either bus. The partitions' ``llr_tvalid`` and
``llr_tlast`` wires do not take part in this. A grant starts only in a cycle
with no page open, and so only after every beat of the previous page has
been taken. The beats of two pages therefore never meet in the chain,
although the beats of partitions 0, 1, 6 and 7 are taken a cycle later than
those of partitions 2 to 5, or later still while ready is low.

The next grant is chosen from a registered copy of each partition's valid,
held in its link box. The copy loads ``llr_tvalid`` AND NOT the link's
grant, so it is low while the link holds its grant and in the cycle after
the grant falls. A valid sampled during a page therefore never chooses the
same partition again once the page closes. A copy that followed
``llr_tvalid`` alone would still be high in the cycle after the last
transfer, and would re-grant a partition with no page whenever no other
page was ready, holding the stream until that partition's next range. The
arbiter's round-robin choice is registered as well (``next_grant``), and
the grant start is that register while no page is open.

With ``llr_tvalid`` rising at edge v, the copy is set at edge v+1 and the
choice at edge v+2, the grant start is high in cycle v+2, and the link's
grant rises at edge v+3. This holds exactly when no page is open in cycle
v+2 and no other partition is ahead of it in the round-robin order. While a
page is open, the grant start waits for the cycle after the arbiter takes
the page's last beat. With the last beat of a page transferred at edge e,
``llr_tready`` held high and the next page ready in time (below), the next
page follows as listed below.

===================================  ================  ====================
Event                                After a page of   After a page of
                                     partitions 2-5    partitions 0,1,6,7
===================================  ================  ====================
Last beat written into the port      e                 e+1
buffer, page closed
Grant start high                     cycle after e     cycle after e+1
Next link's grant set                e+1               e+2
Next page's first transfer           e+2               e+3
===================================  ================  ====================

The last beat is on the LLR port in the cycle after the edge at which it
is written into the port buffer, called cycle L here. The next page is in
time when its partition raised ``llr_tvalid`` at edge L-2 or earlier, which
a page whose release began before the previous page's first beat was on
the port always does. With ``llr_tready`` high from cycle L-2 until the
next page's first beat is taken, pages in time are separated at the port
by exactly one cycle with ``llr_tvalid`` low, or two when the second page
is of partitions 0, 1, 6 or 7, whose first beat passes a stage. For every
edge later than L-2 the gap is one cycle longer.

With ``llr_tready`` low in cycle L-2 the gap can be shorter, down to none.
A page closes when the arbiter takes its last beat, which may then still
wait in the port buffer, so the next grant overlaps the draining. At
``LLR_BUFFER_DEPTH`` 3, with ``llr_tready`` low for one cycle while beat 254
of a page of partition 4 is on the port, beat 255 goes into the spare and
the page closes with two beats in the port buffer. A page of partition 3
then follows beat 255 with no cycle of ``llr_tvalid`` low, and a page of
partition 7 after one.

6.3 LLR port buffer and flow control
------------------------------------

The chain moves in lockstep with one ready. Every link holds a ready
register, links 1 and 6 a second one as their stage's enable (section 6.1),
and the arbiter a copy (``port_ready``). All eleven load the same next
state at the same edge. The core reset sets the ready registers and
``port_ready``, and the stage enables load the next state, which is high
in reset, so every copy holds the same value in every cycle. A partition's
``llr_tready`` is its link's grant AND ready, two registers beside the
partition and one gate. In a cycle with ready high, a granted partition
with ``llr_tvalid`` high transfers a beat, the stages of links 1 and 6 load
their bus input, and the arbiter takes the beat at its inputs if the beat
bit is set. In a cycle with ready low nothing in the chain moves. The
partitions see ``llr_tready`` low, the stages hold, and the arbiter takes
nothing.

The port buffer in the north band holds two words of 525 bits, the bus's
522 word bits and ``llr_tid``, in a head register that drives the LLR port
and one spare behind it, as in the skid buffer ``rlc_skid``. ``llr_tid`` is
the arbiter's last granted channel, which changes only at a grant start,
after every beat of the previous page has been taken. Ready follows the
rule below, in which the head is free when it is empty or is taken at the
port in the current cycle.

* ``ready_next = !head_valid | llr_tready``

The top's ``llr_tready`` input thus reaches the next state of the eleven
copies, spread over the die, and the enable of the 525-bit head in the same
cycle. If one copy missed setup the copies would differ, and the chain
would drop or repeat beats instead of merely slowing down. Its budget and
the route to the farthest copy are given in section 9.

A beat that is taken goes into the head when the head is free and into the
spare otherwise, and a free head takes the spare first. The spare loads the
bus in every cycle with ready high, and the head in every cycle in which it
is free, so the enables of the 525-bit registers come from registers and
``llr_tready`` and never from the beat bit or a partition's valid.

The depth follows from the round trip of the ready. Let ready be high in
cycle k. The arbiter can take one beat at edge k+1, straight from a
partition or from a stage. If the head is full and not taken in cycle k,
that beat goes into the spare, and ready is low in cycle k+1, so nothing is
taken until the head is free again. Ready is high in cycle k only if the
head was free in cycle k-1, and the spare was then emptied at edge k, so
the spare is empty in every cycle with ready high and every beat taken finds
room. A stage adds a cycle to the path of partitions 0, 1, 6 and 7 but not
to this round trip, because it moves only when the arbiter takes. Two words
therefore suffice for every partition. The first version of this change
let the stages load at every edge, and its port buffer needed four words to
hold the beats still in flight when ready fell (section 14).

Every beat is taken exactly once. A partition transfers only in a cycle
with ready high. A beat of partitions 2 to 5 is taken at the edge of its
transfer. A beat of partitions 0, 1, 6 and 7 enters its stage at the edge of
its transfer and is taken at the next edge with ready high, which is also
the edge at which the stage loads its next content. While ready is low the
stage presents the same beat in every cycle, and the arbiter does not take
it.

Pages stay apart. A link clears its grant at the edge of its page's last
transfer, and the arbiter closes the page at the edge at which it takes the
last beat, which for partitions 0, 1, 6 and 7 comes one or more edges later.
At that edge the stage loads a bus with no beat, because no link on its side
holds a grant. The next grant starts in the following cycle, so the next
page's first transfer comes at least two edges after the page closed.

A core reset clears the links' grants and valid copies, the stages' beat
bits, the arbiter's open page and the port buffer, and sets the ready
copies. The stages load the empty bus during the reset (section 6.1), so
the LLR port's word outputs are zero when the core leaves it. A page in
progress ends without ``llr_tlast``. A channel reset does not reach the chain, whose
registers take the core reset alone. A range already in release completes
its page, and an aborted range releases a whole erasure page (interface
specification, section 9.2), so the chain carries only whole pages.

The cycle model ``model/llr_chain_model.py`` runs the release pipeline of
section 5, the links with their valid copies, the arbiter's registered
choice, the stages and the port buffer together. Its figures for one page
are listed below, with the port cycles counted from the first to the last
beat inclusive.

==================  ===============  ===============  ===============  =========
Partitions          ``llr_tready``   ``llr_tready``   ``llr_tready``   Largest
                    high             low one cycle    toggling         occupancy
==================  ===============  ===============  ===============  =========
2 to 5              256 cycles       257 cycles       511 cycles       2
0, 1, 6, 7          256 cycles       257 cycles       511 cycles       2
==================  ===============  ===============  ===============  =========

Under random ``llr_tready`` the occupancy reaches 2 and never more, the
stages hold beats while ready is low, and every page arrives whole and in
order. The model also gives the grant three edges after ``llr_tvalid``
rises for a lone page and for a page that follows it hundreds of cycles
later, the page gaps of section 6.2, and the re-grant of a lone page's
partition when the valid copies are not masked by the grant. The two
stages and their enables add 2 x 524 flops to the top, and the port buffer
keeps its 2 x 525. The eight valid copies moved from the arbiter to the
links. Their effect on the scan chains and the link boxes is given in
sections 7.2 and 10.2.

7. Clocks, resets and modes
===========================

The design has the clocks below. The SDC clock names are those in the table,
and the mode names are ``func`` and ``shift``.

========================  ============  =======================  ===================================  ======
Clock                     Period        Setup / hold uncert.     Sinks                                Mode
========================  ============  =======================  ===================================  ======
``core_clk``              888.9 ps      27 / 8 ps                top and partition cores, SRAMs       func
``ch_clk0``-``ch_clk7``   1,666.7 ps    50 / 8 ps                one partition's PHY side each        func
``scan_clk``              10 ns         200 / 8 ps               every tree                           shift
========================  ============  =======================  ===================================  ======

Clock multiplexers at the top, behind the wrapper ``rlc_clock_mux``, select
``scan_clk`` for ``core_clk`` and for each ``ch_clk`` when ``scan_mode`` is
high. In a partition the ``shift`` mode defines ``scan_clk`` on both its
``core_clk`` and ``ch_clk`` pins. The crossings between ``core_clk`` and
``ch_clkN`` use a Gray-pointer asynchronous FIFO of 8 entries of 32 bits and
two-flop synchronizers behind the wrapper ``rlc_sync``. They are bounded by
``set_max_delay -ignore_clock_latency`` of one core period with the hold
check cut, and never by clock groups.

7.1 Resets
----------

Each domain has its own reset, ``core_rst_n`` and ``ch_rst_n0`` to
``ch_rst_n7``. The flip-flops use synchronous reset, because no ASAP7 scan
flop has an asynchronous one. Both edges of every reset pass through two
flip-flops of the clock that it resets, in the top and in every partition,
behind the wrapper ``rlc_reset_sync``. The synchronizers are kept off the scan
chains and are bypassed by ``scan_mode``. The ports are gated by the same
synchronized reset, so a port closes at the edge at which the logic behind it
enters reset. Asynchronous assertion was rejected because it would stop ports while
the logic behind them was still running. Each reset is also passed into the
other domain of its partition, taken from the home domain's synchronized
reset. Either reset clears both pointer pairs of that channel's FIFO, and
writes and reads stay disabled until both sides are out of reset.

What a reset of one domain alone does is summarized below. The port-level
rules are in the interface specification, section 9.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Own domain
     - Other domain
   * - ``core_rst_n``
     - clears every range, pending START, staged set, recorded stray beat
       and queue, and closes the command, request and LLR ports
     - each PHY side drops data, discards to its 1,024th beat a read in
       flight or one accepted before the reset whose first beat arrives
       during it, and disarms a frame not started when it leaves the reset
   * - ``ch_rst_nN``
     - clears channel N's PHY side, FIFO and framing count
     - aborts the channel's range unless its last merge is written, answers
       STARTs with an erasure page, deletes queued requests and arms no frame
       for a request accepted meanwhile

The PHY side frames reads by a request toggle. The top registers a pulse for
each channel, ``req_accepted``, in the cycle after a request of that channel
is accepted on ``req_data``. Each pulse flips a toggle register in the
partition, unless the channel's reset is seen in the core domain, because the
controller discards such a request. The toggle is synchronized into
``ch_clk``, and each change arms exactly one frame. A beat at a frame
boundary with nothing armed is a stray beat, dropped and not counted. The
toggle is cleared only while both resets are seen, so neither reset alone
looks like a request. Because the frame is armed from the acceptance, a
request that a core reset withdraws while it waits in the top or on
``req_data`` arms nothing.

The core reset does not block the pulse, so a request accepted at the edge at
which the reset is asserted arms its frame even though the core's record of
it is cleared at once. A read whose first beat arrives while the PHY side
sees the core reset is discarded to its 1,024th beat instead of being framed
as the next range's read 0. The sequencers cancel every read whose first
beat has not arrived before ``core_rst_n`` rises (interface specification,
section 10), so the PHY side disarms a frame that has not started when it
leaves the core reset, and a beat at that edge finds no frame armed. A stray
beat never starts a frame, so it cannot leave the count mid-frame for a
later core reset to misread.

7.2 Scan
--------

Full scan uses ASAP7 ``SDFHx1`` flops, swapped in after synthesis and
stitched after placement. Clock gates are ASAP7 ``ICGx*`` cells behind the
wrapper ``rlc_clock_gate``, with the test enable on ``scan_en``. They gate the
read registers, the output buffer, the packer, the write-data registers and
the configuration registers. The chains are listed below.

================  ========  =============================  ===============================  ===================
Level             Chains    Ports                          Contents                         Flops a chain (est.)
================  ========  =============================  ===============================  ===================
Partition c       8         ``scan_in/out[8c+7:8c]``       chains 0-6 ``core_clk``,         about 340
                                                           chain 7 ``ch_clk`` flops
Top               8         ``scan_in/out[71:64]``         read registers, request slices,  754 to 755
                                                           LLR stages and port buffer,
                                                           decoder and arbiters
================  ========  =============================  ===============================  ===================

No chain changes clock domain, and none may exceed 800 flops. The top's
estimate is dominated by the read registers (8 x 384 flops), the LLR port
buffer (2 x 525 flops) and the LLR register stages with their enables
(2 x 524 flops). The request slices add 8 x 60 flops.

Run T7's chains held 683 to 684 flops each, 5,468 in all, of the 5,488
flops at synthesis, because 20 stay off the chains. The LLR register stages
add 2 x 523 flops, which with the two-entry request slices of run T7 would
give 6,514 flops on the chains, or about 815 a chain. The single-entry
request slices of section 6 save 8 x 61 flops. The top's synthesis then
gave 6,046 flops, of which 6,026 went on the chains. The stage enables of
section 6.1 add two flops, and the valid copies move from the arbiter to
the links without changing the count, so the top synthesized to 6,048
flops, 6,028 on the chains. The request acceptance register of section 7.1
adds eight flops, so the top now synthesizes to 6,056 flops, and its
placement stitched 6,038 of them, 754 to 755 a chain, within the 800-flop
limit.

8. Clock tree plan
==================

``core_clk`` must reach every register of both levels within 600 ps at the
slow corner with its 5% late derate, and with 100 ps of skew across all
sinks, SRAM clock pins included. The budget is 270 ps from the port to the
partition clock pins and 250 ps inside a partition. The top tree is scheduled
as the sink groups below.

========================  ===================  ========================
Sink group                Target (ss)          With 5% late derate
========================  ===================  ========================
Partition flops           500 to 540 ps        525 to 567 ps
SRAM clock pins           450 to 470 ps        473 to 494 ps
Read registers            520 to 540 ps        546 to 567 ps
Other top registers       500 to 540 ps        525 to 567 ps
========================  ===================  ========================

The nominal partition flop, at 270 + 250 = 520 ps, reaches 546 ps with the
derate, which leaves about 50 ps for the difference between a partition's
timing views and its routed layout. The latest sink reaches 567 ps. The sinks
span from about 450 to 540 ps, 90 ps in all. The partition flops of all eight
copies lie within 40 ps of each other.

The SRAM clock pins are clocked about 60 ps before the partition flops. That
covers most of the macro's 50 ps hold requirement (55 ps with the 10% derate
of a typical-only view) on the partition's address and write data. The read
registers are clocked 0 to 20 ps after the partition flops, so data launched
from them does not race the partition's later capture clock at the fast
corner. The partition's internal insertion is taken from its timing views,
and the project's own script measures skew and insertion flat across both
levels.

``ch_clk`` must reach its registers within 350 ps with 80 ps of skew. The PHY
port budget counts from the clock edge at the pin, because the PHY launches
the data on the same ``ch_clk`` that enters the block. The insertion to the
receive registers is therefore paid in hold on ``rx_data``, and the receive
registers are placed at the south edge on a short branch (section 9).

The top's ``core_clk`` is distributed by hand. The clock multiplexer at the
port drives one BUFx24 feed for each sink group, and each feed drives an
H-tree of BUFx24 to its sinks, with taps at the centres of the sinks that
they serve. The partition tree runs along the top of the partition row to
the eight clock pins, and the SRAM-gate, read-gate and other-register trees
run along the top of the SRAM row. The other registers hang on eight column
leaves, one at each link box, and only the local trees below the leaves and
below the read-register clock gates are left to the tree builder. The trunk
nets are globally routed at twice the width and spacing. Before detailed
routing the rule's width on M4 and M5 is set back to the layers' default,
because wide wires there broke the kit's rectangle-only rule at their vias,
which the router could not clear (run T9). Narrow legs on M4 and M5 spread
the read and other groups by about 135 ps on global routes (run T10b), so
the trunk rule is still open. The schedule's delay
buffers stand in front of the feeds, so each group moves as a whole. The
partition branch is never delayed, because its pins have their own
270 ps: the partition flops are the schedule's reference, and the other
groups are delayed to their offsets from it. The first round gives each
other branch one buffer, which unloads the multiplexer and moves the
reference earlier, and the later rounds count from the reference as it
then stands (run T14). The partition tree's last taps drive four
partition pins each. The ``core_clk`` port stands on the north edge above
the partition tree's root, and the multiplexer's output gate and the
partition branch's feed, root and taps are SLVT, the only SLVT cells of
the top (run T16). The
placement estimate cannot see the wide trunks (it put the partition pins
110 ps late), so the schedule is set again on the global routes in a stage
of its own.

As built, the routed partition's ``core_clk`` reaches its flops 214 to 216 ps
after its pin at SS, within the 250 ps share. At the global route of run T11
(trial X5, critical nets routed resistance-aware) the groups lie as follows
(SS, late arrival, partition flops counted with the partition's insertion
of 228.3 ps from its slow view). These are global-route estimates, and the
top has not yet been routed to the end on this RTL.

========================  =====================  =====================  =====================  =====================
Sink group                Run T9, global route   Run T11, global route  Run T14, global route  Run T16, global route
========================  =====================  =====================  =====================  =====================
Partition flops           555.1 to 557.2 ps      522.0 to 523.2 ps      497.7 to 506.7 ps      452.9 to 462.8 ps
SRAM clock pins           542.1 to 589.0 ps      486.4 to 490.1 ps      457.8 to 474.7 ps      393.3 to 412.1 ps
Read registers            583.8 to 605.0 ps      495.6 to 514.7 ps      505.6 to 522.5 ps      469.8 to 491.0 ps
Other top registers       564.2 to 624.0 ps      501.5 to 545.5 ps      484.3 to 519.4 ps      437.0 to 477.9 ps
========================  =====================  =====================  =====================  =====================

In run T16 the partition pins are reached 224.6 to 234.5 ps after the
port, within the 270 ps, and the latest register at 491.0 ps; the SRAM
clock pins come 49.5 ps before the partition flops on average, as
planned, but the read registers came 11 ps after their target, so the
skew over the groups is 97.7 ps, against 100 ps allowed flat.

Run T17 is the first top of this RTL routed to the end (no router
violation), on the same tree and schedule. On its extracted routes,
before any ECO (a probe at SS), the partition pins are reached 231.6 to
249.5 ps after the port, the SRAM clock pins lie at 398.4 to 413.8 ps,
the read registers at 477.5 to 514.7 ps and the other registers at
456.3 to 493.5 ps: 116.3 ps over the groups, which misses the 100 ps
allowed flat. The schedule aims each group's mean at its offset, so the
read group's own spread (37 ps: the merged-buffer registers about 13 ps
after the group-buffer ones, and column 7's group-buffer registers about
27 ps after the other columns') adds to the 60 ps between the SRAM and
read offsets. The schedule has to bound the groups' extremes instead.
Column 7's group-buffer registers hang behind a balance buffer that the
tree builder added (their clock gate's pin at 398.1 ps, against 363.5 to
372.9 ps in columns 0 to 6). Flat timing of the same layout (run X8)
gives the same 116.3 ps over all core_clk sinks, 514.7 ps of insertion
and 250.7 ps to the partition pins. The SRAM pins' hold slack at FF was at
least 31.1 ps, so the global route stage now adds one more delay buffer
(about 20 ps) in front of the SRAM feed: on run T17's schedule that gave
411.5 to 427.2 ps at the SRAM pins and 92.5 ps over the groups at the
global route (trial T18b, estimates); it has not been routed.

In run T14 the skew over the groups is 64.7 ps and the latest register
522.5 ps, and the partition pins are reached 269.4 to 278.4 ps after the
port, against 270 ps; the SRAM clock pins come 34 ps before the partition
flops on average.

In run T11 the skew over the groups is 59.1 ps and the latest register
545.5 ps, and the partition pins are reached 293.7 to 294.9 ps after the
port, against 270 ps. The SRAM clock pins come 34 ps before the partition
flops on average, against the planned 50 ps. In run T9 they came 8 ps
after them. A trial with the trunks held to M6 and M7 did not converge in
global routing. The
receive registers are on the full ``ch_clk`` tree (152 ps from the top's
port) and not on a short branch.

In scan shift one ``scan_clk`` enters both clock pins of a partition, so the
``ch_clk`` to ``core_clk`` paths, which the functional SDC bounds as
crossings, become same-clock hold checks across trees that differ by about
140 ps. The partition's hold in shift is repaired for them by a scripted ECO
on the routed database.

9. Ports and budgets
====================

The top's port budgets are the specification's. They count from the mean
clock arrival at the port registers, except the PHY budget, which counts from
the clock at the pin. The time left inside the block, after the budget and
the setup uncertainty, is derived below.

=================  ======================  ==================================================
Interface          Budget                  Left inside the block
=================  ======================  ==================================================
PHY receive        input 580 ps, min 40    1,037 ps plus the receive-register insertion
Command            445 ps both ways        417 ps
Offset request     445 ps both ways        417 ps
LLR stream         output 400 ps, hold 20  462 ps; outputs stable 28 ps after the clock
LLR ready          input 400 ps            462 ps to the eleven ready copies
=================  ======================  ==================================================

The input delay of ``llr_tready`` is the 400 ps of the LLR stream, as the
functional interface constraints set it. The pin stands on the north edge
about 2 um west of the die's centre, among the LLR port's controls in the
middle of the port (run T16), and the farthest of the eleven ready
copies that it reaches in the same cycle (section 6.3) is link 7's, about
300 um away. Of the 462 ps, the OR gate of ``ready_next`` and the copy's
setup take about 50 ps, and a copy's clock can arrive up to the 100 ps skew
target before the mean. That leaves a route budget of 310 ps to the
farthest copy. The top's buffered wires took about 300 ps for 400 um at SS
(review R24), so about 270 ps is expected for this route. The figures are
estimates until the next routed run of the top.

On ``rx_data`` the hold check compares the 40 ps minimum input delay plus the
data path with the receive-register insertion plus 8 ps, so every picosecond
of that insertion beyond 32 ps must be matched by delay on the data path at
the fast corner. A short branch keeps those hold buffers small against the
10% hold-buffer limit.

The first partition budgets are below. Flat timing across both levels is the
judge, and the budgets are revised from it.

================================================  =======  =================================================  ======
Partition ports                                   Budget   Basis                                              Margin
================================================  =======  =================================================  ======
``gb_*``, ``mb_*`` outputs                        350 ps   top route 150, SRAM setup 55, SRAM clock 60 early  85 ps
``gb_rdata``, ``mb_rdata``                        280 ps   clock-to-output 90, route 150, clock offset 20     20 ps
``llr_*`` outputs                                 450 ps   two link boxes, run T7b's delays (section 6.1)     -200 ps
``req_*``, ``cmd_*``                              450 ps   the decoder across 500 um                          n/a
``llr_tready``, ``req_ready``, ``req_accepted``   350 ps   a top register, one gate and 500 um: 180 to 340    10 ps
================================================  =======  =================================================  ======

The partition's constraints give the top 438.9 ps of the ``llr_*`` output
paths, counted from the mean clock of the partition's registers, which in
run T7b was 26.9 ps after the head's clock. Against that share the top's
side of a path from partition 5 or 2 into the port buffer needs about
582 ps: 224 ps of links 5 and 4, about 331 ps of wire buffers, select,
setup and derates as run T7b's path had, and the 26.9 ps. Its margin is
therefore about -143 ps for the word bits and about -200 ps for the beat
bit, whose gates add about 60 ps. The flat slack of these paths is still
+173 ps and +113 ps (section 6.1), because the partition's output leaves
106.6 ps after its registers' clock and uses about 316 ps less than its
own share. The output budget is to be revised from the next flat timing of
the top. In links 1 and 6 the ready copy that builds ``llr_tready`` drives
that AND gate and the beat bit's AND only, as in the other links, because
the stage has an enable register of its own (section 6.1).

The SRAM setup of 55 ps is the model's 50 ps with the 10% derate for a
typical-only view. After these budgets and the 27 ps uncertainty a partition
keeps 512 ps for its output paths and its ready qualification, and 582 ps for
the merge and LLR logic behind the read data.

The partition's pins are counted below against its edges.

=========  =======  ==========================================  ===============================
Edge       Length   Pins                                        Tracks
=========  =======  ==========================================  ===============================
North      56 um    ``gb_*`` 523, ``mb_*`` 267, ``core_clk``     1,166 on M5, 68% used
East       84 um    ``cmd_*`` 59, ``req_*`` 62, ``llr_*`` 524,   1,750 on M4, 37% used
                    ``core_rst_n``
South      56 um    PHY receive 35, test 18                     ample
=========  =======  ==========================================  ===============================

10. Floorplan
=============

10.1 Partition
--------------

The partition is a rectangle 1.5 times as tall as it is wide, sized for 57%
utilization at the first synthesis with scan flops. About 2,700 um2 of cells
are expected (about 2,700 scan flops and 22,000 other cells), which gives
4,740 um2 or about 56 x 84 um. The height then equals that of the SRAMs, so
each partition and its column line up. The outline is set from the first
synthesis. The partition routes on M1 to M6 and uses at most two thirds of
the M6 tracks, leaving about 437 of its 1,312 M6 tracks to the top's
neighboring buses. Its grid ends on M6 straps, which are its power pins.

10.2 Top
--------

The top is laid out by the data flow, from the PHY at the south edge to the
decoder at the north. No channel between partitions and macros is wider than
12 um. The eight partitions stand in a row along the south edge in channel
order, all in R0, 12 um apart, with at least 12 um between partition 7 and
the east edge for its buses. Above each partition stands its column, given
below from west to east.

=========================  ==========  ===========  ======================================
Column element             Width       Height       Placement
=========================  ==========  ===========  ======================================
Group buffer               33.25 um    84 um        flipped (MY), pins facing east
Register channel           12 um       84 um        both read-register banks
Merged-bit buffer          16.72 um    84 um        R0, pins facing west
Column                     62 um       84 um        on the partition pitch of 68 um
=========================  ==========  ===========  ======================================

The pinless backs of neighboring columns face each other across a gap of
about 6 um. The short rows of the register channel get their tap cells by
script. The partition's macro-bus pins sit on its north edge around the
register channel, and the buses reach the SRAM pins over the macros on M5 to
M7. The command, request and LLR buses, about 650 nets, leave the partition's
east edge into the 12 um channel and run north over the macros on M5 and M7.
The channel alone gives 770 vertical tracks, about 578 after the global-route
adjustment, so the buses also use the tracks over the macros. The AND-OR
chains run east-west over the SRAM row on M6, where 512 wires take 33 um of
the 84 um row. Each column's gating cells sit in its register channel or at
the column's top. The north band holds the skid buffers, the decoder and the
arbiter heads at the port. M7 is the top's highest signal layer, and M8 and
M9 carry power only.

As built (runs P1 and F2), the partition is 63.18 x 95.04 um with a 1.08 um
core inset, because the first synthesis at ``LLR_BUFFER_DEPTH`` 3 gave more
cells than planned (section 13). With the partitions 12 um apart their pitch
is 75.17 um, which would leave 13.2 um between the backs of neighboring
62 um columns. The columns therefore stand on their own pitch of 73.97 um,
centred on the partition row, so that every channel stays at 12 um or less
and each column sits up to 4.2 um off its partition's centre. The die is
617.49 x 221.40 um (run T4).

Global routing of run T3 showed where the plan's tracks run short, and the
floorplan was changed as listed below.

=============================  ==========================================================
Change                         Reason
=============================  ==========================================================
Link boxes above the channels  Each LLR link is fenced into a box 16.2 um tall above the
                               channel east of its partition, where the partition's LLR
                               bus arrives. Only the 523-bit chain then runs east-west,
                               in a 16.2 um band above the SRAM row.
Partition bus buffers          Every command and request input of a partition has a
                               buffer in its link box, so the shared command bus runs
                               along the band and drops down each channel. Over the
                               partitions the top has only the reserved M6 tracks.
                               Every command and request output has a buffer beside
                               its pin, because the partition's output cells are sized
                               for a short wire.
Macro gap of 4.32 um           The gap between the partitions and the SRAMs was 2.7 um,
                               too short for the via stacks of 512 macro-bus pins a
                               partition on its north edge.
=============================  ==========================================================

Links 1 and 6 also hold the LLR register stage of section 6.1, 523 flops
with a 2:1 select each for the load enable, and the enable's own register.
Every link also holds its partition's valid copy. The cell areas at
synthesis are listed below for the stage without an enable, which was
built first with a four-word port buffer, for the stage with an enable,
and for the present RTL.

=========================  ===============  ===============  ===============
Cells                      Stage without    Stage with       Enable register
                           enable           enable           and valid copy
=========================  ===============  ===============  ===============
Link 1 or 6                234.8 um2        342.8 um2        344.5 um2
Links 0, 2 to 5 and 7      52.0 to 59.2     52.0 to 59.2     57.3 to 63.0
                           um2              um2              um2
Request slice              74.6 um2         31.9 um2         31.9 um2
=========================  ===============  ===============  ===============

The floorplan sizes each link box from the cell area of its link and
request slice after the scan swap, at a fill of 45% in the 16.2 um band,
and never narrower than 24 um. The scan swap adds 0.073 um2 a flop
(``SDFHx1`` for ``DFFHQNx1``). Boxes 1 and 6 then hold 587 flops and
419.2 um2 of cells before bus and repair buffers, which gives boxes of
58 x 16.2 um at a fill of 44.6%. The other boxes hold 93.8 to 99.5 um2 and
stay 24 um wide, at 24% to 26%. Every box is centred on the 12 um channel
east of its partition, so the boxes stand on the partition pitch of
75.17 um. Box 1 spans about 129.5 to 187.5 um and box 6 about 505.3 to
563.3 um, which leaves 34.2 um to the neighboring 24 um boxes, or 29.1 um
to box 7, which the core's east edge moves 5 um west. The band, the die of
617.49 x 221.40 um and the outline of section 10.3 are unchanged.

The plan's derivation is kept below for reference.

The die outline follows from this, as derived below.

============  ==========================================  ============
Dimension     Derivation                                  Value
============  ==========================================  ============
Width         8 x 56 + 7 x 12 = 532 um, plus margins      about 560 um
Height        84 partitions + 84 SRAMs + north band       about 210 um
Partitions    8 x 4,700 um2                               37,600 um2
SRAMs         8 x (2,793 + 1,404) um2                     33,600 um2
Top cells     17,000 instances                            2,500 um2
============  ==========================================  ============

10.3 Outline limits
-------------------

From the RTL freeze on, the outline of each level is a sign-off goal on its
die area, as listed below.

==========  ========================  ==========================================
Level       Die area                  As built
==========  ========================  ==========================================
Partition   5,940 to 6,070 um2        63.18 x 95.04 um, 6,004.63 um2 (run W6b)
Top         at most 138,000 um2       617.49 x 221.40 um, 136,712 um2 (run T7b)
==========  ========================  ==========================================

The partition's range lies about 1% either side of its built area, and the
top may grow by less than 1%, so a later change must fit the present
floorplan at both levels.

11. Power
=========

The partitions' grid runs M1 rails to M5 and M6 straps. The top's grid joins
them from M7 and carries M8 and M9 over the whole die, with M5 straps over the
SRAMs down to their M4 pins. The block is fed at points along its M9 straps
at a 50 um pitch. The static IR drop of 3% on each rail is divided between
the levels, since their drops add, as listed below.

=====================  ============  =================
Level                  Share         At 0.63 V
=====================  ============  =================
Partition              0.5%          3.15 mV
Top                    2.5%          15.75 mV
Total                  3%            18.9 mV
=====================  ============  =================

The partition's drop was 0.37% in run W6b, within its share. The top's grid
carries the current of all eight partitions and sixteen SRAMs from the M9
feed points, so it takes the larger share.

The IR analysis adds 2.5 mW for each 256x256 macro and 1.5 mW for each
256x128 macro to the macros' Liberty power, 32 mW for the sixteen.

12. Verification and sign-off
=============================

The reference model in ``model/`` computes a page from the tables and the
seven reads, the erasure page and the request words of a range. Its cycle
models check the release stall rule, and the LLR chain's grant latency,
page gaps and port buffer depth (sections 6.2 and 6.3). The vectors in ``tests/cases`` come from
it with a fixed seed. The self-checking bench ``tb/finback_rlc_tb.sv`` drives
all eight channels and scores every LLR word against its own model written
from the specifications. The partition is tested where it stands, by the
top's bench. The bench runs are listed below.

=========================  ================================================================
Run                        Case
=========================  ================================================================
``workload``               sustained ranges on all channels; prints ``FIGURE release_cycles``
``vectors``                the generated ranges of ``tests/cases``
``backpressure_random``    ``llr_tready`` and ``req_ready`` random
``llr_backpressure``       ``llr_tready`` low mid-page in every partition's page, then
                           toggling every cycle, ``req_ready`` toggling
``config_ordering``        CONFIG between and during ranges, broadcast CONFIG
``back_to_back``           STARTs and CONFIGs to one channel in consecutive cycles
``core_reset``             core reset in mid-traffic, during release and with a read arriving,
                           the shortest reset with a range reading at once after it, and a
                           reset with ``llr_tready`` low and a beat held in the stage of link
                           6, then of link 1, followed by a page offered in the first cycles
                           after it
``channel_reset``          channel reset in mid-traffic and during release, START during
                           reset, and a reset of channel 6 in its release with ``llr_tready``
                           low and a beat held in the stage of link 6
``stray_data``             PHY beats with no read outstanding
``reset_phase``            each reset at every phase of its crossing, and an access in the
                           first cycle after it ends
``page_order``             erasure pages on chosen channels, the grant stepped by every
                           distance from 1 to 8 channels
``llr_lone_page``          a lone page of each of partitions 0 to 7 with no other page
                           ready, the next some hundreds of cycles later, each with the
                           same latency from START to first beat (one cycle more for
                           partitions 0, 1, 6 and 7)
``llr_page_gap``           two pages in time for every ordered pair of channels with
                           ``llr_tready`` held high, checking a gap of exactly one cycle,
                           or two for a second page of channel 0, 1, 6 or 7
``scan_bypass``            ``scan_mode`` high, every clock from ``scan_clk``, resets through
                           the bypass
``read_stray_waiting``     a stray beat while channel 4's read 0 waits on ``req_data``, then
                           while it waits in the top behind channel 3's, with the PHY
                           pausing before read 0's last beat
``read_withdrawn_reset``   a core reset withdraws channel 4's read 2 from ``req_data``, with
                           beats inside the reset, then with a stray beat after it
``read_cancelled_stray``   a core reset half a cycle after channel 5's read 0 is accepted,
                           the read cancelled, and a stray beat after the reset
``read_discarded_stray``   channel 7's read 0 held on ``req_data`` through a channel reset
                           and discarded at the last, second or third core edge before
                           ``ch_rst_n7`` rises, each time followed by a stray beat after the
                           crossing window and a range whose page must be flagged
``read_started_reset``     channel 0's read 0 accepted three cycles before a core reset, its
                           first beat about 40 ns into the reset and the rest after it at full
                           rate, then a range whose page must be normal with the flag clear
=========================  ================================================================

The sign-off command takes at most twelve runs of a bench, so seven of the
entries in ``design.json`` run a second case after the first, named by
``+then``: ``back_to_back`` after ``config_ordering``, ``page_order``
after ``llr_page_gap``, ``read_stray_waiting`` after ``stray_data``,
``read_withdrawn_reset`` after ``llr_lone_page``, ``read_cancelled_stray``
after ``reset_phase``, ``read_discarded_stray`` after
``backpressure_random`` and ``read_started_reset`` after ``vectors``. A
second case starts with a core reset of 20 cycles.
The runs ``llr_lone_page`` and ``llr_page_gap`` use
erasure pages, which need no reads and leave the partition as soon as the
START is answered. After every core reset the bench also checks that the
LLR port's word outputs are zero until the first beat (section 6.3).

Surviving mutants that no sequence at the ports can show are proven
equivalent to the design by ``make mutant-proofs``. The harnesses in
``tests/proofs`` set the mutated module beside the design's copy, with the
surroundings that the mutant reaches and inputs held to the integration
rules of the interface specification, section 10. Each harness is also run
on a mutant that changes the ports' behaviour, and must find it.

Synthesis is OpenROAD-flow-scripts at the slow corner, followed by the
project's own Tcl stages. Those stages define the corners below, as in
"Multi-corner timing analysis", section "Defining corners", with their own
Liberty and extracted parasitics.

========  ===============  ===========  ================================
Corner    Conditions       Parasitics   Use
========  ===============  ===========  ================================
``ss``    0.63 V, 100 C    max RC       setup and hold, sign-off
``tt``    0.70 V, 25 C     typical      hold, setup for information
``ff``    0.77 V, 0 C      min RC       hold, sign-off
========  ===============  ===========  ================================

The SRAM models have a typical view only, so figures on SRAM paths are
estimates at every corner. Hold buffers must stay under 10% of the
standard-cell area at each level and in total, and SLVT cells under 25% of
the instances. The project's own scripts cover a scan shift simulation
through every chain, a four-state simulation in which no control output and
no LLR output is unknown from the first cycle after reset, flat timing and clock skew across both levels, and the
floorplan and scan targets. The constraints are split as in "ICC II 4 timing
setup (MCMM)" into mode-specific, corner-specific, scenario-specific and
global constraints, each kept in its own file. Each stage saves a database.
The partition is built first, its views are written one corner per session,
and the top is built on them.

13. Sizes at the first synthesis
================================

The first synthesis of both levels (OpenROAD-flow-scripts, slow corner,
before scan swap, taps and repair buffers) gave the figures below. The
partition was synthesized at both candidate depths, and the depth nearer the
planned 25,000 partition instances was chosen. The outline follows from the
cell area with every flop taken as an ``SDFHx1`` at 57% utilization.

===============================  ============  =============  =============
Figure                           Estimate      Depth 2        Depth 3
===============================  ============  =============  =============
Partition cells                  25,000        21,957         23,649
Partition flops                  2,700         3,414          3,937
Partition cell area              2,700 um2     2,631 um2      2,875 um2
Partition area with scan flops   --            2,880 um2      3,162 um2
Partition outline at 57%         56 x 84 um    58.0 x 87.0    60.8 x 91.2 um
Top cells                        17,000        18,670         18,670
Top flops                        --            4,488          4,488
Top cell area                    2,500 um2     2,650 um2      2,650 um2
===============================  ============  =============  =============

``LLR_BUFFER_DEPTH`` is set to 3. The partition is about 5 um wider than the
plan's outline. The columns keep their 62 um, so the partitions' pitch and the
gap between the backs of neighboring columns grow by the same amount (to
about 11 um, still within the 12 um channel limit), and the die grows to
about 595 um wide. The outline is taken from the placed partition's views.

13.1 Sizes as placed
--------------------

The requirements plan about 217,000 instances as placed (25,000 a
partition, 17,000 at the top). ``make instance-count`` counts standard
cells, leaving out taps, fillers, decaps and the block masters. Its counts
are below; the top's figure comes from a global-route database and rises
by the ECO's repair and hold buffers.

===============================  ============  ==================================
Level                            Planned       As placed
===============================  ============  ==================================
Partition                        25,000        26,815 (the database of run W7b)
Top                              17,000        30,446 (run T10c, global route)
Both levels, eight partitions    217,000       244,966 (112.9%)
===============================  ============  ==================================

The partition grows by 13% from synthesis to routing (scan flops, the tree,
repair and hold buffers). The top grows by 63%: the registered LLR chain of
section 14, the hand-built core_clk trunks and their local trees, the
schedule's delay buffers, and repair buffers on the long wires of a
617 um die. At ``LLR_BUFFER_DEPTH`` 2 the partition synthesized 1,692 cells
smaller, which would leave the total near 231,000, still above the plan. No
function is cut or added to meet the count, so the planned size stands
corrected to about 245,000 standard cells as placed, and the requirements'
figure is listed as missed in the README.

14. RTL freeze
==============

The RTL is frozen at commit ``f1582ea``, the RTL of the top's placement
(run F2) and of every later run. Any later change to ``rtl/`` must name the
report, review finding or failing test that requires it, in its commit
message and in the run record that follows it.

Changes after the freeze are listed below.

=================  ====================================================  ==================
Module             Change                                                Reason
=================  ====================================================  ==================
rlc_req_arbiter    The round-robin pick masks the candidates above the   run T3, review R22
                   last grant and takes the lowest set bit, in place of
                   a loop over eight positions. The grant sequence is
                   unchanged (equivalence proven on the two module
                   versions, run T4).
finback_rlc        A two-entry skid buffer ``rlc_skid`` of 59 bits       run T5, review R24
                   (``u_req_slice0`` to ``u_req_slice7``) registers
                   each partition's requests before the request
                   arbiter. The core reset and the channel's own reset
                   empty it. Requests reach the arbiter one cycle
                   later. Run T5 missed setup at SS by 155.2 ps on
                   ``u_req_arbiter/last_granted[1]`` after the tree.
rlc_buffer_ctrl,   The three simulation assertions (``single_access``,   whole run T7a,
rlc_out_buffer     ``no_access_in_release``, ``no_overflow``) judge      gate simulation
                   only once reset has been high since the start. From   of the top: 22 of
                   a random start they fired before the partition's      24 runs stopped
                   reset synchronizer had asserted reset. The register
                   that records it drives nothing but the assertions,
                   and the partition's equivalence check passes (run
                   W6), but synthesis maps the partition differently:
                   its routed setup slack is +22.3 ps instead of
                   +47.7 ps at SS.
rlc_llr_link,      Links 1 and 6 register the LLR bus, which now         run T7b, sign-off
rlc_llr_arbiter,   carries a beat bit, so no path crosses more than      slack report:
finback_rlc        two link boxes in a cycle (section 6.1). The          setup -128.9 ps
                   stages load only while the links' ready is high,      at SS on 308
                   and the arbiter takes a beat only then, so the        endpoints, from
                   chain moves in lockstep and the port buffer keeps     partition 7's
                   its head and one spare (section 6.3). The arbiter     ``llr_tdata``
                   closes a page when it takes the last beat. End        through links 7,
                   links 0 and 7 have no bus input, which removes the    6, 5 and 4, and
                   1,062 tie cells of their constant inputs.             the 800-flop
                   Partitions 0, 1, 6 and 7 reach the port a cycle       scan chain limit
                   later. A four-word port buffer behind a stage         (section 7.2)
                   that loaded at every edge took the chains to 946
                   to 947 flops.
rlc_slice,         The request slices ``u_req_slice0`` to                800-flop scan
finback_rlc        ``u_req_slice7`` become single-entry register         chain limit
                   slices ``rlc_slice`` with ready high while empty,     (section 7.2):
                   one request every second cycle at most. They save     with the stages
                   8 x 61 flops. ``rlc_skid`` is unchanged and still     of run T7b's
                   serves the partition and the command decoder.         fix, about 815
                                                                         flops a chain
rlc_llr_link,      Each link registers its partition's valid AND NOT     review R25, R27
rlc_llr_arbiter,   its grant for the arbiter's choice, in place of the   and R29
finback_rlc        arbiter's own copies. The ready copies are set by
                   the core reset, and the stages of links 1 and 6
                   load from an enable register of their own, without
                   a reset, so they take the empty bus during reset
                   and the register behind ``llr_tready`` drives one
                   gate (section 6.1). Two flops more.
rlc_llr_link,      The assertions judge only once reset has been high    whole run W7,
rlc_llr_arbiter    for two cycles. From a random start the reset         gate simulation
                   synchronizer pulsed reset for one cycle before the    of the partition:
                   real reset, and ``stage_lockstep`` judged random      22 of 24 runs
                   state. The registers drive nothing but the            stopped on
                   assertions, and the top's synthesized netlist is      ``stage_lockstep``
                   unchanged byte for byte.
rlc_request,       The PHY side arms a frame from a pulse that the top   testbench tests
rlc_rx_path,       registers per channel when a request is accepted on   ``read_stray_waiting``,
rlc_phy_rx,        ``req_data`` (new partition input ``req_accepted``),  ``read_withdrawn_reset``
rlc_channel,       no longer when the top's request slice takes it, and  and
finback_rlc        disarms a frame not started when it leaves the core   ``read_cancelled_stray``
                   reset (section 7.1). A stray beat while a request     (section 12)
                   waited in the top, or after a request withdrawn or
                   a read cancelled by a core reset, framed or
                   discarded the next read.
=================  ====================================================  ==================
