=====================================================================
Top run T19: slew repair on the tree stage, and the partition gaps
=====================================================================

Run T19 rebuilt the top from the placement of run T17 (its inputs were
unchanged) with the flow of commit ``f3b07c8``: the SRAM clock delay
buffer and the three-times-wide trunk rule of the previous session, and
two changes at the tree stage, both aimed at run T17a's open items.

* Design repair aims 40% under the 320 ps slew limit on placement
  estimates (``repair_design -slew_margin 40``). On the 1,340 pins that
  run T17's extraction put over the limit at SS, the extracted slew was
  1.22 to 1.73 times the placement estimate (10th to 90th percentile).
  A probe on run T17's tree database showed that this setting also
  buffers the partition-driven nets, which ``-max_wire_length`` had left
  alone (trial T18b): those over 185 ps fell from 3,258 to 299.
* Hold repair at the tree stage also times the scan chain heads: their
  ``scan_in`` ports take the shift interface's tester delay on core_clk,
  less 25 ps.

The partition's own sign-off was run again on the build in place
(SIGNOFF PASS, 28 checks, not recorded in ``signoff.csv``), so that the
top's levels check has a run on the same GDS.

1. Tree stage and global route
==============================

The table gives each stage's own report (SS setup, FF hold).

=========================  ==================  ==================
Figure                     Run T17             Run T19
=========================  ==================  ==================
Tree stage setup           -80.6 ps            -80.6 ps
Buffers from design repair (not counted)       7,130 in 3,737 nets
Standard cells, tree       --                  37,467 (5,660.8 um2)
Global route setup         +6.7 ps             +8.4 ps
Global route hold, FF      +6.9 ps             +6.9 ps
Overflow                   0                   0
Slew misses before repair  11                  2
Skew over the groups       111.2 ps            88.3 ps
Port to partition pins     223.3 to 234.1 ps   215.9 to 222.4 ps
=========================  ==================  ==================

The extra SRAM delay buffer took the SRAM pins to 405.8 to 421.5 ps and
the skew over the groups to 88.3 ps, within the 100 ps that the
specification allows flat.

2. Detailed route, stopped
==========================

The detailed route (14 threads) did not converge and was stopped in its
ninth iteration, about two hours in:

=========  ==============  ==============
Iteration  Run T17         Run T19
=========  ==============  ==============
0          27,763          38,211
1          8,051           16,805
2          7,724           17,953
3          2,101           9,390
4          1,567           7,729
5          1,237           6,901
6          1,098           6,376
7          986             6,080
=========  ==============  ==============

Of the 6,901 violations after iteration 5, 6,067 lie between y 70 and
110 um, in the 12 um gaps between the partitions and at their upper
edge. Over the whole report the most common are shorts (2,470) and
end-of-line keep-out (2,325), most on M3 (2,855), M5 (1,598) and M4
(910), and the first entries are between the partitions' LLR bus wires
(``channel_tdata``). A count of the standard cells
by 10 um band of y on both global-route databases shows why:

=============  ==========  ==========
Band (y, um)   Run T17     Run T19
=============  ==========  ==========
70 to 100      4           2,653
100 to 110     1,500       4,527
=============  ==========  ==========

The repeaters that the slew repair put on the partition outputs stand in
the partition gaps, where the LLR buses rise and where run T17 had no
cells. The global route saw no overflow there, the detailed route could
not fit the pins.

3. Shift hold on the global routes
==================================

A probe in a session with the shift constraints alone (the scratch
script's figures, global-route estimate) read shift hold at -108.5 /
-96.8 / -84.0 ps at SS / TT / FF on run T19's global route. The worst
endpoints are partition 0's ``scan_in[7]`` and its ``rx_data`` pins
(-48.4 ps). The tree stage's hold repair, which times the heads on
core_clk in a func session, did not reach them. In shift every
partition's ch_clk pin gets scan_clk through a balance chain of up to 15
delay buffers (to about 530 ps, tree stage log), and the ``rx`` inputs,
which the tester holds, are timed in shift from the ports' reference
register.

4. The same repair with stronger partition outputs (probe)
==========================================================

A probe ran the tree stage's design repair (40% margin, placement
estimates) on run T17's placement, once with the partition views of the
build in place and once with trial W9's views (BUFx6f output drivers),
and counted the new buffers by 10 um band of y:

=================================  ==================  ==================
Figure                             Views in place      Trial W9's views
=================================  ==================  ==================
Buffers inserted                   7,138               1,684
Fed straight from a partition pin  2,959               500
In y 70 to 100 um                  2,706               122
=================================  ==================  ==================

5. Trial T19s: a shift-mode hold stage
======================================

A stage of its own (``flow/finback_rlc/shift_hold.tcl``, commit
``b6cd417``) reads the shift constraints alone, routes globally afresh as
the other stages do, reads the port delays again on those routes,
repairs hold with a 15 ps margin and writes the database for the global
route stage. Two earlier trials of it on routes read back from run
T19's global route database stopped with GRT-0183 (heap underflow in
the incremental router), once during repair and once at its end. A
trial that repaired on placement estimates instead read shift hold
+3.1 ps at SS where the global routes read -108.5 ps, so the estimate
cannot serve. The trial of the committed stage ran on run T19's schedule
database (4 threads), and the global route stage then ran on its output
(6 threads), both in a scratch build with the views in place.

============================  ==================  ==================
Figure (estimates)            Run T19             Trial T19s
============================  ==================  ==================
Shift hold, SS / TT / FF      -108.5 / -96.8 /    +20.4 / +18.1 /
                              -84.0 ps (probe)    +10.9 ps (stage)
Global route setup, SS        +8.4 ps             +10.2 ps
Global route hold, FF (func)  +6.9 ps             +6.9 ps
Skew over the groups          88.3 ps             87.4 ps
Standard cells                37,462              38,629
Hold buffers                  1.21%               2.67%
============================  ==================  ==================

The shift hold figures of the two columns come from different sessions
(run T19's from a probe on its global route, the trial's from the
stage's own report before the global route stage), and neither has been
routed or extracted.

What this shows, for the next run
=================================

* The slew repair on placement estimates must keep its repeaters out of
  the partition gaps. With the partitions driving their outputs through
  BUFx6f cells (trial W9) the gaps take 122 repeaters instead of 2,706.
* Shift hold needs a repair in a session of its own with the shift
  constraints, on global routes (trial T19s, now in the flow).

Not run: extraction, sign-off and flat timing of run T19, since it has
no routed database.
