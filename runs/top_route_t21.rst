=====================================================================
Top run T21 on the current RTL: schedule to detailed route
=====================================================================

Run T21 is the top of the current RTL (read framing mend, commit
``4a29d92``) on run W11b's partition views, with the fence fix of commit
``4f57991``. Its placement and tree stage are recorded in
``read_framing_w11_t20.rst``. This record takes it from the schedule stage
on: ``make route-top`` on commit ``745a86e`` (no flow file changed since
``4f57991``), 8 threads a stage and 14 for the detailed route, on a machine
that otherwise ran one proof at a time (load 2 to 3 before the detailed
route). The shift-hold stage had been stopped by the end of the session
before; it ran again from the saved schedule database.

1. Schedule, shift hold and global route
========================================

Each of the three stages routes globally afresh with the same settings
(``route_globally``), and each of those routes took 38 to 39 minutes,
with 10 extra iterations to remove overflow, ending at none.

The schedule stage's own report, at the end of its global route:

=========================  =========================
Figure                     Schedule stage
=========================  =========================
Partition group            444.1 to 450.6 ps
SRAM group                 385.4 to 401.2 ps
Read registers             454.5 to 473.1 ps
Other registers            434.5 to 469.6 ps
Skew over the groups       87.7 ps
Port to partition pins     216.7 to 223.2 ps
=========================  =========================

The shift-hold stage (shift constraints alone, global-route estimates)
found 1,047 endpoints with hold misses and inserted 186 hold buffers
(15 ps margin):

=============================  ==================  ==================
Shift hold (estimates)         Before repair       After repair
=============================  ==================  ==================
SS                             -101.8 ps           +22.0 ps
TT                             -71.8 ps            +18.0 ps
FF                             -49.8 ps            +14.3 ps
=============================  ==================  ==================

The worst endpoint before repair was ``u_channel3/scan_in[7]``.

The global route stage (func constraints) read setup -7.4 ps at SS (TNS
-219.2 ps; -24.2 ps once the port delays were read again on the routes)
and two slew misses before its repair, and after it:

=========================  ===================  ==================
Figure, global route       Run T21              Run T19
=========================  ===================  ==================
Setup, SS                  +11.5 ps             +8.4 ps
TNS, SS                    0                    0
Hold, SS / TT / FF         +17.0 / +12.0 /      +6.9 (FF)
                           +6.9 ps
Overflow                   0                    0
Standard cells             32,862 (4,986.5      37,462
                           um2)
Skew over the groups       69.8 ps              88.3 ps
Port to partition pins     216.9 to 222.1 ps    215.9 to 222.4 ps
=========================  ===================  ==================

The stage's report counts 2,092 delay cells as hold buffers (3.06% of the
cell area); that count includes the schedule's balance buffers.

Cells in the partition gaps, counted by 10 um band of y on the schedule
database (every standard cell but the taps):

=============  ==========  ==========  ==========
Band (y, um)   Run T17     Run T19     Run T21
=============  ==========  ==========  ==========
70 to 100      4           2,653       148
100 to 110     1,500       4,527       2,166
=============  ==========  ==========  ==========

The partition's BUFx6f outputs (run W10 and later) keep the tree stage's
slew repair out of the gaps, as the probe of ``top_route_t19.rst``
(section 4) predicted.

2. Detailed route
=================

The detailed route started at 18:58 with the flow's limit of 24
iterations.

=========  ==============  ==============  ==============
Iteration  Run T17         Run T19         Run T21
=========  ==============  ==============  ==============
0          27,763          38,211          32,214
1          8,051           16,805          11,157
2          7,724           17,953          10,198
3          2,101           9,390           4,140
4          1,567           7,729           2,943
5          1,237           6,901           2,441
6          1,098           6,376           2,150
7          986             6,080           2,063
=========  ==============  ==============  ==============

Iterations 0 to 5 took about 25, 42, 25, 27, 20 and 15 minutes. The
router's report after iteration 5 (2,441 violations) has 854 shorts,
796 end-of-line keep-out, 372 metal spacing, 199 cut spacing and 194
end-of-line spacing markers, most on M3 (989), M5 (391), M4 (371) and M2
(345). By net, 2,105 name a partition's LLR output (``channel_tdata``),
476 the LLR links' bus (``llr_bus``) and 324 the request data
(``partition_req_data``). By y, 1,353 lie between 90 and 110 um (the
partitions' upper edge and the link fences above it) and 1,075 between
180 and 220 um (the north band). These are the places of run T17's
violations, which its route cleared by iteration 21; here each iteration
removes about the same share (17% at iteration 5, run T17 21%) from
twice the count, so at this rate the flow's limit of 24 iterations may
end with violations left.

What stands there now: a count on the global route database of the
standard cells between y 90 and 110 um names 461 BUFx12 cells of repair's
``wire`` buffers among them. Of the 860 such buffers in the whole top, 451
sit on the output nets of the command bus's input buffers
(``bus_buffer<c>_cmd_data_<n>_net``) and 68 more on ``channel_cmd_data``.
Between y 100 and 105 um, 393 of them are driven by a BUFx4f (a bus
buffer) and 64 by another BUFx12 wire buffer. The flow puts each partition
input's BUFx4f bus buffer in the link box above the partition, from where
its net drops down the 12 um gap to the pin on the partition's east edge.
The tree stage's slew repair 40% under the limit (commit ``f3b07c8``)
buffers those nets as well, and its buffers land in the link boxes just
above the partitions' upper edge, where the LLR buses rise. This is a lead
for the next run, not a tested cause: a stronger input bus buffer, or
those nets left out of the margin repair, would keep about 450 cells out
of that band. Neither was tried, and run T17, which had no slew repair at
the tree stage, left no database to count.

A what-if probe on run T21's placement database (``repair_design
-slew_margin 40`` on placement estimates, as the tree stage runs it,
ideal clocks, one session each, nothing written back) counted the repair
buffers on those nets with the bus input buffers as placed and swapped to
stronger cells:

