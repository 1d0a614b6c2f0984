======================================================================
Read framing mend: partition runs W11 and W11b, trial P20, top run T20
======================================================================

Commit ``4a29d92`` changes the RTL of both levels. The PHY side now arms a
frame from a pulse that the top registers when a request is accepted on
``req_data`` (new partition input ``req_accepted``), and disarms an
unstarted frame when it leaves the core reset. Both levels were rebuilt
from synthesis on a replaced machine (empty build folder), at the
makefile's thread counts.

Testbench
=========

The three new tests were run on the commit before the mend, where each
failed, and on the mended RTL, where each passed. The whole bench passed
on the mend (24 of 24 items, 12 runs, ``bench_cycles`` 44,618, as
before).

======================  ==========================================================  ==========
Test                    Result before the mend                                      After
======================  ==========================================================  ==========
read_stray_waiting      read 1 of tag 212 offered while read 0 was outstanding,     pass
                        then 7 beats with 59 to 72 of 128 LLRs wrong
read_withdrawn_reset    tag 130 released no page within 20,000 cycles (hang)        pass
read_cancelled_stray    tag 162 released no page within 20,000 cycles (hang)        pass
======================  ==========================================================  ==========

Placement trial P20: the top on the placed partition's views
============================================================

The CI flow places the top on views written from the placed partition.
On the new netlist its global placement diverged (GPL-0305) after 3,560
iterations, with the region of link box 0 held at 0.11 overflow while the
routability inflation reached 52%. The eight request acceptance flops
were the only unfenced new cells, standing between the north band, where
their inputs come from, and the link boxes. Fenced into the north band
(commit ``af48b3b``), the placement converged: setup -63.2 ps at SS with
ideal clocks (``llr_tready`` into link 7's ready, a path that the later
stages repair), 27,715 standard cells, 6,038 flops on 8 chains of 754 to
755. The floorplan check and the scan shift simulation of those chains
passed (11,396 bits compared).

Partition run W11: the mended RTL from synthesis
================================================

``make views-channel`` on commit ``4a29d92`` ran the partition from
synthesis to its hand-off views. The detailed route took 61 minutes to no
violation and the ECO's route (every signal wire released along its kept
guide) four iterations to none; both shared the machine with a stray
detailed route of an earlier probe for most of that time. The stages'
own reports (SS setup, func unless named) are below, with trial W9b (the
previous RTL on the same flow) beside them.

=====================  ======================  ======================
Figure                 Run W11                 Trial W9b
=====================  ======================  ======================
Global route setup     +5.8 ps                 +19.0 ps (trial W9)
Routed setup           +20.3 ps                +31.2 ps (trial W9)
Final setup            +21.0 ps                +26.3 ps
Final hold, FF         +7.0 ps                 +6.8 ps
Cell area              3,585.8 um2             3,585.6 um2
Hold buffers           4.20% of cell area      4.57%
Utilization            63.2%                   63.3%
=====================  ======================  ======================

``signoff run signoff/rlc_channel.toml -j 6 --record`` on this layout
failed slack with one endpoint: shift hold at FF -11.0 ps, from
``u_rx_path.u_phy_rx.stray_toggle`` to ``u_rx_path.u_stray_sync.first_stage``
(the ch_clk tree reaches the toggle at 55 ps, the core_clk tree the
synchronizer at 150 ps, both from scan_clk in shift). The ECO's
``repair_timing -hold`` had left that endpoint at -7.6 ps with RSZ-0064.
The run was stopped after its first fourteen checks (all passed but
slack) so that the fix could use the cores, and nothing was recorded.
Commit ``ed2746b`` makes the ECO buffer every endpoint still under its
8 ps margin after the repair, for at most three rounds.

Partition run W11b: the ECO's extra rounds, and sign-off
========================================================

``make views-channel`` on commit ``ed2746b``'s files ran the ECO and the
later stages again on run W11's routed database (the earlier stages'
inputs were unchanged), at the makefile's thread counts. After
``repair_timing`` the rounds buffered 2 endpoints and then 1, and the
stage's worst shift hold read +8.0 ps. The router ended with no violation
after 10,361, 1,355, 974, then 1 for three iterations, in about 50
minutes. The final stage read setup +22.1 ps at SS and hold +6.6 ps at FF
(func), 26,775 cells, 3,586.0 um2, 4.20% hold buffers.

``signoff run signoff/rlc_channel.toml -j 6 --record`` on that build gave
SIGNOFF PASS with 27 checks passed (frozen, macros, antenna, rebuilt,
levels, faults and record not applicable), in 55 minutes:

=====================  ======================  ======================
Figure                 Run W11b                Run W10 (previous RTL)
=====================  ======================  ======================
Setup slack            +25.7 ps                +23.3 ps
Hold slack             +4.2 ps                 +4.3 ps
Cell area              3,586 um2               3,585.6 um2
Power                  3.09 mW                 3.11 mW
Mutants, all           28 of 30                --
Mutants, control       19 of 20 (one hung)     --
=====================  ======================  ======================

