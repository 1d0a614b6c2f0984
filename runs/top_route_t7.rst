=========================================================
Run T7: the top routed, with its final stage and GDS
=========================================================

The build folder of runs T5 and T6 was lost when the machine was
replaced, before run T6c's figures were read, so run T6c has no record.
Run T7 rebuilt both levels from a clean build folder on commit
``43eae58``, whose top flow is that of run T6c (commit ``fe88985``: the
clock schedule at the tree stage only, and the SDC read again on the
global route's parasitics before repair), with the top's thread counts now
pinned in the Makefile: 8 threads for every top stage, 14 for its detailed
route and ECO. The partition was rebuilt first (run W5 in
``channel_whole_signoff_eco.rst``) and gave the same figures as run E1, so
the top stands on the same views as runs T5 and T6.

1. Placement, tree and global route
===================================

The machine is faster than the one of runs T5 and T6: placement, tree and
global route of the top took 33 minutes together at 8 threads. Placement and tree gave the same figures as runs T6
and T6b (placement WNS -9.8 ps, TNS -0.49 ns, 26,721 cells; after the tree
WNS -24.7 ps, TNS -0.35 ns, hold +12.1 / +8.9 / +2.3 ps at SS / TT / FF,
29,768 cells).

Global route ended with no overflow (24.68% of the resources, 1,793,111 um
of wire). The figures at SS, in ps, are below.

==============================  =====================  =====================
Figure (SS, global route)       Run T6                 Run T7
==============================  =====================  =====================
Setup before repair             -240.8, TNS -27.3 ns   -219.0, TNS -16.2 ns
Setup after repair              -134.0, TNS -19.0 ns   -89.7, TNS -1.6 ns
Hold at FF, not repaired        -101.9                 -97.9
Standard cells                  --                     30,173
==============================  =====================  =====================

The SDC read again on the global route's parasitics took the setup TNS
before repair from -28.8 ns to -16.2 ns at the same WNS, and repair ended
89 endpoints below zero, the worst ``u_channel7/req_ready``.

2. Detailed route
=================

The router ran at 14 threads, stopped after iteration 12 by
``TOP_ROUTE_END_ITER`` (commit ``43eae58``), in 68.5 minutes with a peak of
26.0 GB.

==========  ==========  ============
Iteration   Violations  Minutes
==========  ==========  ============
0           32,427      13.0
1           11,557      16.6
2           11,136      8.4
3           2,534       6.4
4           1,348       4.0
5           783         3.0
6           515         2.4
7           469         2.5
8           377         1.7
9           274         2.1
10          206         2.2
11          133         3.0
12          74          3.0
==========  ==========  ============

The 74 violations left lie in two places only, both at the top of the
12 um gap between two SRAM columns and under a link box: x = 86 to 89 um
(between ``u_mb_sram0`` and ``u_gb_sram1``, under link box 0) and x = 309
to 311 um (between ``u_mb_sram3`` and ``u_gb_sram4``, under link box 3),
y = 187 to 189.5 um, around the SRAMs' top edge at 188.78 um. They are
end-of-line keep-out and spacing misses and shorts on M2 to M5 and cut
spacing on V3 and V4, mostly between nets of the LLR chain
(``channel_tdata``, ``llr_bus``), with a command bus buffer's net and LLR
arbiter cells among them.

3. Routed timing, before the ECO
================================

The final stage on the routed database (``TOP_FINAL_SOURCE`` set to
``6_route.odb``) extracted it and timed both modes at the three corners.

==========  =================  =================  =================
Corner      func setup (ps)    func hold (ps)     shift hold (ps)
==========  =================  =================  =================
SS          -128.9 (TNS -9.9   -105.3             -119.9
            ns)
TT          +55.1              -89.4              -93.8
FF          +114.1             -87.9              -86.0
==========  =================  =================  =================

The worst setup path starts at partition 7's ``llr_tdata[30]`` pin (the
partition's clock pin at 450.8 ps, its output 328.9 ps later), runs
through the AND-OR cells of LLR links 7, 6, 5 and 4 (187, 115, 139 and
85 ps) and two wire buffers into ``u_llr_arbiter/head_data[30]``, whose
clock arrives at 646.2 ps. The chain of links is combinational from a
partition's pin to the arbiter, so a partition at the east end crosses
four link boxes in one cycle.

The clock groups at SS on the extracted layout:

==============================  =====================
Group (SS, ps)                  Run T7, routed
==============================  =====================
Partition pins + 222.3 ps       636.7 to 679.7
SRAM clock pins                 649.4 to 736.8
Read registers                  615.5 to 652.0
Other registers                 654.1 to 804.3
Skew over all groups            188.8
Port to partition pins          414.3 to 457.4
==============================  =====================

4. ECO on the routed top
========================

``make eco-top`` was run twice on the routed database, at 14 threads; neither
wrote a database.

* The first run stopped in setup repair with RSZ-0074 ("Failed to build
  tree from global routes ... found route to 1 pins, expected 3") on an
  LLR arbiter net: rebuffering builds its trees from global routes, which
  the routed database read from disk lacks for some nets. The ECO's setup
  repair now sizes, swaps threshold flavors and swaps pins only
  (``-skip_buffering -skip_gate_cloning``, commit ``eb7514b``).
* The second run extracted the routed layout (setup -128.9 ps at SS, hold
  -105.3 ps at the worst corner on 2,880 endpoints, TNS -72.1 ns), resized 316 cells and
  swapped pins on 255, which took setup to -88.0 ps, and added no delay
  buffers to the grant registers (their setup +60.6 ps). Hold repair ran
  for about 30 minutes and ended at -49.9 ps (TNS -1.5 ns, area +0.5%),
  with RSZ-0064. Legalization with every old cell locked then failed
  (DPL-0036) on new hold buffers, among them those inside the SRAM
  wrappers (``u_gb_sram0/hold*``). The SRAMs' pins face the read-register
  channels, which the read registers fill; where each failing buffer
  stood was not read.

The final stage and every later check of this record therefore ran on the
routed database as it was, without ECO (``TOP_FINAL_SOURCE`` set to
``6_route.odb``), and no hold repair has run on the top since the tree
stage.

5. Whole sign-off run T7a
=========================

``signoff run signoff/finback_rlc.toml -j 8 --record --out
build/signoff/finback_rlc_t7a`` was run on the final stage's files of the
routed top without ECO (layout of commit ``43eae58``, the sign-off
configuration and pending list of commit ``5d2e1c4``). It took 31 minutes, most of it in drc
(1,860 s), and ended in ``SIGNOFF FAIL finback_rlc: 13 passed``. It wrote
the top's figures into ``runs/signoff.csv``.

==========  ====================================================================
Verdict     Checks
==========  ====================================================================
PASS (13)   lock, size, placement, structure, design, grid, rtl, equiv,
            coverage, macros, bench, mutants, goals
FAIL        gatesim (2 of 24 items), crossings (3 of 4); and power, corners,
            parasitics, sdc, constrained, exceptions, levels and record, whose
            every item passed but whose pending rows had nothing left to hold
OPEN        routing (4 of 19), ir (0 of 2), drc (3 of 5), lvs (5 of 7), slack
            (25 of 36), clocks (5 of 10), electrical (7 of 13)
N/A         frozen, antenna, rebuilt, faults
==========  ====================================================================

The misses, each now a row of ``signoff/pending`` with its figure:

* gatesim: 22 of 24 runs failed from three of the four starts (seeds 1
  and 3 and all ones; seed 2 passed), on the synthesized and on the final
  netlist alike, at the partitions' RTL assertion
  ``u_buffer_ctrl.no_access_in_release`` in the first cycles. At this
  level each partition is simulated as its RTL. The assertion is judged
  whenever the partition's ``reset`` is low, and from a random start that
  is the case before the partition's reset synchronizer has asserted
  reset at all. A trial with the three RTL assertions of the partition
  (two in ``rlc_buffer_ctrl``, one in ``rlc_out_buffer``) guarded until
  reset has been seen passed all 48 runs of the synthesized top (12
  tests, 4 starts each, with the check's own command lines). That
  change is commit ``612d046``, and the partition's whole run on it is
  run W6 (``channel_whole_signoff_eco.rst``); the top has not been
  rebuilt on the new partition.
* crossings: the reset entry took the reset ports into the partitions'
  reset pins, which at this level are pins of a timing view, not
  flip-flops. The partitions take them into their own two-flop
  synchronizers, which the partition's own crossings check judges (run
  W5). An entry of scheme ``other`` for those 16 pins now comes first; a
  run of ``--only crossings`` then passed 5 of 5 items.
* slack: func setup -128.9 ps at SS on 308 endpoints (the LLR chain,
  section 3); func hold -105.3 / -89.4 / -87.9 ps at SS / TT / FF; shift
  hold -160.4 / -130.8 / -116.2 ps; shift output hold on ``scan_out``
  -16 to -51 ps. Hold is unrepaired (section 4).
* clocks: the port registers' skew is 117 to 124 ps against 44.4 ps, with
  request slice 7's output registers at 753.5 ps against a mean of
  636.4 ps at SS, and 32 of that slice's register clock pins have a slew
  of 274 ps at TT against 60 ps.
* electrical: 950 pins over the 0.32 ns slew limit at SS (117 at FF),
  the worst ``u_core_clk_mux/_3_/B`` (0.58 ns) and request slice 7's
  output buffers (0.52 ns). No design repair ran after detailed routing.
* ir: 3.61% static drop on VDD and 3.02% on VSS against 2%, the worst at a
  balance buffer of the other registers' clock at (330.3, 189.8) um, on
  the SRAMs' top edge.
* routing, drc and lvs shorts: the 74 router violations of section 2.
  The deck found 4 M4.S.2 and 2 V4.S.1-2-3 markers at (86.48, 189.04) and
  (310.74, 188.99) um, and the trace 7 shorts, all among them.
* lvs wells: 1,376 n-wells reach no tap; the first listed lie at
  x = 571.878 um, inside partition 7's footprint, among the partition's
  own fillers and buffers. A KLayout script run by hand on the top's GDS
  (not committed) counted 172 merged n-wells in the partition's GDS cell,
  8 x 172 = 1,376, and 4,358 in the top outside the partitions. The check
  at the top therefore flags every n-well of the partitions and none of
  the top's own: it does not see the taps inside a hardened block. The
  item stands in ``signoff/pending`` with a ``tool:`` reason, and the
  partition's own wells item, which passes on the same GDS cell, stands
  in for it. A ``--only lvs`` run with the item's own row then listed
  both lvs items as open.

Run T7b repeated the whole run on the same files after the pending list
was rewritten with run T7a's figures and the crossing entry for the
partitions' reset pins was added (``-j 6 --record --out
build/signoff/finback_rlc_t7b``, 40 minutes). It ended in ``SIGNOFF OPEN
finback_rlc: 21 passed; open: gatesim, routing, ir, drc, lvs, slack,
clocks, electrical``, with frozen, antenna, rebuilt, faults and record not
applicable. Its open items read as run T7a's, and its figures equal T7a's
apart from the RTL simulation's run time (20.5 s against 12.2 s);
crossings passed 5 of 5 items, and every check that T7a failed only on a
stale pending row passed. It rewrote the top's figures in
``runs/signoff.csv`` with the same values.

6. Own scripts on the routed top
================================

On the same final files (``TOP_FINAL_SOURCE`` set to ``6_route.odb``):

* ``make flat-timing`` (both netlists, each partition copy's SPEF, 4
  jobs, about 3.5 minutes a corner) failed 10 items, as expected on an
  unrepaired top. Setup -182.5 ps at func SS (555 endpoints), +31.3 ps at
  TT and +99.4 ps at FF; hold -109.7 / -89.4 / -87.9 ps in func and
  -204.0 / -145.5 / -169.1 ps in shift at SS / TT / FF. The clocks read
  804.3 ps of core_clk insertion over all sinks (600 allowed), 197.9 ps
  of skew (100), 459.3 ps from the port to the partition clock pins
  (270), 230.8 ps inside a partition (250) and 150 ps with 5.6 ps of skew
  for each ``ch_clk`` (350 and 80). The hold report gives 4.00% hold
  buffers over both levels (10% allowed), 1.53% at the top.
* ``make layout-figures`` passed its own items (SLVT 16.84% of all
  243,589 instances, 0% at the top; partition M6 tracks 82.6% free) but
  the routed floorplan check failed on its cell density, 0.988 of the
  row area, because it counted fillers and decaps. The check now counts
  logic only (commit ``eb7514b``) and reads 0.096 on the same database,
  all items passed.
* ``make scan-shift-sim-final`` passed: every chain of both routed
  netlists shifted its pattern, 10,842 bits compared, in 96 s.
* ``make doc/images/finback_rlc_route.png`` drew the routed top from its
  GDS (routing layers only); it is the README's second top picture.

7. Next steps
=============

- LLR chain: register the chain part-way, so that no partition's
  ``llr_tdata`` crosses more than two link boxes in a cycle, with the
  page's valid and last carried beside the data (an RTL change under the
  freeze rule, named by this record's setup miss).
- Hold at the SRAMs' write-data inputs: on the routed layout the SRAM
  clock pins see the clock at 649 to 737 ps, against 617 to 646 ps in the
  tree's estimate, at SS. Either schedule the groups on routed
  parasitics, or leave sites free at the SRAMs' pin edges inside the
  read-register channels for the ECO's hold buffers, which found none
  (DPL-0036).
- Slew: run design repair on the routed top before hold repair; the clock
  of request slice 7 and the core clock multiplexer's input break the
  limits.
- Router leftovers: the two column gaps under link boxes 0 and 3.