==========================  ===========  ===========  ===========
Bus input buffer            BUFx4f       BUFx12f      BUFx16f
==========================  ===========  ===========  ===========
Repair buffers, all         858          551          527
On the bus buffers' nets    451          214          191
On ``channel_cmd_data``     68           68           68
==========================  ===========  ===========  ===========

The first column gives the same 451 as the global route database, so the
buffers come from this repair. A stronger buffer halves them but leaves
about 200, since the wire down the gap, up to about 95 um, sets the slew.
Leaving those nets to the global route stage's repair at the plain limit
would keep them out of the tree stage, at the risk of slew misses after
extraction that the margin was set against (of run T17's 1,165 nets
over the limit, 213 were top nets of 50 to 210 um, not split by bus). None of this
has been run through a stage.

Iteration 7 removed only 4% (2,150 to 2,063; run T17 10%), and
iteration 8 stood at 1,996 at 60% of its work. At that rate the route
would not have converged within the flow's 24 iterations nor ended
before the session, so it was stopped at 22:24 in iteration 8. No
database was written. Every later stage (extraction, sign-off, flat
timing, views, the routed scan shift simulation) has not been run on the
current RTL.

3. Partition mutants on a lightly loaded machine (run M5)
=========================================================

``signoff run signoff/rlc_channel.toml --only lock,design,bench,mutants
-j 4`` on commit ``745a86e``, beside the top's global route stage (load
about 6), took 19 minutes. It caught 29 of 30 and 19 of 20:

* survivors: 20 (the FIFO's ``!write_clear`` in ``write_ready`` stuck at
  1) and 95 (the channel reset in the buffer controller's issue logic
  stuck at 0), the two that the mutant proofs cover;
* mutant 22 (the reset-leaving disarm of ``rlc_phy_rx``) was caught by a
  test, not by a time-out;
* two control mutants, 99 and 108, were counted as hung
  (``llr_backpressure``, and ``reset_phase`` chained with
  ``read_cancelled_stray``); a hang counts as caught.

Run M4 (load about 20) had counted seven mutants as hung on time-outs;
this run's count does not rest on a slow machine. The partition's
recorded sign-off figures stay those of run W11b (28 of 30, 19 of 20 in
that run's own mutants check).

4. Mutant proof fifo_write_clear decided
========================================

On the lightly loaded machine the receive path's proof of partition
mutant 20 (``tests/proofs/prove.sh fifo_write_clear pass``, one
property, the FIFO outputs of both copies agree) again timed out at its
7,200 s limit, undecided, with the PDR engine at frame 90.

The harness now conjoins lemmas with that property into one assertion
(commit ``2b632e1``): both FIFOs hold the same read pointers, the
same write pointers outside a write-side clear, the same synchronized
write pointer unless the read side is cleared, and every memory word
that differs between them lies outside each window of words that either
side may still read (from the read pointer to the synchronized and the
in-flight write pointer, and from the synchronized read pointer to the
write pointer). The engine proves the conjunction whole, so each lemma is
proven too. A first trial with the lemmas as separate assertions proved
seven of 32 outputs and left the others timing out (ABC's PDR proves each
output on its own); the conjoined property was proven in 3,786 s beside
the top's detailed route. The control ``fifo_read_clear`` still ends in a
counterexample with the new harness (step 44, on the conjoined
assertion). Commit ``2b632e1`` carries that harness; ``prove.sh
fifo_write_clear pass`` on it passed in 3,508 s (beside the detailed
route). The buffer controller's proofs get a two-hour limit in the same
commit, since ``release_address_bit`` had passed 13 s under its one-hour
limit; that proof was running again when this record was written. The
whole ``make mutant-proofs`` has not been run since.

5. Trial T22, started
=====================

Trial T22 runs the top again from run T21's placement database, in a
scratch build, with one change to the tree stage, not committed: the bus
input buffers' nets (``bus_buffer*_net``) are set dont_touch during its
``repair_design -slew_margin 40`` and released before its setup repair,
so that only the global route stage's repair, at the plain limit,
buffers them. Its first start (22:26) matched no net: the pattern
``bus_buffer*_net`` missed the number that ``insert_buffer`` appends to
the net names (STA-0361), so its tree stage repeated run T21's exactly
(1,510 buffers in 1,225 nets, 31,697 cells, setup -125.7 ps). It was
started again at 22:46 with ``bus_buffer*_net*`` (tree, schedule,
shift-hold and global route stages, 8 threads) and had no result when
this record was written.
