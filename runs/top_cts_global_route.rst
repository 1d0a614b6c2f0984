=========================================================
Run T3: top clock tree and a global route that overflows
=========================================================

The top was taken from placement through its clock tree and into global
routing, 4 threads, on commit ``7650878`` plus the new top stages
(``flow/finback_rlc/cts.tcl``, ``global_route.tcl``, ``route.tcl``,
``final.tcl``). It stands on the partition views of the placed partition
(run P1 layout), whose clock arcs are ideal, so the partition's own
insertion counts as zero in this run. Detailed routing, extraction and GDS
were not reached.

Placement now gives ``scan_en``, ``scan_mode`` and the chain inputs a port
buffer each and lifts their case analysis for ``repair_design``, so the
enable is no longer one net of 4,526 pins. The request arbiter is fenced
into the north band, because the placer had pulled it between partitions 4
and 5, and the request buses of all eight partitions then crossed the
partition row on its few free M6 tracks (130,000 of overflow on their own).

The clock tree splits ``core_clk`` after its multiplexer into four branches
(partition pins, SRAM clock gates, read-register clock gates, other
registers), builds a ``BUFx12`` tree on M5 for each, balances the clusters
inside each group with buffers and then delays whole groups to the plan's
schedule (SRAM pins 50 ps ahead of the partition flops, read registers 6 ps
behind). Each partition clock pin gets its own ``BUFx24``.

==============================  ==============================  ==============================
Figure                          Placement (ideal clocks)        After the tree
==============================  ==============================  ==============================
Cells (no taps)                 36,158                          39,066
WNS / TNS setup, SS             -59.0 ps / -12.9 ns             -521.0 ps / -56.0 ns
Worst hold, SS / TT / FF        +15.3 (ideal)                   -6.3 / -12.0 / -14.2 ps
Hold buffers, share of area     --                              1,490, 2.24%
core_clk to partition pins      ideal                           639 to 660 ps (270 allowed)
SRAM clock pins                 ideal                           576 to 619 ps
Read registers                  ideal                           633 to 669 ps
Other registers                 ideal                           593 to 656 ps
Skew over all core_clk sinks    --                              92.4 ps (100 allowed)
ch_clkN to partition pins       ideal                           112.1 to 112.7 ps
==============================  ==============================  ==============================

Global routing on the tree's database overflowed by 61,809 and was stopped
at its third extra iteration (each took 2.5 to 3.5 minutes). A layer
adjustment of 0.10 everywhere still left 43,600.

======  ======  ======  ======  ======  ======
M2      M3      M4      M5      M6      M7
======  ======  ======  ======  ======  ======
32,241  1,067   17,238  1,009   5,253   5,001
======  ======  ======  ======  ======  ======

The overflow follows the buses. The command bus and its repair buffers
form a horizontal trunk over the partition row at y = 20 to 50 um, the
read data, the LLR links and the LLR bus run horizontally over the SRAM row,
and the 8.1 um link band holds about 375 horizontal tracks for a 512-bit
chain. Buffering each partition's command pins made it worse (70,000).
The next floorplan must bring the command bus down each 12 um channel from
the north band and give the LLR chain a wider band or assigned tracks.

Setup is missed by 521 ps on the request arbiter. Under ideal clocks the
placed views gave ``u_channel0/req_valid`` a clock-to-output arc of
-1,272 ps, which hid the path at placement (run F2). With propagated clocks
the arc is +279 ps, and the path then needs about 1.1 ns of top logic. The
command decoder's ``channel_cmd_valid`` and ``channel_cmd_data`` miss by
about 128 ps. The request arbiter is likely to need a pipeline stage in
the RTL. That change is not made; this record is the report that an RTL
change after the freeze would name.

The insertion is missed too. Every group sits near 640 ps, because the
SRAM branch is the slowest and every other group is delayed to it plus
the schedule. The routed partition's views give 194 ps of internal
insertion, so the flat latency of the partition flops would be about
850 ps against 600. A direct spine for the partition branch and a faster
SRAM branch are the next attempts.

Not run: detailed routing, extraction, GDS, the flat timing and hold
report, and the top's whole sign-off run.
