================================
Finback-RLC integration notes
================================

1. Block
========

``finback_rlc`` is a hard block in the ASAP7 kit. It serves eight NAND
channels at a 1.125 GHz core clock and contains eight placements of the
channel partition ``rlc_channel`` and sixteen SRAMs. The controller's 16
channels use two such blocks. The behaviour at the ports is given in the
Finback-RLC interface specification, and the design in the Finback-RLC
specification.

The block is not signed off. The figures in these notes come from the
routed top of run T7 and its whole sign-off runs T7a and T7b, which stand
on the partition of run W5. They will be replaced by those of the next
signed-off run. The main figures are listed below.

==========================  ==============================================================
Figure                      Value
==========================  ==============================================================
Die                         617.49 x 221.40 um, 136,712 um2 (run T7b)
Supplies                    VDD and VSS, 0.63 V at SS, 0.70 V at TT, 0.77 V at FF
Signal pins                 1,088 on M5, on the south and north edges only
Metal layers used           M1 to M9 over the whole die
Power                       82.2 mW at TT on the bench's workload (run T7b)
Standard cells as placed    243,589 in the layout of run T7 (run X3)
SRAMs                       8 ``fakeram7_256x256`` and 8 ``fakeram_256x128``
==========================  ==============================================================

2. Outline and placement
========================

The die has its origin at the lower left corner. The pin plan assumes that
the south edge faces the PHYs and the north edge the controller. The core
is inset 1.08 um on every side and holds rows of the ``asap7sc7p5t`` site,
0.27 um tall. The specification limits the die to 138,000 um2.

The hard contents stand at the positions below. Partition N and its SRAMs
repeat on their own pitch, so N = 0 gives the westernmost.

======================  =====================  ============  =============================  ===========
Instance                Cell                   Orientation   Lower left (um)                Size (um)
======================  =====================  ============  =============================  ===========
``u_channelN``          ``rlc_channel``        R0            (14.112 + 75.168 N, 5.424)     63.18 x 95.04
``u_gb_sramN/u_macro``  ``fakeram7_256x256``   MY            (18.91 + 73.97 N, 104.784)     33.25 x 84
``u_mb_sramN/u_macro``  ``fakeram_256x128``    R0            (64.16 + 73.97 N, 104.784)     16.72 x 84
======================  =====================  ============  =============================  ===========

The band above the SRAMs, from 188.8 um to the north edge, holds the
command decoder, the arbiters and the port buffers.

3. Pins
=======

Every signal pin is a 0.024 x 0.24 um rectangle on M5 at the die edge,
centred on an M5 track (offset 0.012 um, pitch 0.048 um). The east and west
edges carry no pins. The pins stand in the groups below, where N is the
channel, 0 to 7.

==================================  ======  ====================================  =========
Pins                                Edge    Centre x (um)                         Count
==================================  ======  ====================================  =========
``rxN_valid``, ``rxN_data``         south   49.308 to 52.380, plus 75.168 N       8 x 33
``ch_clkN``                         south   52.476 plus 75.168 N                  8
``ch_rst_nN``                       south   52.572 plus 75.168 N                  8
``scan_in``, ``scan_out`` [63:0]    south   18.588 to 72.828, plus 75.168 N       8 x 16
``scan_mode``, ``scan_clk``,        south   308.268, 308.748, 309.228             3
``scan_en``
``cmd_data``, ``cmd_valid``,        north   219.228 to 228.588                    66
``cmd_ready``
``core_rst_n``                      north   228.732                               1
``llr_*``                           north   232.860 to 384.732                    527
``core_clk``                        north   323.100, among the ``llr_*`` pins     1
``req_ready``, ``req_valid``,       north   388.620 to 397.980                    66
``req_data``
``scan_in``, ``scan_out`` [71:64]   north   38.604 to 579.036, a pair per eighth  16
                                            of the die width
==================================  ======  ====================================  =========

The south pins of a channel lie under its partition, 0.096 um apart at
least. The north pins stand 0.144 um apart, except the LLR port's, which
stand 0.288 um apart, centred on the die with ``llr_tdata[255:0]`` to the
west of its controls and ``llr_tdata[511:256]`` to the east. ``core_clk``
stands above the root of the partitions' clock trunk, with the LLR pins
beside it one pitch further away (run T16).

