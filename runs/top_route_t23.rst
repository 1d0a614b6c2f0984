=====================================================================
Top run T23: run T22's detailed route to the flow's limit
=====================================================================

Run T23 is run T22's detailed route run again, with no change, to the
flow's limit of 24 iterations: ``make route-top`` on commit ``8935721``
from run T22's global route database (its stamps set, so no earlier stage
ran again), 14 threads, started at 06:43. The route's inputs differ from
run T22's only in comment lines of ``route.tcl`` (commit ``8b762a2``) and
in the iteration limit, and the router repeated run T22's counts exactly
(31,296 violations after iteration 0). Beside it the machine ran, at one
thread each, the probes of sections 3 and 4 and the whole ``make
mutant-proofs`` (section 5).

1. Why the same route again
===========================

The records of runs T21 and T22 said that a route on this course would
not converge within 24 iterations, reading about 4% fewer violations an
iteration after iteration 7 as the rate for the rest of the route. Run
T17, the one top that routed to the end, removed 11%, 10%, 5% and 4%
in iterations 6 to 9 and then 62% and 93% in iterations 10 and 11
(``top_route_t17.rst``, section 4). Run T21 was stopped in iteration 8
and run T22 by the session's end in iteration 6: neither reached the
iteration where run T17's count fell. The claim rested on an
extrapolation that run T17's own course contradicts, so this run takes
the same route past iteration 10 to find out.

2. Detailed route
=================

=========  ==============  ==============  ==============
Iteration  Run T17         Run T21         Run T23
=========  ==============  ==============  ==============
0          27,763          32,214          31,296
1          8,051           11,157          10,546
2          7,724           10,198          10,192
3          2,101           4,140           4,148
4          1,567           2,943           3,200
5          1,237           2,441           2,735
6          1,098           2,150           2,253
7          986             2,063           2,164
8          938             stopped         2,068
9          898             --              1,863
10         341             --              1,068
11         25              --              378
12         19              --              196
13         19              --              98
14         5               --              33
15         5               --              24
16         2               --              23
17         2               --              23
18         2               --              22
19         2               --              22
20         2               --              20
21 to 24   0 (ended)       --              19 / 19 / 18 / 18
=========  ==============  ==============  ==============

Iterations 0 to 5 ended on run T22's counts to the violation (its record,
section 2), as the unchanged inputs lead one to expect. Iterations 0 to
16 took 39, 53, 28, 31, 28, 22, 19, 19, 21, 22, 15, 15, 10, 12, 23, 29
and 10 minutes.
Iterations 6 to 9 removed 18%, 4%, 4% and 10% (run T17: 11%, 10%, 5%,
4%), and iterations 10 to 12 removed 43%, 65% and 48% (run T17: 62%, 93%,
24%). The route falls at the same iterations as run T17's, from about
twice the count, so the records' claim that it could not converge within
the limit is withdrawn.

At this record's first landing (12:14) the route was in iteration 13.
At its second (13:34) it was in iteration 17 with 23 violations left.
At its third (13:50) iteration 18 had ended at 22, in 15 and 8 minutes
for iterations 17 and 18, with five iterations left before the limit and
no routed database written. At that pace the limit falls near the
session's end, and 22 violations that two iterations hardly moved may
still stand there: the route may end with violations, or be stopped by
the session's end before it writes its database. At 14:10 iterations 19
and 20 had ended at 22 and 20 (8 minutes each), three iterations left.
The route ended at the limit with 18 violations (iterations 21 to 24:
19, 19, 18, 18) and wrote ``6_route.odb`` at 14:27, minutes before the
session's end; the antenna check found nothing and the supply check left
no supply pin unconnected. That database has violations and serves for
reading and for the ECO probe from disk; nothing was run on it. The
router's own summary after iteration 13 put the 98 left on M2 (41), M3
(34) and M4 (13), as metal spacing, end-of-line keep-out and shorts.

