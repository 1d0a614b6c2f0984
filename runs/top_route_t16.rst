=====================================================================
Top run T16: clock port over the partition trunk, wider LLR port, gap
mouths kept free of cells
=====================================================================

Run T16 was built on a replaced machine with an empty ``build/``: the
partition was rebuilt from committed files first (run W8 below), then the
top from its synthesis, with the make defaults (8 threads for the stages,
14 for the detailed route). Figures are from the stages' own reports; the
global route figures are estimates on global-route parasitics.

1. Partition rebuilt: run W8
============================

``make views-channel`` rebuilt the partition to GDS, SPEF and its three
timing views (each corner in an OpenROAD session of its own) in 48
minutes, with 26,815 standard cells, as run W7b. The whole sign-off run
``signoff run signoff/rlc_channel.toml -j 4`` on it ended in
``SIGNOFF PASS rlc_channel: 28 passed`` (setup +22.3 ps, hold +4.2 ps,
the figures of run W7b), without ``--record``.

2. Changes
==========

==========================================  ===========================================================
Change                                      Cause, from run T14
==========================================  ===========================================================
``core_clk`` stands on the north edge       The partition branch ran 176 um from the multiplexer beside
above the partition trunk's root (the       the command port (x 266.7 um) to its root (x 323 um); the
mean of the partition clock pins,           partition pins reached 269.4 to 278.4 ps from the port
x 323.1 um), so the multiplexer and the     against the specification's 270 ps.
branch feeds stand there.
The multiplexer's output gate and the       The same miss: the branch is the gate and three BUFx24
partition branch's feed, root and taps      stages. On the tree stage's database the SLVT cells took
are SLVT (``BUFx24_ASAP7_75t_SL``,          32 ps off the path to the partition pins (368.4 ps against
``AO21x2_ASAP7_75t_SL``); repair still      400.3 ps with the same cells in LVT, placement estimates).
uses no SLVT at the top.
The LLR port's pins stand at 0.288 um       2,258 of run T14's 7,096 violations after 5 iterations lay
(twice the other north pins' pitch), its    at the LLR arbiter's lower edge under the 76 um port, where
controls in its middle.                     the placer packs the arbiter at 50 to 70% cell density. At
                                            the west end of the wider port, ``llr_tready`` to link 7
                                            was the worst placement path in a placement probe, so the
                                            controls moved to the middle.
The rows over each column-gap mouth,        About 4,000 of the 7,096 lay where the partitions' LLR
12 rows deep and 6 um wider than the gap    buses turn out of the gaps into the link boxes, beside link
on each side, are cut after global          cells gathered over each gap (trial T15, whose branch was
placement.                                  not kept, is rebuilt here).
SLVT fillers and decaps are listed in the   Filler placement stopped with DPL-0050 (no filler for
route and ECO stages.                       SLVTN) in a probe of the route stage.
==========================================  ===========================================================

The first global route of run T16 was made on a placement whose row cut
also removed the taps of the other row segments at the same height at the
top of the SRAM row. Sign-off's early run in CI (``--early`` on the
placement) failed it: ``101 cells lie over 30 um from a tap``, all at
y 189.0 and 189.27 um. The cut now removes only the taps of the row
segment that it cuts (70 taps instead of 110), the early run passes
placement (2 of 2), and the stages from placement on were run again. The
figures below are from the second pass.

3. Placement, tree, schedule and global route
=============================================

Placement's own report: setup -63.2 ps (TNS -2.38 ns) against run T14's
-25.9 ps; the worst paths are ``llr_tready`` into the ready registers of
links 6 and 7 and partition 7's ``cmd_ready`` into the command decoder's
skid buffer, which now stands about 38 um further west with the command
port beside the wider LLR port. The tree stage (placement estimates) read
-97.6 ps on the same decoder paths; the global route stage repairs them.

=========================  ==================  ==================  ==================  ==================
core_clk at SS             Tree stage          Schedule, before    Schedule, after     Global route stage
                           (placement est.)    (global routes)     (global routes)     (global routes)
=========================  ==================  ==================  ==================  ==================
Partition flops            557.0 to 596.7 ps   469.5 to 479.5 ps   452.7 to 462.6 ps   452.9 to 462.8 ps
SRAM clock pins            523.2 to 534.8 ps   366.1 to 382.3 ps   391.9 to 408.1 ps   393.3 to 412.1 ps
Read registers             586.4 to 610.5 ps   402.7 to 421.9 ps   465.5 to 484.7 ps   469.8 to 491.0 ps
Other registers            559.8 to 593.0 ps   394.6 to 431.2 ps   438.8 to 475.4 ps   437.0 to 477.9 ps
Skew over the groups       87.2 ps             113.4 ps            92.8 ps             97.7 ps
Port to partition pins     328.7 to 368.4 ps   241.2 to 251.2 ps   224.3 to 234.3 ps   224.6 to 234.5 ps
=========================  ==================  ==================  ==================  ==================