4. Layers
=========

The block uses the kit's metal layers as listed below. No wiring of the
chip may cross the die on any of them.

=======  ===========  =========  =========  ================================================
Layer    Direction    Pitch      Width      Use in the block
=======  ===========  =========  =========  ================================================
M1       vertical     0.036 um   0.018 um   signals, cell supply rails
M2       horizontal   0.036 um   0.018 um   signals, cell supply rails
M3       vertical     0.036 um   0.018 um   signals
M4       horizontal   0.048 um   0.024 um   signals, SRAM supply pins
M5       vertical     0.048 um   0.024 um   signals, pins, straps 0.12 um wide every 5.4 um
M6       horizontal   0.064 um   0.032 um   signals, straps 0.288 um wide every 10.8 um
M7       vertical     0.064 um   0.032 um   top signals, straps 0.544 um wide every 10.8 um
M8       horizontal   0.080 um   0.040 um   grid only, straps 1.6 um wide every 25.2 um
M9       vertical     0.080 um   0.040 um   grid only, straps 1.6 um wide every 25.2 um
=======  ===========  =========  =========  ================================================

The partitions route their signals on M1 to M6, and the top up to M7. The
strap figures are those of the top's grid.

5. Supplies and IR drop
=======================

The block has one supply pair, VDD and VSS, and no power domain or switch.
The grid ends on vertical M9 straps, 1.6 um wide, 24 of each net across the
die. The VDD straps are centred at x = 17.28 + 25.2 k um and the VSS straps
at x = 13.68 + 25.2 k um (k = 0 to 23). The database has no supply pins, so
the chip connects to these straps.

The block's IR analysis feeds the grid from a bump array at a 50 um pitch
for each rail, each bump on the nearest M9 strap of its net, as listed
below. ``make power-sources`` writes these points from the routed top.

=====  =======================================  ==========================  ======
Net    Rows (y, um)                             Columns                     Points
=====  =======================================  ==========================  ======
VDD    25, 75, 125, 175                         strap nearest 25 + 50 k     48
VSS    50, 100, 150, 200                        strap nearest 50 + 50 k     48
=====  =======================================  ==========================  ======

The specification allows a static drop of 3% on each rail from these points
to the cells, 0.5% inside a partition and 2.5% in the top. The analysis
takes the feed points as ideal sources at the nominal supply, so the whole
3% is the block's and none of it is left to the chip. Any drop in the
chip's grid, bumps and package up to the feed points comes on top of it. The analysis adds 2.5 mW
for each ``fakeram7_256x256`` and 1.5 mW for each ``fakeram_256x128`` to
their Liberty power.

The measured drops are below. The top misses its share.

=========  ===========  ==========================================  ========
Level      Share        Measured                                    Run
=========  ===========  ==========================================  ========
Partition  0.5%         0.37%                                       W6b
Top        2.5%         3.61% on VDD (25.3 mV at TT), 3.02% on VSS  T7b
=========  ===========  ==========================================  ========

The top's worst drop lies at the north edge of the SRAM row.

6. Clocks
=========

``core_clk`` and each ``ch_clkN`` pass a scan multiplexer
(``u_core_clk_mux``, ``u_ch_clk_mux0`` to ``u_ch_clk_mux7``) on the way to
their trees. With ``scan_mode`` high the multiplexers pass ``scan_clk`` to
every tree instead. The clocks are listed below.

=============  ===========  ======================================  ====================================
Clock          Period       Pin                                     Relation
=============  ===========  ======================================  ====================================
``core_clk``   888.9 ps     north, x = 266.652 um                   from the controller PLL
``ch_clkN``    1,666.7 ps   south, beside ``rxN_data``              asynchronous to every other clock
``scan_clk``   10 ns        south, x = 308.748 um                   test only
=============  ===========  ======================================  ====================================

The clock arrival at each port group, late at SS on the routed layout
without ECO, is below. The specification allows 600 ps of ``core_clk``
insertion with 100 ps of skew, and 350 ps of ``ch_clk`` insertion with
80 ps of skew. The sign-off command allows 44.4 ps of skew among the port
registers.