Its mutants check names three survivors. Two were proven equivalent on
the previous RTL (the FIFO's write clear in ``write_ready`` and the
channel reset in the buffer controller's issue logic). The third is new:
``core_reset_leaving`` in ``rlc_phy_rx`` with its ``!core_reset`` stuck
at 1, which clears an armed frame all through a core reset, so a first
beat inside the reset is dropped as a stray instead of starting a
discarded frame. The figures in ``signoff.csv`` are this run's.

Test ``read_started_reset`` (chained behind ``vectors``) answers it: channel
0's read 0 is accepted three cycles before a 64-cycle core reset, its first
beat arrives about 40 ns into the reset and the rest after it, and the next
range's page must be normal with its flag clear. With the mutation made by
hand the run fails ("tag 2 beat 0 error flag 1, expected 0" on beats 0 to
9); on the design it passes, and the whole bench passes (24 of 24 items).
Run M4 (commit ``042df61``), the partition's mutants check with that bench
(``--only lock,design,bench,mutants -j 4``), caught 30 of 30 and 20 of 20.
In that run, which shared a loaded machine (load average about 20), mutant
22 and six others were recorded as hung on ``llr_backpressure``, which
with those mutants takes 40 to 41 s of CPU against the check's 38 s and
still ends in BENCH PASS. So the count rests partly on time-outs of a slow
run, not on failures, and it may differ on an idle machine.

CI run C26 passed 12 of 12 on commit ``1a7cf73``.

Not run on the current RTL: the top beyond its tree stage, flat timing,
the top's views and the routed scan shift simulation.

Top run T20: placed on run W11's views, stopped at the tree stage
=================================================================

``make route-top`` on commit ``875fb82`` (the top's flow of commit
``af48b3b``) ran on run W11's views at 8 threads. Placement
converged this time with the final views (GPL-0305 did not recur):
27,660 standard cells, 4,237.0 um2, setup -64.2 ps (TNS -3.21 ns) and hold
-19.7 ps with ideal clocks.

The tree stage's design repair (40% slew margin on placement estimates)
inserted 1,629 buffers in 1,289 nets, against 7,130 in run T19 on the old
partition views, as trial W9's probe predicted. Setup repair after the tree
ended at -107.7 ps (run T19: -80.6 ps at this stage) and hold repair
inserted 1,044 buffers. Legalization then stopped with DPL-0017 on
``u_llr_link3/_515_``, an AO21x2 of link 3 in the leftmost site column of
its fence box, at the mouth of the column gap where the rows are cut to a
10 um segment. The stage was run again in a scratch copy, which saved the
database before legalization, and the failure repeated exactly.

=================================================  ==============
Legalization of that database                      Result
=================================================  ==============
as in the flow (60 um)                             DPL-0017
without a displacement limit, or at 120 um         DPL-0017
the straddling clock load moved out of the fence   DPL-0017
the cell moved one row up                          DPL-0017 on the cell above
fence box widened by 0.54 um to the left           DPL-0016
fences restored with their own members only        DPL-0017
only link 3's fence in place                       DPL-0017
every fence but link 3's in place                  legal
no fence                                           legal
link 3's 37 cells left of the mouth moved 30 um    legal
=================================================  ==============

The legalizer's own debug output on that database gave the cause. Link
3's cell ``u_llr_link3/_532_`` stood at x 279.666 um, 0.18 um left of its
fence box, where the tree stage's repair had left it while the fences were
lifted. The legalizer's search for a group member starts at the cell and
found nothing from outside the region, so it dropped the whole group to
its brick fallback, which searches from the box's nearest corner and
stopped there on ``_515_`` with DPL-0017. The cells near that corner only
made the fallback fail; that is why moving them helped.

Commit ``4f57991`` makes ``restore_fences`` move every member that lies
outside its box to the nearest point inside it. On the saved database
that moved 13 members back, and legalization passed with
``check_placement`` clean. The flow also writes the database before
legalization when the tree stage's legalization fails
(``5_cts_unplaced.odb``). Run T21, the top from placement on run W11b's
views with this fix, was started as these records were written.

Top run T21: the fence fix at the tree stage
============================================

``make route-top`` on commit ``4f57991`` ran the top from placement on run
W11b's views at 8 threads, beside CI runs and helper simulations (load
average about 20). Placement moved 199 fence members back into their boxes
at its own restore and read setup -66.1 ps (TNS -3.58 ns) and hold -19.6 ps
with ideal clocks, 27,672 standard cells. The tree stage then legalized
without error (3 members moved back):

=========================  ===================  ==================
Figure, tree stage         Run T21              Run T19
=========================  ===================  ==================
Setup, SS                  -125.7 ps            -80.6 ps
TNS, SS                    -13.96 ns            -10.02 ns
Hold, SS / TT / FF         +5.6 / +8.9 / +4.6   +6.1 (FF)
Standard cells             31,697               37,467
Hold buffers               924, 1.37%           --
core_clk skew, groups      82.7 ps              --
=========================  ===================  ==================

Its worst paths run from partition 7's ``cmd_ready`` (414 ps clock to
output in the SS view) over about 400 um of repeated wire to the command
decoder's skid enables in the north band. The schedule stage had run for
40 minutes when these records were written, and no later stage had
started; the run ends with the session.

CI runs C27 (commit ``4f57991``) and C28 (commit ``187dc4a``, with
``read_started_reset``) passed 12 of 12.

Mutant proofs on the current RTL
================================

Commit ``d8cd2ec`` brings the proof harnesses to the new ports. ``prove.sh``
ran every proof with the committed limits on the loaded machine (load 10
to 24). Ten proofs gave their expected verdicts at once (five equivalences,
five control counterexamples). ``release_address_bit`` timed out twice at
its 3,600 s limit and passed in 3,587 s on the third run (763 s with a
longer limit). ``fifo_write_clear`` timed out at 7,200 s twice, and two
runs with a 4-hour limit also timed out, with no counterexample; the same
proof on the commit before the mend, with its old harness, also timed out
at 7,200 s under the same load. It is undecided and counts as a failed
proof, so ``make mutant-proofs`` does not pass on the current RTL.
