=====================================================================
Runs W12 and T24: both levels rebuilt on a replaced machine
=====================================================================

The machine was replaced between sessions and its build folder was empty,
so both levels were built again from the committed files on commit
``e42ca42`` (no flow file changed since run T23's commit ``8935721``): the
partition by ``make views-channel`` (run W12, 22:15 to 23:22, the
makefile's thread counts) and the top by ``make route-top`` (run T24, from
23:23; 8 threads a stage, 14 for the detailed route). The machine ran
little else beside them (section 4).

1. Partition, run W12
=====================

The partition's stages repeated run W11b's figures (``read_framing_w11_t20.rst``):
the ECO's hold repair buffered 2 endpoints and then 1 in its extra
rounds, its detailed route counted 10,361, 1,355, 974, 17, 1, 1 and then
no violation, and the final stage read hold +6.6 ps at FF, 26,775 cells,
3,586.0 um2 and 4.20% hold buffers. The whole chain took 67 minutes; the
first detailed route, which took 61 minutes in run W11 on the machine of
that session, took about 12 here.

``signoff run signoff/rlc_channel.toml -j 6`` (without ``--record``,
since the layout is run W11b's and that run is recorded) gave SIGNOFF
PASS with 28 checks passed in about 20 minutes: setup +25.7 ps, hold
+4.2 ps, 3.09 mW, 3,586 um2, the figures of run W11b.

2. Top, run T24, to the global route
====================================

The top's stages repeated run T22's figures (``top_route_t22.rst``) to
the decimal: placement setup -66.1 ps (TNS -3.58 ns) with 27,672 cells;
tree stage setup -125.7 ps (TNS -13.95 ns); shift hold -101.1 ps at SS
before its repair and +23.9 / +18.8 / +14.3 ps at SS / TT / FF after it;
global route setup +10.4 ps at SS, hold +14.7 / +8.6 / +6.3 ps at SS / TT
/ FF, no overflow, 32,319 cells, 70.4 ps of skew over the clock groups
and 216.6 to 224.3 ps from the port to the partition pins. Floorplan to
global route took 110 minutes (23:23 to 01:12).

The global route's guides (a probe script outside the repository that sums
the length of every signal net's guide boxes by layer and region, on
``6_1_global_route.odb``) show where the partitions' buses go:

==================================  =======  =======  =======  =======
Guide length (um)                   M3       M5       M6       M7
==================================  =======  =======  =======  =======
In the partition gaps               48,756   36,536   6,401    26,851
Over the partitions                 446      397      631      111
In the gaps of the SRAM row         292,953  199,166  12,944   70,538
Over the SRAMs                      1,358    143,243  75,778   136,456
==================================  =======  =======  =======  =======

Over the partitions the global route uses almost nothing: 111 um of M7
and 631 um of M6, against 26,851 um of M7 in the 12 um gaps beside them.
The partitions leave M7 free and a third of their M6 tracks in eight
bands for the top (the specification's floorplan), but with the vertical
layers of the gaps at their full capacity (no adjustment on M3, M5 and
M7, ``setup.tcl``) the global route has no cause to leave the gaps, and
the buses rise through them at close to every track, which is where runs
T21 to T23 left their violations (the gaps' mouths).

3. Detailed route
=================

The detailed route started at 01:12 with 14 threads and the limit of 24
iterations, and repeated run T23's counts. The router's own figures for
each iteration (``DRT-0267``, elapsed and processor time):

=========  ==========  ===========  ==========  ===========
Iteration  Violations  Elapsed      Cores in    Run T23
                       (minutes)    use         (minutes)
=========  ==========  ===========  ==========  ===========
0          31,296      15           11.9        39
1          10,546      20           11.8        53
2          10,192      12           10.5        28
3          4,148       17           5.6         31
4          3,200       13           3.1         28
5          2,735       8            3.1         22
6          2,253       8            3.0         19
7          2,164       9            2.7         19
8          2,068       11           2.7         21
9          1,863       11           3.1         22
10         1,068       6            4.0         15
11         378         7            2.1         15
12         196         5            2.1         10
13         98          7            1.5         12
=========  ==========  ===========  ==========  ===========

This machine routes each iteration in about 40% of run T23's time. From
iteration 3 on, the router keeps only two to five of its 14 threads busy
(cores in use: processor time over elapsed time): at 02:34, in iteration
5 at 90%, one thread ran and the other 13 waited (``top -H``). Each
iteration waits for its slowest routing windows, so from iteration 3 its
time is set by the few windows in the densest places rather than by the
number of violations.

Where the violations lie after iteration 5 (the router's
``6_route_drc.rpt-5.rpt``, every marker by the centre of its box, a
probe script outside the repository; the partitions span y 5.4 to
100.5 um, the SRAMs y 104.8 to 188.8 um):

==============================  ==========  ==========
Region                          Run T22     Run T24
==============================  ==========  ==========
Partition row, in a gap         680         680
Partition row, over a block     10          10
Between the rows                377         377
SRAM row, in a gap              105         105
SRAM row, over an SRAM          10          10
North band, y 188.8 and above   1,553       1,553
All                             2,735       2,735
==============================  ==========  ==========

(Run T22's record split the band between the rows by gap; the sums are
the same.) Of the north band's 1,553 markers, 1,002 lie between x 225
and 300 um 672 between y 188 and 192 um (the SRAMs' upper edge, where the
link boxes begin) and 572 between y 204 and 210 um (about the link
boxes' upper edge, 205 um). The nets that the markers
name most are the LLR chain (``llr_bus``, 648), the partitions' LLR
buses (``channel_tdata``, 604), repair and buffer nets (542), the LLR
links' and arbiter's internal nets (271 and 259) and the LLR port
(``llr_tdata``, 150): the place where the two halves of the chain meet
the arbiter and the port, above columns 2 and 3, holds more than a third
of all violations, and the gap mouths most of the rest.

The route ended at the limit at 04:26 with 18 violations (iterations
14 to 23: 33, 24, 23, 23, 22, 22, 20, 19, 19, 18; the last, 18), after 3
hours 14 minutes (run T23: 7 hours 44 minutes), and wrote
``6_route.odb``; the antenna check found nothing and the supply check
left no supply pin unconnected. Its final report places 15 of the 18
in the north band, 14 of them on M3, and 16 are metal spacing: nine
between a signal wire on M3 and a supply shape at x 230.5 to 230.8,
279.1 to 279.4 and 306.4 um, four between the LLR chain (``llr_bus``)
and the merged-buffer SRAMs' upper edge (y 188.8 um, columns 2 and 4),
one between a partition 1 LLR bus bit and the partition's edge, and two
shorts.

5. Extraction of the route with 18 violations (analysis)
========================================================

``make final-top`` on that database (the default source; the stage
extracts whatever it is given, so these are figures of a layout that is
not clean, read for what the route gives):

=============================  ==================  ==================
Figure                         Run T24             Run T17a
=============================  ==================  ==================
Setup, SS (func)               -30.0 ps            -30.7 ps
Setup TNS, SS                  -4.44 ns            -0.71 ns
Hold, SS / TT / FF (func)      +14.0 / +6.8 /      passed at every
                               -0.7 ps             corner
Hold, SS / TT / FF (shift)     +14.0 / +6.8 /      -64.5 / -40.6 /
                               +3.9 ps             -36.8 ps
Pins over 320 ps slew, SS      95                  1,340
core_clk skew over the groups  88.9 ps             116.3 ps (flat)
Port to partition pins         232.1 to 247.2 ps   250.7 ps (flat)
=============================  ==================  ==================

The worst setup path runs from the ``llr_tready`` port through the LLR
arbiter's enable tree (three buffers at up to 120 ps of slew) into
``u_llr_arbiter/head_data[489]`` (-30.0 ps); the partitions' command
inputs follow (``u_channel7/cmd_data[7]``, -29.3 ps, at 459 ps of slew).
Of the 95 slew misses, 52 are partition input pins (``cmd_data`` of
partitions 0, 4 and 7 and one ``cmd_valid``, up to 474 ps), 36 are LLR
link cells and 7 request slice cells. The shift-mode hold stage holds:
shift hold passes at every corner. Func hold misses by 0.7 ps at FF.
Setup, func hold and slew need a repair after routing, which needs the
router to continue a routed database (section 6).

``make doc/images/finback_rlc_route.png`` drew the README's routed top
from this run's merged GDS (``6_final.gds`` of the same stage), in place
of run T17a's.

6. The route-fix stage (new)
============================

``flow/finback_rlc/route_fix.tcl`` (``make route-fix-top``) reads the
routed database from disk, releases the wire of every signal net that
the route's final report names (16 nets; the two supply nets are kept)
and routes again along their kept guides, with the flow's limit of 24
iterations; it fails when violations remain and then writes its database
under another name.

Its first run stopped seven minutes into the router's first iteration
with ``DRT-1231`` (``u_mb_rdreg0/q[58]``'s scan-enable pin has no access
point), on a net it had not released, at 60% of the iteration and 214
violations. The count grew from 0 at 10% to 214 at 50%: the router does
not take the routed database as finished, but it did not grow towards
run T17's million either. The stage now releases the net of such a pin
as well and starts the route again, up to eight times (the pin is read
from the router's message in the stage's log).

Run again so (04:44, commit ``d5d84a4``'s stage), the first attempt
stopped on the same pin at the same point and released its net
(``net2883``). The second attempt's first iteration began at the first
attempt's 214 violations, not at the database's 18, which reads as the
router keeping in memory what the stopped attempt left. It reached 600 at 90% and
stopped on another scan-enable pin (``u_req_slice4/out_data[29]``, net
``net2926``); the third began at 600, ended its first iteration at 1,062
violations and stood at 942 at 60% of its second at 05:36, when this
record last landed; the session's end stops it.
Neither pin is near a released net. The router's source (``FlexDR::main`` in
OpenROAD's detailed router, read after the run) says that when any net
already has wires, its iterations 0 to 2 route only the nets without
wires and keep every other net's wires as they are; the full repair
begins at iteration 3. So the first iteration routed the 16 released
nets (and then the two more) among fixed wires in the crowded places,
and the count grew with the violations that those new routes made
against wires that it may not move; the scan-enable pins reached no
access point in those windows. On this database, read from disk, the
router is no quick way to mend 18 violations; the stage stays in the
makefile and out of the chain until a run of it ends clean. Its own
check that fails on violations left has not yet been seen to fail, since
no attempt ended.

7. Beside the runs
==================

A global route trial, one thread, on run T24's tree database (a copy of
``setup.tcl`` outside the repository, run through the flow's
``route_globally`` without the schedule and repair): blockages on M3, M5
and M7 over the east fifth of each partition gap, present during the
global route alone, so that the buses find the partitions' M6 bands and
M7 before the gaps fill. The blockages took 79,826, 59,619 and 48,428
of the router's M3, M5 and M7 resources (3.1%, 2.5% and 1.9% of each
layer's). The route began at 01:23 and was stopped at 04:44 in its 38th extra
iteration to remove overflow (of 50), where the schedule stage's route of
the same database (no blockage) had ended at no overflow after 12 extra
iterations, in about 20 minutes. A fifth of each gap held back is more
than this router settles within the time that the stages can give it;
no figure of its guides was read.

``make mutant-proofs`` on commit ``c7107db`` ran from 02:49 to 04:19, one
proof at a time at low priority, and passed: the seven proofs ended
equivalent to the design (``fifo_write_clear`` in 2,350 s,
``issue_channel_reset`` in 2,082 s, ``release_address_bit`` in 954 s) and
the five controls in a counterexample, as expected. ``issue_channel_reset``
had passed in 1,393 s and timed out at 7,200 s in the two runs before, on
the same inputs.

CI (run C29): ``.ci/run`` in a fresh clone of commit ``55bae5f`` with an
empty home folder passed, 12 of 12, from 05:21 to 05:53, beside the
route-fix stage's third attempt.