===============================  ==========  ======================================  ===========  =====
Port group                       Clock       Arrival at its registers                Skew         Run
===============================  ==========  ======================================  ===========  =====
PHY receive ``rxN_*``            ch_clkN     about 150 ps at every ch_clkN register  5.6 ps       T7
Command, request and LLR ports   core_clk    mean 636.4 ps, latest 753.5 ps at       117 ps       T7a
                                             request slice 7's output registers
Partition clock pins             core_clk    414.3 to 457.4 ps                       43.1 ps      T7
===============================  ==========  ======================================  ===========  =====

The command, request and LLR budgets count from the mean arrival at the
port registers, so the chip's registers on those ports must be clocked that
much after ``core_clk`` at the pin or must take the offset into their own
budgets. The PHY budget counts from ``ch_clkN`` at the pin, because the PHY
launches ``rxN_data`` on the clock that it drives into the block. The
port-register skew, and ``core_clk`` with 804.3 ps of insertion and
197.9 ps of skew over all sinks (run T7), miss their limits. The clock of
the scan ports was not reported in run T7.

7. Resets and rules for the surroundings
========================================

Both resets are asynchronous and active low at the pins. Each is
synchronized on both edges inside the block by two flip-flops of the clock
that it resets, so the chip may drive them from any clock. The Finback-RLC
interface specification, section 10, sets the rules below for the PHYs, the
flash sequencers and the controller.

* ``ch_rst_nN`` must be asserted together with the reset of channel N's PHY
  and flash sequencer, so that no read requested before it is delivered
  after it.
* While ``ch_rst_nN`` is low, the controller must accept and discard any
  request for channel N offered on ``req_data``, because a request already
  offered stays offered until it is accepted.
* ``core_rst_n`` must also reset the flash sequencers' queues of this block.
  Every read whose first beat has not reached the PHY port before
  ``core_rst_n`` rises is cancelled. A read already started is delivered to
  its end and discarded by the block.
* The controller must not execute a request that a core reset withdrew
  before it was accepted, and the LLR decoder must discard a page that a
  core reset ended without ``llr_tlast``.
* Each reset must be held low for at least 16 ``core_clk`` cycles and 8
  cycles of the channel's ``ch_clk``, with both clocks running.
* The first beat of a read must arrive no sooner than 8 ``ch_clk`` cycles
  after its request was accepted, and no beat may arrive while no read is
  outstanding.
* ``scan_mode`` and ``scan_en`` are held low, and ``scan_in`` is held low,
  in functional operation.

8. Port budgets
===============

The functional mode's port delays are below. They count from the mean
clock arrival at the port registers, except those of the PHY ports, which
count from the clock at the pin.

=================================================  ==========  ================  ================
Ports                                              Clock       Input max / min   Output max / min
=================================================  ==========  ================  ================
``rxN_data``, ``rxN_valid``                        ch_clkN     580 / 40 ps       n/a
``cmd_data``, ``cmd_valid`` in, ``cmd_ready`` out  core_clk    445 / 0 ps        445 / 0 ps
``req_ready`` in, ``req_*`` out                    core_clk    445 / 0 ps        445 / 0 ps
``llr_tready`` in, ``llr_*`` out                   core_clk    400 / 0 ps        400 / -20 ps
``scan_out`` of partition chain 7                  ch_clkN     n/a               400 / 0 ps
every other ``scan_out``                           core_clk    n/a               400 / 0 ps
=================================================  ==========  ================  ================

The LLR output minimum of -20 ps is the decoder's 20 ps hold requirement.
The resets are bounded inside the block to one core period from the pin to
every synchronizer. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and
every output loaded with 5 fF, and the constraints limit the slew of
every net to 320 ps.
The clock uncertainty is 27 ps for ``core_clk``, 50 ps for ``ch_clk`` and
200 ps for ``scan_clk`` in setup, and 8 ps in hold, with 5% on-chip
variation on cells and nets.

In scan shift, the chain ports and every functional data port have
2,000 ps of input and output delay on ``scan_clk``, a fifth of the scan
period, and the tester holds the resets steady.

