===============================
Runs F1 and F2: top placement
===============================

The top was placed on its own stages (floorplan from the partition's and the
SRAMs' sizes, pins, grid to M9, scan swap, fenced placement of the links and
read registers, timing repair, detailed placement and stitching), 4 threads,
with the partition's slow-corner Liberty and LEF from run P1. Timing is the
slow corner in the ``func`` mode with 5% OCV (10% on the SRAMs' typical-only
views), the specification's uncertainty and ideal clocks. The SRAM figures
are estimates, since the macros have a typical view only.

Run F1 (RTL of commit ``f189c05``) missed badly in the LLR arbiter::

    u_llr_arbiter/last_granted[0]$_SDFFE_PP1P_/D   838.34  1536.11  -697.77 (VIOLATED)
    u_llr_arbiter/grant[0]$_SDFF_PP0_/D            829.82  1485.33  -655.52 (VIOLATED)
    u_llr_arbiter/u_skid/out_data[3]$_DFFE_PP_/D   825.48  1076.53  -251.04 (VIOLATED)

The grant left its register at the north centre for the far column (about
280 ps of repeaters), the chained tlast bit came back through four AND-OR
stages (about 90 ps each at 150 ps of slew) and then went through the
round-robin search. Timing repair on the same RTL reached -245 ps. The RTL
was changed in two steps: each column keeps its own grant copy and a page
ends on the granted partition's own valid and last wires, with the next
grant chosen from registered valids; then each column also keeps its own
copy of the port buffer's ready, so a partition's ``llr_tready`` is two local
registers and one gate. The second step removed a flat miss of 64 ps, where
the old ready arrived at the partition pin at 595 ps against the partition's
331 ps of internal path.

A resizer stop (RSZ-2008, "wire step options empty") on nets with a pin in a
fence was worked round by lifting the fences during repair and restoring
them, with the new buffers, before legalization.

The results before and after are listed below.

===========================  =====================  =====================
Figure                       F1 (``f189c05``)       F2 (``39dc647``)
===========================  =====================  =====================
core_clk WNS / TNS           -697.8 ps / -182.7 ns  -12.6 ps / -12.6 ps
Worst hold (ideal clocks)    +13.6 ps               +15.3 ps
Standard cells               22,129                 33,411
Tap and endcap cells         --                     19,104
Cell area                    --                     4,112 um2
SLVT cells                   --                     0
Die                          --                     617.49 x 219.78 um
Scan chains                  --                     8 x 562 to 563 flops
===========================  =====================  =====================

The one endpoint left in F2 is the command bus to the far partition::

    u_channel7/cmd_data[47] (rlc_channel)  755.24  767.80  -12.56 (VIOLATED)

It crosses about 470 um from the decoder in the north band to partition 7's
east-edge pins through five repeaters, and the partition needs 106.7 ps
behind its pin. The miss is within the 44 ps allowed at this stage.

The cell count is about twice the plan's 17,000: about 8,800 repair buffers
sit on the seven 74 um hops of the 522-bit LLR chain, and 1,062 tie cells
feed the constant bus inputs of the two end links. The end links could drop
their bus input in the RTL. The partition came out 63.18 um wide against the
plan's 56 um, so the columns close up to a 73.97 um pitch centred on the
partition row, up to 4.2 um off their partitions, to keep every channel at
12 um or less; the die grows to 617.5 um.

The floorplan check passes on F2 (38 channels, the widest 12.000 um;
partitions 11.988 um apart; east margin 14.02 um; 1,088 pins on their sides;
signals to M7 only), and fails on a copy with one group buffer in R0 and one
partition moved. The early sign-off run passes on F2.

Not run: clock tree, routing, hold with a built tree, the grid's feed points
and drop, the shift mode's timing.
