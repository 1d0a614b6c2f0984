=====================================================================
Partition trial W9: BUFx6f output drivers, and DRT-1231 in the ECO
=====================================================================

Trial W9 rebuilt the partition from placement with one change: the
output ports' buffers are BUFx6f_ASAP7_75t_L instead of BUFx2_ASAP7_75t_L
(``buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_L`` in the
placement stage). It ran ``make views-channel`` on a copy of commit
``d2dddde``'s files with that change, from the synthesis, floorplan, grid
and global placement databases of the build in place (their inputs were
unchanged), at the makefile's thread counts. Neither change of this trial
is in the repository's flow; the partition flow is still the one signed
off in runs W7b and W8.

Reason
======

On run T17's routed top, 952 of the 1,165 nets over the 320 ps slew limit
at SS are driven by a partition output over 200 to 300 um of wire
(``top_route_t17.rst``, section 8). The partition's constraints load each
output with 5 fF, far below the 36 to 50 fF that the top's wires present,
so nothing in the partition's repair sizes those buffers up. A timing
what-if on run T17's extracted routes, with the partition's output tables
scaled to a BUFx6f's, left 457 pins over the limit (83 of them partition
outputs) and did not change setup (section 10 there).

Results (the stages' own reports, SS unless named)
==================================================

=====================  ======================  ======================
Figure                 Trial W9                The build in place (W8 flow)
=====================  ======================  ======================
Global route setup     +19.0 ps                +5.4 ps
Routed setup           +31.2 ps                +19.1 ps
Routed hold, FF        +3.7 ps                 +3.9 ps
Cell area, routed      3,562.3 um2             3,490.2 um2
ECO's router           751 violations left     0
=====================  ======================  ======================

The ECO's detailed route stopped on DRT-1231 (a scan flop's SI pin with
no access point, not on a released net) in its second iteration, as in
the trap that the sign-off tool's notes describe. A retry loop in the
ECO (trial code, not committed: capture the router's log, release the
wires of the named flop's nets and of the cells within 2 um in its row
and the rows beside it, route again, at most five times) ran: the route
stopped twice more on other scan flops' SI pins (55 and 38 wires
released), and the third route ran all 64 iterations and ended with 751
violations (408 metal spacing, 123 end-of-line keep-out, 73 shorts),
spread over the partition. After the ECO, setup read +28.7 ps and hold
+7.5 ps at FF, with 4.57% hold buffers. The partition's sign-off was not
run on it.

What this shows, for the next run
=================================

* The stronger output drivers cost 72 um2 (2.1%) of cells and gain about
  12 ps of routed setup in the partition; they are worth keeping, once
  the partition's ECO routes clean with them.
* The partition ECO's releases (its new cells and every cell within 2 um
  in the same row, 2,972 nets) leave scan-flop pins without access; the
  retries widened the damage instead of ending it. A release that covers
  whole rows above and below each new cell, or a plain re-route of every
  net with the guides kept (the sign-off tool's notes report that as
  clean on a block of this kind), is the next thing to try.

Trial W9b: the ECO along kept guides
====================================

Trial W9b ran the ECO stage again on trial W9's routed partition, with
one change: once the incremental global route has routed the new cells'
nets, every signal net loses its wire and the detailed route lays all of
them again along their kept guides. The router's first iteration left
10,735 violations and its third 977, and it ended with none after 29
minutes 30 seconds on 8 threads. ``make views-channel`` then wrote
the final database, GDS and views. The table gives the final stage's
summaries (func mode).

=====================  ======================  ======================
Figure                 Trial W9b               The build in place (W8 flow)
=====================  ======================  ======================
ECO's router           0 violations            0
Final setup, SS        +26.3 ps                +19.2 ps
Final hold, FF         +6.8 ps                 +6.3 ps
Cell area              3,585.6 um2             3,512.0 um2
Hold buffers           4.57% of cell area      4.64%
Utilization            63.3%                   62.0%
=====================  ======================  ======================

Both changes (``buffer_ports -outputs`` with BUFx6f_ASAP7_75t_L at
placement, and the full release in the ECO) are in the partition flow
from commit ``e7fe519``.

Run W10: sign-off of trial W9b's layout
=======================================

``signoff run signoff/rlc_channel.toml -j 6 --record`` on trial W9b's
build (the files of commit ``e7fe519`` for the partition) gave SIGNOFF
PASS, 27 checks passed, with setup +23.3 ps and hold +4.3 ps, power
3.11 mW and 3,585.6 um2 of cells. The run before it, without
``--record``, failed only the record check (cell area 3,585.6 against the
3,512 um2 recorded, 2% allowed). The figures in ``signoff.csv`` are this
run's. The top has not yet been built on these views, so the top's levels
check has no run on this GDS.
