=====================================================================
Top run T22: bus input nets out of the tree stage's margin repair
=====================================================================

Run T22 is the top of the current RTL on run W11b's partition views, from
run T21's placement database, with one flow change: the tree stage leaves
the command bus input buffers' nets out of its slew repair 40% under the
limit (commit ``040dc16``). Run T21's record (``top_route_t21.rst``,
section 2) found 451 of that repair's buffers on those nets, legalized in
the link boxes just above the partitions' upper edge, where most of its
detailed route's violations lay.

The tree, schedule, shift-hold and global route stages ran first as a
trial in a scratch build (the flow scripts called directly with 8
threads, 00:12 to 02:58), with the change as committed but for the
comment's last six lines. Their databases were then taken into the
project's build and ``make route-top TOP_ROUTE_END_ITER=12`` on commit
``040dc16`` ran the detailed route with 14 threads from 03:03. The
machine also ran the mutant proofs (up to four at a time until 00:40,
then one).

1. Tree, schedule, shift hold and global route
==============================================

=============================  ==================  ==================
Figure                         Run T21             Run T22
=============================  ==================  ==================
Tree stage slew repair         1,510 buffers on    972 buffers on
                               1,225 nets          750 nets
Tree stage setup, SS           -125.7 ps           -125.7 ps
Schedule: skew over groups     87.7 ps             86.2 ps
Shift hold before, SS          -101.8 ps           -101.1 ps
Shift hold after, SS/TT/FF     +22.0 / +18.0 /     +23.9 / +18.8 /
                               +14.3 ps            +14.3 ps
Global route setup, SS         +11.5 ps            +10.4 ps
Global route hold, SS/TT/FF    +17.0 / +12.0 /     +14.7 / +8.6 /
                               +6.9 ps             +6.3 ps
Global route slew repairs      2                   8
Overflow                       0                   0
Standard cells                 32,862              32,319
Hold buffers (report's count)  2,092               2,099
Skew over the groups           69.8 ps             70.4 ps
=============================  ==================  ==================

The global route stage's repair at the plain limit found 8 slew misses,
so the bus input nets that the tree stage no longer repairs do not miss
the limit on the global routes' estimates. The shift-hold stage's
repair ended with RSZ-0064 (not every endpoint reached its 15 ps margin);
its worst endpoint stood at +14.7 ps at SS, and the stage's own report
reads the figures above.

Standard cells (well taps included) counted by 10 um band of y, on each
run's global route database:

=============  ==========  ==========
Band (y, um)   Run T21     Run T22
=============  ==========  ==========
90 to 100      810         810
100 to 110     2,904       2,448
110 to 120     2,738       2,722
180 to 190     1,633       1,608
190 to 200     8,969       8,956
200 to 210     9,529       9,516
=============  ==========  ==========

2. Detailed route
=================

``make route-top TOP_ROUTE_END_ITER=12`` started at 03:03, 14 threads.
The limit of 12 iterations was set so that the route would write its
database before the session's end; that database serves only to read,
since this router does not continue a route from a database read from
disk (``top_route_t17.rst``, section 8: run T17's routed ECO trials
rerouted every net and the violations grew past a million). The comments
of ``flow/finback_rlc.mk`` and ``flow/finback_rlc/route.tcl``, which still
said that the ECO's route would continue a stopped route, were corrected
in commit ``8b762a2`` (a comment change, which makes the next ``make
route-top`` run the route again).

=========  ==============  ==============  ==============
Iteration  Run T17         Run T21         Run T22
=========  ==============  ==============  ==============
0          27,763          32,214          31,296
1          8,051           11,157          10,546
2          7,724           10,198          10,192
3          2,101           4,140           4,148
4          1,567           2,943           3,200
=========  ==============  ==============  ==============

Iterations 0 to 4 took 32, 45, 25, 28 and 24 minutes (run T21: 25, 42,
25, 27 and 20). Iterations 0 to 3 ended within 6% of run T21's counts
(within 0.3% at iterations 2 and 3), and iteration 4 at 3,200 against
2,943: taking 456 cells out of the band between y 100 and 110 um, just above
the partitions' upper edge, did not change the route's course. The lead of
``top_route_t21.rst`` (section 2) is thereby tested and does not explain
the slow convergence; the cause is not found.

What the figures do say: in run T21's iteration-5 report (this run's
was not yet written) the violations lay where the partitions' buses (about 660 nets each, from the east edge's pin row)
rise through the 12 um gaps on M3, M5 and M7 and turn into the link
boxes and the north band; the global route keeps all the vertical
layers' tracks in those gaps (no adjustment, ``setup.tcl``), and it
reports no overflow there. That the detailed route then meets a demand
close to the gaps' whole vertical capacity is a reading of the
floorplan's own figures (about 660 nets on about 700 tracks, comment in
``setup.tcl``), not a measurement of this run.

