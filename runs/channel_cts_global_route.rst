===================================================
Run T1: partition clock tree and global routing
===================================================

The placed partition of run P1 was taken through the clock tree, timing
repair after the tree, and global routing, 4 threads, on commit ``0ce4118``
plus the two new stages. Before the tree the 20 clock gates are swapped from
``ICGx1`` (RVT) to ``ICGx3`` (LVT), because the gates are on the don't-use
list and repair cannot size them; that took the worst insertion from 330 to
280 ps. The tree is built of ``BUFx12`` buffers with the clock wires on M5.
After the tree the SDC is read again with ``clock_tree_built`` set, and setup
(10 ps margin) and hold (8 ps margin at ss, tt and ff) are repaired. Global
routing runs without ``-allow_congestion``, so an overflow stops the stage.
Latencies at SS include the 5% derate; parasitics are estimates.

The figures of the two stages are listed below.

==============================  ========================  ========================
Figure                          After the tree            After global routing
==============================  ========================  ========================
core_clk insertion, SS          219 to 280 ps             224 to 288 ps
core_clk spread, SS             61 ps                     63 ps
ch_clk insertion, SS            110 to 131 ps             114 to 137 ps
ch_clk spread, SS               21 ps                     24 ps
WNS / TNS setup, SS             +59.6 ps / 0              +43.5 ps / 0
Worst hold, FF (SS)             +8.0 ps (+18.8 ps)        +8.0 ps (+20.6 ps)
Hold buffers                    1,830, 3.99% of area      1,967, 4.27% of area
Clock-pin slew, TT              20.4 ps                   33.4 ps
Utilization                     59.0%                     59.2%
Global-route overflow           --                        0
Run time                        2 min 21 s                9 min 4 s
==============================  ========================  ========================

Two targets are missed. The core_clk insertion reaches 280 ps against the
250 ps allowed inside a partition: about 50 ps is the port's driver and
about 70 ps three delay buffers that the tree builder adds on the ungated
branch to match the gated ones. Smaller clusters for the gated sinks, or
cloned gates for those that drive 384 to 522 flops, are the next attempts.
The receive registers get the full ``ch_clk`` tree instead of a short branch,
so ``rx_data`` hold at FF was -85 ps before repair and is paid for in hold
buffers on the data. Most hold buffers sit on scan links.

Detailed routing was started and stopped at its time box: after about 31
minutes its first pass was 70% done with 3,441 violations (1,619 at 30%),
pin access having taken about 7 minutes. No routed database exists, and no
extracted timing, so this run decides nothing for sign-off.

Not run: detailed routing to the end, extraction, the top's clock tree.