9. Scan
=======

The block has 72 scan chains of ASAP7 ``SDFHx1`` flops. No chain changes
clock domain, and none holds more than 800 flops. The chains are listed
below.

==========================  =========================  ==========================  ===========
Chains                      Ports                      Flops                       Run
==========================  =========================  ==========================  ===========
Partition c, chains 0 to 6  ``scan_in/out[8c+6:8c]``   514 to 515, ``core_clk``    P1
Partition c, chain 7        ``scan_in/out[8c+7]``      312, ``ch_clk``             P1
Top, chains 0 to 7          ``scan_in/out[71:64]``     683 to 684, ``core_clk``    T7
==========================  =========================  ==========================  ===========

``scan_mode`` high selects ``scan_clk`` for every tree of both levels and
bypasses the reset synchronizers, which are on no chain. ``scan_en`` high
makes every scan flop take its scan input and opens every clock gate.

The chains have no lockup elements. In shift every flop runs on
``scan_clk``, and the hold between trees that were balanced for function is
repaired in the layout instead. The partition's shift hold is met (+4.2 ps
at FF, run W6b), but the top's is not repaired yet (-160.4 ps at SS, run
T7a).

``SDFHx1`` has only an inverted output, so every flop inverts the bit that
it passes on. The polarity of each bit at ``scan_out`` must be taken from
the netlist. A shift simulation through every chain of both routed
netlists passed (run T7).

10. SRAM models
===============

The two SRAM macros are the kit's ``fakeram`` models. Their Liberty exists
at the typical corner only and carries a 10% derate at every corner, so
every figure on an SRAM path is an estimate. That covers the setup and hold
of the macro buses, the clock arrival at the SRAM pins and the SRAM power.
The macros have no layout, so their cells are empty in the block's GDS and
were taken as their LEF pins in DRC and LVS. The chip must place the
production macros in these cells and repeat timing on their views.

11. Hand-off views
==================

The views that the recipe of ``make views-top`` writes are below. No
recorded run has made them yet.

==============================  ==============================================
View                            State
==============================  ==============================================
GDS                             written, partitions merged, SRAM cells empty
Netlist                         written
SPEF                            one extraction, read at every corner
SDC                             one file for each mode, ``func`` and ``shift``
LEF                             not written
Liberty                         not written
==============================  ==============================================

Without a LEF and a Liberty of the top, the chip can place and time the
block only from its netlist, SPEF and GDS. The kit has one set of
extraction rules, so the same SPEF serves SS, TT and FF. The interface
constraints of both modes set their port delays through a procedure of the
sign-off command's installation, which measures the mean clock arrival at
the port registers in OpenSTA, so the SDC files can be read only where that
installation is present. Section 8 gives the budgets as numbers.

12. What was not checked
========================

The items below were not checked, or not passed, on the layout of these
notes.

=============================================  ==============================================================
Item                                           Reason
=============================================  ==============================================================
Whole sign-off of the top                      SIGNOFF OPEN in run T7b, open in gate simulation, routing,
                                               IR drop, DRC, LVS, slack, clocks and electrical rules.
Setup and hold of the top                      Setup misses by 128.9 ps at SS on the LLR chain, and hold by
                                               up to 160.4 ps (run T7a), because the routed ECO stopped in
                                               legalization.
Antennas                                       The kit has no antenna rules (run T7b).
LVS devices                                    The kit has no LVS deck. The metal was traced to the cells'
                                               pins and no device was extracted (run T7b).
Inside the partitions at the top               The partitions were traced to their pins. Each was checked
                                               inside by its own run (W6b), and its n-well taps in the top's
                                               GDS by an own script (run X3).
DRC over the whole die                         The deck ran on 286 of the die's 1,426 windows, and 15 rules
                                               that stock blocks also break were not judged (run T7b).
SRAM layout and corners                        The macros have no layout and a typical-only Liberty
                                               (section 10).
The current partition at the top               The top of run T7 stands on the partition of run W5. The
                                               partition of run W6 has not been built into a top.
Chip wiring over the die                       The block uses M1 to M9 over the whole die.
=============================================  ==============================================================