The late iterations take longer than run T17's did: iterations 13 to 16
took 10 to 29 minutes each with 98 to 23 violations left, and the
router's own figures for iteration 14 read 30 minutes of processor time
in 23 minutes, about one and a third cores of the 14 it was given. The
whole route of this global route database thereby takes about seven
hours or more (run T17: 2 hours 19 minutes), longer than a session
leaves once a session's work has landed: a route started at a
session's start cannot reach sign-off in the same session, and a route
stopped by the session's end leaves nothing. Either the route has to
become faster (fewer violations to clear at its start, as run T17 had),
or a database written at a lower limit has to be continued in the next
session, which section 4 suggests this router can do and which has not
been tried on the top since run T17.

3. Slews on run T22's global routes (probe)
===========================================

A probe (a script outside the repository, one thread) read run T22's
global route database with its own global routes
(``global_route -start_incremental``, then ``estimate_parasitics
-global_routing``, the func constraints, SS) and counted the pins over
a set of slew limits, as the probe of ``top_route_t17.rst`` (section 8)
did on run T17's routes:

==================  ==================  ==================
Slew over           Run T22 (pins)      Run T17 (pins)
==================  ==================  ==================
320 ps (the limit)  0                   11
260 ps              44                  --
230 ps              273                 --
220 ps              --                  2,333
209 ps              732                 --
192 ps              1,627               4,836
==================  ==================  ==================

Of the 732 pins over 209 ps (the limit divided by 1.53, the median ratio
of run T17's extracted to estimated slews), 324 are inputs of the LLR
links' cells, 143 of the read registers, 64 partition ``cmd_data`` pins,
57 in the request slices, 53 in the LLR arbiter and 43 in the request
arbiter. The worst are the channel clock multiplexer's inputs and
partition 0's ``scan_mode`` pin (314 to 316 ps). This is an estimate,
not an extraction. If run T17's ratios hold, some hundreds of pins will
be over the limit once the route is extracted (run T17: 1,340), about
half of them in the LLR links, and the electrical check will not pass on
this layout without a repair after routing or a larger margin before it.
Only the extraction of the routed database can say.

4. A routed ECO read from disk, on the flow's gcd example (probe)
=================================================================

The top's routed ECO was taken out of the chain because on run T17's
database its detailed route reported over a million violations within
its first iteration (``top_route_t17.rst``, section 8), and the cause
was not found. A probe on the flow's own ``gcd`` example for this kit
(``make ... route`` in a scratch work folder, one thread) tried the
same order of commands on a routed database read from disk and on one
routed in the same session: remove the fillers, ``global_route
-start_incremental``, one buffer by ``insert_buffer``,
``detailed_placement``, ``global_route -end_incremental``, then
``detailed_route``. Read from disk, the second route began at 12
violations and ended at none after four iterations; in the same session
it began at 5 and ended at none. The routed database keeps every net's
guides (431 of 431 routed nets). So this router does continue a routed
database read from disk on a small design; what made run T17's ECO
explode is specific to the top or to that ECO script, and is still not
found. The same probe on run T23's routed database is the next test.

5. Mutant proofs
================

``make mutant-proofs`` on commit ``8935721`` ran from 07:33, one proof at
a time at low priority beside the detailed route:
``fifo_write_clear`` passed in about 65 minutes (under its four-hour
limit); ``issue_channel_reset`` timed out undecided at its two-hour
limit (it passed in 1,393 s in the round before, on the same RTL and
harness), a failure of the target; ``request_held`` and
``request_due_reset`` passed. ``release_address_bit``,
``group_capture_read0`` and ``ready_reset`` passed, and each of the five
controls ended in a counterexample as expected. The target failed (11 of
12 as expected, 271 minutes in all, ending 12:05). The buffer
controller's proof ``issue_channel_reset`` has now taken 1,393 s once and
more than 7,200 s once on the same inputs; it stays a listed miss, and
its limit was not changed in this session.