All columns are from the second pass. The tree stage's placement estimates put two balance buffers (29.4 ps each)
on the partition branch, in front of both taps, because a tap's four pins
spread over more than half a buffer's delay in that estimate; on global
routes the pins still reach the partition at 224.6 to 234.5 ps, 35.5 ps
inside the specification's 270 ps (run T14 269.4 to 278.4 ps).

The global route stage ended with no overflow (23.99% of the derated
resources used; 11 extra iterations of the resistance-aware router to
remove it), setup +8.9 ps at SS with no negative slack, hold +26.7,
+14.3 and +7.1 ps at SS, TT and FF, 30,389 standard cells (run T14
31,024) and 622 hold buffers (0.97% of cell area). Its electrical report
lists 11 pins over the 320 ps slew limit at SS, all in links 5 and 6,
left to the ECO's design repair.

The skew over the groups, 97.7 ps, is 33 ps more than run T14's and
close to the 100 ps that the specification allows flat: the read
registers came out 11 ps after their target (478.5 ps mean against
467.4 ps) and the SRAM pins on theirs, so the read group's latest and the
SRAM group's earliest are 97.7 ps apart. The schedule's delay buffers
come in steps of 20 to 27 ps; one delay buffer fewer on the read branch
would take the read group about 20 ps earlier. This is open, to be
judged on routed parasitics.

4. CI
=====

CI run C19 (``.ci/run`` from a clean clone, empty HOME) on commit
``e30b485`` passed 11 of 12 steps and failed ``early_top`` on the taps
(section 2). Run C20 on ``e0bdfdc`` passed 12 of 12, beside the detailed
route.

5. Detailed route
=================

The detailed route started at 03:41 with 14 threads and the 24-iteration
limit on commit ``e0bdfdc`` (its first 25 minutes beside CI run C20).

=========  ==============  ==============
Iteration  Run T14         Run T16
=========  ==============  ==============
0          38,218          42,994
1          16,976          23,061
2          16,709          23,839
3          9,131           16,662
4          7,728           14,998
5          7,096           14,069
=========  ==============  ==============

Iterations 0 to 5 took about 25, 25, 22, 21, 21 and 24 minutes. A probe
of the route stage at 6 threads on the first global route database (the
one with the missing taps) had 42,504 violations after iteration 0 and
was stopped in iteration 1.

After iteration 5 the router's report (25 um by 10 um bins, a probe
script that was not kept in the repository) puts 12,761 of the 14,069
violations in the link band (y 188.8 to 205 um), 1,155 below it and 153
in the north band (run T14: 2,258 at the LLR arbiter's lower edge alone).
The wider LLR port thus cleared the arbiter, but the link band is worse:
4,679 violations lie at x 375 to 400 um, 3,059 at x 450 to 475 um, 2,195
at x 225 to 250 um and 899 at x 300 to 325 um, all at y 190 to 200 um,
which are the mouths of the gaps of partitions 4, 5, 2 and 3 (cut at
x 370.7 to 394.8, 444.7 to 468.8, 222.8 to 246.8 and 296.8 to 320.8 um,
y 189.5 to 192.6 um), mostly end-of-line keep-out and shorts on M2 to M4,
between unnamed repair nets, the links' own nets and the partitions' LLR
buses. The cut moved the cells that gather over each gap about 3 um up
and packed the ones legalized out of it just above the cut, where the
buses still turn, so it made the mouths worse, not better. The next
attempt has to spread the link cells sideways, away from the gap, over
the box's full height (or leave the rows there), not only keep the
bottom rows free.

At this rate (about 22 minutes an iteration and twice run T14's
violations) the 24 iterations would end after the session, so the run
had no routed database when this record was written. It was stopped in
iteration 6 at 05:56, to free the cores for the placement probe below;
no ECO, extraction, GDS or whole sign-off of the top was run in this
session.

6. Placement probe: the cut over the band's full height
=======================================================

A placement probe (4 threads, outside make, on commit ``464316a`` with
``place.tcl`` changed in a scratch checkout; not committed) cut the rows
over the mouths of gaps 0, 2, 3, 4 and 5 over the link band's full
height (16.2 um), and kept the 12-row cut at gaps 1 and 6, whose boxes
hold a register stage (419 um2 of cells each). It cut 71 rows and 185
taps and placed with setup -57.8 ps (TNS -2.39 ns). Cell density in
10 um by 5 um bins (the band's rows, y 190 to 205 um):

==============  ===========================  ===========================
Gap mouth       Run T16 (12-row cut)         Probe (full-height cut)
==============  ===========================  ===========================
2 (x 223-247)   53 to 57% at x 220 to 230    63% at x 210 to 220
3 (x 297-321)   43 to 47% at x 300 to 310    45 to 46% at x 290 to 300
4 (x 371-395)   42 to 52% at x 370 to 380    50 to 63% at x 360 to 370
5 (x 445-469)   46 to 47% at x 450 to 460    41 to 50% at x 430 to 450
==============  ===========================  ===========================

The legalizer only shoves the link cells to the nearest rows beside the
cut, where they stand as densely as before, about 6 um from the gap. A
cut after global placement therefore does not spread them; the placer
itself has to see the room (a cut or density limit that global
placement honours without diverging, or a lower target density in the
band), which is the next thing to try. The probe was not routed.