At the first landing of this record (05:45) the route was in iteration
5; it was left to run to its limit of 12 iterations for its violation
reports. Iteration 5 ended at 2,735 violations (run T21 2,441).
The session ended during iteration 6, which stopped the route: no
later report and no database were written. Run T23 ran the same route
again to the flow's limit (``top_route_t23.rst``).

Where the violations lie after iteration 5, from the router's reports of
both runs (``6_route_drc.rpt-5.rpt``; every marker read, by the centre
of its box; the partitions span y 5.4 to 100.5 um, the SRAMs y 104.8 to
188.8 um; "gap" is a marker between two partitions or two SRAMs, a
script outside the repository):

==============================  ==========  ==========
Region                          Run T21     Run T22
==============================  ==========  ==========
Partition row, in a gap         864         680
Partition row, over a block     19          10
Between the rows, in a gap      431         336
Between the rows, over a block  52          41
SRAM row, in a gap              97          105
SRAM row, over an SRAM          5           10
North band, y 188.8 to 192      400         683
North band, y 192 and above     573         870
All                             2,441       2,735
==============================  ==========  ==========

By y, 795 of run T22's markers lie between 98 and 102 um (the gaps'
lower mouths, at the partitions' upper edge; run T21 897) and 792
between 188 and 192 um (the gaps' upper mouths into the north band; run
T21 489), most on M3, M2 and M4. In the north band 1,007 of run T22's
1,553 markers lie between x 200 and 300 um, where the partitions' LLR
buses (``channel_tdata``) meet the LLR links' chain (``llr_bus``) and
the LLR arbiter; those names lead the markers' nets there. Run T22 moved
violations from the lower mouths to the upper ones and the north band;
the two mouths of the gaps, where the buses turn between the vertical
gaps and the horizontal bands, hold most of both runs' violations. This
is where the next change has to act; no change aimed at it has run.

3. Mutant proofs
================

Each of ``make mutant-proofs``' twelve proofs was run once with
``tests/proofs/prove.sh`` on commit ``8d909ea``, four at a time from
00:12 (then fewer as they ended, beside the top's stages at 8 threads):

* passed as expected: ``request_due_reset`` (6 s), ``request_held``
  (10 s), ``group_capture_read0`` (22 s), ``ready_reset`` (2 s),
  ``release_address_bit`` (1,178 s), ``issue_channel_reset`` (1,393 s);
* controls ending in a counterexample as expected: ``fifo_read_clear``
  (39 s), ``release_never_stalls`` (9 s), ``request_never_valid`` (20 s),
  ``head_never_taken`` (3 s), ``release_last_early`` (46 s);
* ``fifo_write_clear`` timed out undecided at its 7,200 s limit (the
  engine at frame 57), a failure of the target.

Run again alone from 02:33 (beside the detailed route at 14 threads), the
same ``prove.sh fifo_write_clear pass`` passed in 4,410 s. The session
before, it passed in 3,508 s on the same harness. The engine's frame
counts of the two runs of this session differ from frame 10 on, so the
proof's time varies from run to run; its limit is now four hours (commit
``8b762a2``). ``make mutant-proofs`` as a whole has not been run under
the new limit.
