# Finback-RLC

Finback-RLC is the neighbor-wordline read-level compensator of an enterprise
SSD controller. For every 4 KiB column range of each of eight NAND channels it
requests three neighbor-wordline reads and four re-reads at programmable read
levels, groups every bitline by its aggressor pattern, keeps each bitline's bit
from its group's re-read, and delivers a 4-bit LLR per bitline on a 512-bit
AXI4-Stream port. It is built in the ASAP7 kit at a 1.125 GHz core clock as a
top level `finback_rlc`, holding sixteen SRAMs and eight copies of the hardened
channel partition `rlc_channel`.

![Placed top level of the current RTL (run T20, on run W11's partition views): partitions (lower row) and SRAMs in dark grey, read registers in red and olive, LLR links in pink and request slices in dark red in the link boxes above the channels, LLR arbiter in brown, request arbiter in navy, command decoder in orange](doc/images/finback_rlc_place.png)

The routed top of the current RTL (run T24, routing layers from its merged GDS, layout of commit `e42ca42`; its route ended at the limit with 18 violations, so this is not a clean layout):

![Routed top level (run T24) from its GDS, routing layers only](doc/images/finback_rlc_route.png)

The partition of the current RTL as placed (run W11b, cells coloured by
module) and as routed after its ECO (run W11b, routing layers M1 to M6
from its GDS):
<img src="doc/images/rlc_channel_place.png" width="200" alt="Placed rlc_channel">
<img src="doc/images/rlc_channel_route.png" width="200" alt="Routed rlc_channel">

## Status

The design is **not signed off**. The RTL of both levels changed at commit
`4a29d92`: the PHY side now arms a read's frame from the request's
acceptance on `req_data` (new partition input `req_accepted`) and
disarms an unstarted frame when it leaves the core reset, which mends a
stray beat framing or discarding the next read (`runs/read_framing_w11_t20.rst`).
Every layout made before that commit is of the previous RTL.

On the current RTL (commit `ed2746b` and later):
- Partition: SIGNOFF PASS, 27 checks (run W11b, commit `ed2746b`,
  figures recorded in `runs/signoff.csv`): setup +25.7 ps, hold +4.2 ps,
  3,586 um2 of cells, 3.09 mW. Run W11 on the same RTL had failed only
  slack (shift hold -11.0 ps at FF into a synchronizer's first stage,
  left by the ECO's hold repair), and the ECO now buffers every endpoint
  that repair leaves under its margin.
- Rebuilt on a replaced machine (runs W12 and T24, commit `e42ca42`,
  `runs/top_route_t24.rst`): the partition repeated run W11b's figures and
  passed sign-off again (SIGNOFF PASS, 28 checks, not recorded since the
  layout is run W11b's), and the top repeated run T22's figures at every
  stage to the global route; its detailed route repeated run T23's
  counts and ended at the limit with the same 18 violations, in 3 hours
  14 minutes. Extracted as it stands (analysis of a layout that is not
  clean): func setup -30.0 ps at SS, func hold -0.7 ps at FF, shift hold
  passes at every corner (+3.9 ps at FF), 95 pins over the 320 ps slew
  limit at SS (run T17a: 1,340). A new stage, `make route-fix-top`,
  routes again the nets that the route left in violation, on the routed
  database read from disk. Its runs stopped on pins without access
  point (DRT-1231) on nets it had not released, while the router's count
  grew from the database's 18 to 214, 600 and 792 over three attempts:
  read from disk, the router reroutes far more than the released nets.
  The stage stays out of the chain (final-top extracts `6_route.odb`).
- Top: run T22 (commit `040dc16`, run W11b's views, from run T21's
  placement) leaves the command bus input nets out of the tree stage's
  40%-margin slew repair, which in run T21 had put 451 buffers just above
  the partitions' upper edge. It passed the tree stage, the clock
  schedule, the shift-mode hold stage (shift hold +23.9 / +18.8 / +14.3
  ps at SS / TT / FF on global-route estimates, -101.1 ps before) and the
  global route stage with setup +10.4 ps at SS, hold +6.3 ps at FF, no
  overflow, 70.4 ps of skew over the clock groups and 32,319 standard
  cells (`runs/top_route_t22.rst`). Its detailed route, run again with
  no change to the flow's limit of 24 iterations as run T23 (commit
  `8935721`, `runs/top_route_t23.rst`), repeated run T22's counts to
  iteration 5 (2,735 violations) and then fell as run T17's did at the
  same iterations: 2,253 / 2,164 / 2,068 / 1,863 after iterations 6 to
  9, then 1,068 / 378 / 196 / 98 / 33 / 24 / 23 / 23 / 22 after iterations 10 to 18. The records of
  runs T21 and T22 had read the 4% an iteration of iterations 7 and 8 as
  the route's rate and said it could not converge; that claim is
  withdrawn. It ended at the limit with 18 violations (database written, for reading only), so no top of
  the current RTL is routed or signed off yet. Its late iterations run on
  about one core and take 10 to 29 minutes each, so the whole route
  takes about seven hours or more (run T17: 2 hours 19 minutes), more than
  a session leaves after landing; a route stopped by a session's end
  leaves no database. A probe of run T22's
  global routes counts 732 pins over 209 ps of slew at SS (none over the
  320 ps limit): at run T17's ratio of extracted to estimated slew
  (1.53, median) some hundreds may miss the limit once extracted, about
  half in the LLR links; only the extraction can say.
- Function: the bench passes (24 of 24 items) with five new framing
  tests, each seen to fail on the RTL before the mend (three) or on the
  mutant it was written for (two); coverage and mutants pass at the top
  (28 of 30, 17 of 20) and at the partition (28 of 30, 19 of 20, run
  W11b). That draw's new survivor, the reset-leaving pulse of the PHY
  side's framing stuck high (`rlc_phy_rx`), now has a test of its own
  (`read_started_reset`; with it the partition's check caught 30 of 30 and
  20 of 20, partly through time-outs on a loaded machine, run M4; on a
  lightly loaded machine 29 of 30 and 19 of 20, its survivors 20 and 95
  being the two that the proofs cover, run M5). The mutant proofs on the
  current RTL: each of the target's 12 proofs was run once in this
  round (`prove.sh`, four at a time at the start): 11 ended as expected,
  and the receive path's `fifo_write_clear` timed out undecided at its
  two-hour limit; run again alone it passed in 4,410 s (3,508 s in the
  round before, when its harness first conjoined pointer and memory
  lemmas with the compared outputs), so its limit is now four hours
  (commit `8b762a2`, `runs/top_route_t22.rst`, section 3). The whole
  `make mutant-proofs` then ran on `8935721` and failed: 11 of 12 as
  expected (`fifo_write_clear` passed in about 65 minutes), and the buffer
  controller's `issue_channel_reset` timed out undecided at its two-hour
  limit, where it had passed in 1,393 s in the round before
  (`runs/top_route_t23.rst`, section 5). On the replaced machine `make
  mutant-proofs` (commit `c7107db`) passed, 12 of 12 as expected, with
  `issue_channel_reset` in 2,082 s (`runs/top_route_t24.rst`, section 7).
  That proof's time has varied from 1,393 s to over its two-hour limit on
  the same inputs, so its time-out stays a listed miss.

The top on the previous RTL, kept for what it showed.

Where the top stood (run T17a, `runs/top_route_t17.rst`, sections 8 and 9):
- Passing on that routed top: clocks, routing, gatesim (24 runs), equiv,
  rtl, macros, power (56.4 mW), crossings, mutants, and ir: static drop
  1.48% on VDD and 1.27% on VSS (2.5% allowed) with the feed points
  regenerated from the grid (run T17b); lvs passes but for its `tool:`
  wells item.
- Open: slack (func setup -30.7 ps at SS, 115 endpoints; shift hold
  -64.5 / -40.6 / -36.8 ps at SS / TT / FF from the `scan_in` ports and the
  read registers' scan inputs; func hold passes at every corner),
  electrical (1,340 pins over the 320 ps slew limit at SS), drc (48
  M6.W.3 and 34 M7.W.3 markers on the clock trunk's double-width wires,
  run T17b), and levels (the partition GDS in the build had no run of its own). Flat
  timing (run X8): setup -119.6 ps, shift hold -85.4 ps, core_clk skew
  116.3 ps (100 allowed); insertion 514.7 ps and the partition pins at
  250.7 ps pass.
- The routed ECO cannot run on this router: on run T17's database its
  detailed route reported over a million violations within the first
  iteration, with 504 nets released as with 4,970, and the incremental
  global route of 4,970 nets did not end in 75 minutes. Extraction now
  takes the routed database (commit `9bc248b`), so all repair has to end
  before detailed routing. A probe on the flow's small `gcd` example
  continued a routed database read from disk after a one-buffer ECO
  without trouble (`runs/top_route_t23.rst`, section 4), so the cause on
  the top is not the reading from disk alone; it is not found.
- Cause of the slew misses: 952 of the 1,165 nets are partition outputs,
  driven by a BUFx2 at the partition's pin over 200 to 300 um of wire up
  a column gap; the global route's estimate read 1.53 times less slew on
  them (median). With the partition's output tables scaled to a BUFx6f's,
  the same routes had 457 misses. Two repairs before detailed routing
  were tried and dropped (trial T18, repair on scaled global-route
  parasitics, too slow; trial T18b, `-max_wire_length`, which leaves the
  partition-driven nets alone). One more SRAM clock delay buffer took the
  skew over the groups to 92.5 ps at the global route (trial T18b) and
  stays in the flow; the clock trunk's M6/M7 width moves from twice to
  three times the minimum for the deck's width rule (not yet routed).
- Run T19 (`runs/top_route_t19.rst`, commit `f3b07c8`) repaired slew at
  the tree stage 40% under the limit on placement estimates, which also
  buffers the partition-driven nets, and reached the global route with
  setup +8.4 ps, hold +6.9 ps at FF, no overflow and 88.3 ps over the
  clock groups. Its detailed route did not converge (6,080 violations
  after 8 iterations) and was stopped: the repair had put 2,653 cells
  into the 12 um gaps between the partitions (y 70 to 100 um, run T17: 4),
  where the LLR buses rise. A probe of the same repair puts 2,706 buffers
  there with the partition views in place and 122 with its BUFx6f
  output views. A shift-mode probe on its global route read shift hold
  -108.5 ps at SS into partition 0's `scan_in[7]` and `rx_data` pins.
- The partition now drives its outputs through BUFx6f cells, and its
  shift ECO reroutes every signal net along its kept guide (commit
  `e7fe519`): trial W9b routed the ECO to no violation, setup +26.3 ps,
  3,585.6 um2 (`runs/channel_outputs_w9.rst`).
- The top has a shift-mode hold stage on fresh global routes between the
  schedule and the global route stage (trial T19s: -106.5 ps before,
  +20.4 / +18.1 / +10.9 ps at SS / TT / FF after, estimates).
- No top run has been routed with these flow changes yet.

Closed:
- the specification, interface specification, design review (33 rows)
  and reference and cycle models, with vectors that a bench run checks;
- the RTL of both levels, frozen at `f1582ea` with the changes listed in
  the specification, section 14, the last being the read framing mend
  (`4a29d92`); bench (24 of 24 items) and coverage (100% of lines and
  branches) pass, and mutants pass at both levels (partition 28 of 30 and
  19 of 20, run W11b; top 28 of 30 and 17 of 20, run M3);
- the partition on the current RTL: routed to GDS with its shift-mode hold
  ECO and hand-off views through `make views-channel`, and its whole
  sign-off SIGNOFF PASS in both modes at SS, TT and FF (run W11b, commit
  `ed2746b`, 27 checks, figures recorded): setup +25.7 ps, hold +4.2 ps
  (its thinnest margin), 3,586 um2 of cells, 3.09 mW;
- CI: 12 of 12 on `55bae5f` (run C29, with the top's route-fix stage in the makefile), on `187dc4a` (run C28), on `4f57991` (run C27, the fence fix) and on `1a7cf73` (run C26); CI places both levels and stops before the tree, so it runs neither the tree stage nor the route-fix stage;
- the own scripts: scan shift simulation, four-state simulation, floorplan
  and scan checks, flat timing with the flat hold report, flat clock skew
  and insertion, layout figures, partition wells, instance count and the
  mutant proofs, each seen to fail on a bad input, as is the synchronizer shift proof.

Open (each with its figure in `signoff/pending` and in `runs/`):
- the top's slack, electrical and drc checks and the flat figures of
  run T17a (above). Runs T21 and T22 carry the SRAM clock delay buffer,
  the trunk width, the tree stage's slew repair, the shift-mode hold
  stage and the partition's BUFx6f outputs on the current RTL; both
  reached the global route with every estimate passing. Run T21's route
  was stopped after 8 iterations (2,063 violations) and run T22's ended
  with the session in iteration 6; the same route run to the limit (run
  T23, and again as run T24 on a replaced machine) ended at the limit with
  18 violations. Extracted as routed (run T24): setup -30.0 ps at SS, func
  hold -0.7 ps at FF, shift hold passing, 95 slew misses; these need a
  repair after routing, which needs the router to continue the routed
  database (the route-fix stage is the first step of it);
- shift hold at the top: routed, the scan paths from the `scan_in` ports
  and into the read registers' scan inputs missed by up to 64.5 ps at SS
  (run T17a, func hold passes); the shift-mode hold stage repairs them on
  the global routes (trial T19s), not yet routed;
- the top's clock: skew 116.3 ps flat (100 ps allowed). The schedule aims
  each group's mean at its offset, and the read registers spread over
  37 ps (column 7's group-buffer registers hang behind a balance buffer,
  about 30 ps later than columns 0 to 6);
- the top's lvs wells item, open with a `tool:` reason: it reports the
  8 x 172 n-wells of the partitions, whose taps it does not see inside a
  hardened block; `make partition-wells` stands in and finds a tap in each
  (run X3); run again with sign-off 1.6d on run T17's GDS (run T17b),
  with the same 1,376;
- size: 244,860 standard cells as placed (8 x 26,815 of the partition of
  run W8 and 30,340 at run T17's global route) against
  about 217,000; the specification (section 13.1) corrects the planned
  size to about 245,000, and the requirements' figure is missed.

## Targets and measured figures

Each figure names its run (records in `runs/`) and the commit it was made on.
Timing is the slow corner, `func` mode, 5% OCV and the specification's
uncertainty; the SRAM paths rest on typical-only views and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, on the current RTL (read framing mend) | W11b, `ed2746b` |
| Top sign-off | SIGNOFF PASS | current RTL: not routed clean yet (run T22's detailed route, run to the limit as runs T23 and T24: 18 violations; extracted as routed, setup -30.0 ps, hold -0.7 ps, 95 slew misses); previous RTL: SIGNOFF FAIL, 20 passed; open: slack, electrical, drc; failed: levels, lvs (wells, `tool:`) | T23, `8935721`; T24, `e42ca42`; T17a/T17b, `0cc2681` layout |
| core_clk setup, partition (sign-off) | WNS >= 0 | +25.7 ps SS | W11b, `ed2746b` |
| Hold, partition (sign-off) | >= 0 | +4.2 ps, worst of both modes | W11b, `ed2746b` |
| core_clk setup, top | WNS >= 0 | previous RTL: -30.7 ps SS func, routed, no ECO (+6.7 ps at the global route's estimate); current RTL: +10.4 ps at the global route's estimate, not routed | T17a, `0cc2681`; T22, `040dc16` |
| Hold, top | >= 0 | previous RTL, routed, no ECO: func passes at SS, TT and FF; shift -64.5 / -40.6 / -36.8 ps | T17a, `0cc2681` |
| Flat setup / hold, both levels | >= 0 | previous RTL: setup -119.6 ps func SS; hold +3.5 ps func FF, -85.4 ps shift SS (routed top, no ECO) | X8 on T17a, `0cc2681` |
| Release of a page | <= 256 cycles | 256 | W4, `6890449` |
| Partition outline | 1.5:1, die area 5,940 to 6,070 um2 | 63.234 x 95.04 um (1.503), 6,009.76 um2 (the width follows the synthesized cell area; 63.18 um on the previous RTL) | W11b, `ed2746b` |
| Top outline | die area at most 138,000 um2 | 617.49 x 221.40 um, 136,712 um2 | T7b, `2ab92ad` |
| Starting utilization | 57% | 56.9% (62.3% after routing and the ECO) | T2, W4 |
| M6 tracks left to the top | at least a third | 82.6% free after routing | E1, `6890449` |
| Partition layers | M1 to M6 | M6 highest, routed | W4, `6890449` |
| Top layers | signals to M7, M8 and M9 power | routed on M1 to M6 (no wire on M7), no router violation after 21 iterations; drc open | T17, `0cc2681` |
| Channels between partitions and macros | <= 12 um | 12.000 um widest | T4, `81f95f4` |
| Scan chains, partition | 8, <= 800 flops | 7 x 514-515 core_clk, 312 ch_clk; shift simulation of the routed netlist passes | W4, `6890449` |
| Scan chains, top | 8, <= 800 flops | 6,038 flops in 8 chains (754 to 755 a chain, placed, current RTL); shift simulation of both placed netlists passes in CI; of both routed netlists passed on run T7's 8 x 683-684 | P20, C26; T7, `eb7514b` |
| SLVT share | <= 25% of instances | partition 19.2%, top 0%, total 16.8% (run T16's top adds 5 SLVT cells, the clock multiplexer's gate and the partition trunk; the share is not counted again yet) | T7, `eb7514b` |
| Partition cells at first synthesis | about 25,000 | 23,649 (depth 3) | S1, `cd2371a` |
| Top cells at first synthesis | about 17,000 | 18,670 | S1, `cd2371a` |
| Instances as placed, both levels | about 217,000 | 244,860 (8 x 26,815 of W8, 30,340 of T17 at its global route); missed | T17, `0cc2681` |
| Mutants caught, partition | >= 85%, control >= 70% | 28 of 30, control 19 of 20 (current RTL) | W11b, `ed2746b` |
| Mutants caught, top | >= 26 of 30, >= 14 of 20 | 28 of 30, 17 of 20 (current RTL, with `read_discarded_stray`) | M3, `875fb82` |
| Coverage, lines and branches | >= 90% | 100% / 100% (partition); passes at the top in CI | W4, C3 |
| core_clk skew / insertion, flat | 100 ps / 600 ps | 116.3 ps (missed) / 514.7 ps | X8 on T17a, `0cc2681` |
| core_clk to the partition pins | 270 ps | 250.7 ps flat | X8 on T17a, `0cc2681` |
| core_clk insertion inside the partition | 250 ps | 230.8 ps from its pin, flat | T7, `eb7514b` |
| ch_clk skew / insertion | 80 ps / 350 ps | 4.3 ps / 151.8 ps flat | X8 on T17a, `0cc2681` |
| Hold buffers | < 10% of cell area | partition 4.64%, top 1.00%, total 4.13% | X8 on T17a, `0cc2681` |
| Static IR drop | 3% a rail: 0.5% partition, 2.5% top | partition 0.37%; top 1.48% VDD, 1.27% VSS | W6b; T17b, `0cc2681` |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review table, layout pictures |
| `rtl/` | hand-written SystemVerilog, one module per file |
| `sim/` | the project's own word-replacing models of the two SRAM macros |
| `tb/` | self-checking top-level testbench (12 runs) |
| `model/` | Python reference model, release stall cycle model, vector generator |
| `tests/` | model tests; `tests/cases/` holds vectors generated by `python3 -m model.gen_vectors` |
| `constraints/` | SDC of each level, in mode, corner and interface files |
| `flow/` | synthesis settings and the own Tcl stages of each level |
| `scripts/` | floorplan and scan target checks, layout pictures, CI steps |
| `signoff/` | sign-off configurations, locked limits, open items (`pending`) |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The flow needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3.11 with pytest,
and the ASAP7 kit as installed with OpenROAD-flow-scripts. Sign-off is the
`signoff` command, which the project needs and does not contain; only its
verdict SIGNOFF PASS counts as signed off.

## Test command

`make ci` is the test command, and `.ci/run` installs what it needs and calls
it. It runs the model tests, the lock comparison and the four-state RTL
simulation, then two lanes side by side: the bench, mutant and coverage
checks of both levels, and the partition's flow through placement with its
floorplan and scan check and early sign-off, then the top's synthesis and
placement on the placed partition's views with its check and early
sign-off, and the scan shift simulation through all sixteen chains of the
placed netlists. The early runs fail on an unconstrained endpoint or a
constraint that matches nothing, placement stops on an illegal macro or an
unconnected supply pin, and the floorplan checks exit non-zero on a miss. It
ends with `ci: N passed, N failed`.

## Building

| Target | Result |
|---|---|
| `make place-channel` | partition synthesis, floorplan, grid, scan swap, placement and stitching |
| `make cts-channel`, `make global-route-channel`, `make route-channel` | partition clock tree, global routing, detailed routing |
| `make eco-channel` | the shift-mode hold ECO on the routed partition |
| `make views-channel` | partition GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF and SDC in `build/rlc_channel/handoff` |
| `make place-top`, `make cts-top`, `make global-route-top` | top synthesis and placement on the partition's views, clock tree, global routing |
| `make route-top`, `make eco-top`, `make final-top`, `make views-top` | top detailed routing, the routed ECO (not in the chain: its detailed route fails on this router, run T17), extraction of the routed database, GDS (the SLVT and RVT layouts merged too) and hand-off files; `TOP_FINAL_SOURCE` picks another database |
| `make check-floorplan` | floorplan and scan target checks of both levels |
| `make scan-shift-sim`, `make scan-shift-sim-final` | a pattern shifted through every scan chain of both placed, or both routed, netlists |
| `make xcheck-sim` | four-state RTL simulation: no control or LLR output unknown after reset |
| `make flat-timing`, `make layout-figures` | flat timing, the flat hold report and clock figures of both routed levels; SLVT, utilization, M6 and hold-buffer figures |
| `make partition-wells` | a tap in every n-well of each placed partition, in the top's GDS |
| `make sync-shift-proof`, `make sync-shift-proof-selftest` | proof that no synchronizer flop of the routed partition reaches a scan chain or a port in shift, which the flat shift-mode hold exception rests on, and its run on a good and a bad case |
| `make instance-count` | standard cells, physical cells and SRAMs of both levels as placed |
| `make power-sources` | the top's M9 feed points in `signoff/finback_rlc.power.toml` (generated, committed) |
| `make pictures` | the layout pictures in `doc/images` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each level and the own scripts |
| `make ci` | the CI steps above |

## Hand-off views

`make views-channel` and `make views-top` write the views of each level
into its `handoff` folder, as listed below. `make views-channel` made the
partition's views in run W5 and, on the current RTL, in run W11b. Both targets, with the SDC written as described
below, were run on the routed top of run T7 and the partition under it
(run W5), with make told to take those routed databases as they are. No top
built on the current RTL has its views yet.

| View | Partition, in `build/rlc_channel/handoff/` | Top, in `build/finback_rlc/handoff/` |
|---|---|---|
| GDS | `6_final.gds` | `finback_rlc.gds`, with the partitions merged and the SRAM cells empty |
| LEF | `rlc_channel.lef` | `finback_rlc.lef`, every layer blocked over the block, pins open |
| Liberty SS, TT, FF | `rlc_channel_ss.lib`, `rlc_channel_tt.lib`, `rlc_channel_ff.lib` | `finback_rlc_ss.lib`, `finback_rlc_tt.lib`, `finback_rlc_ff.lib` |
| Netlist | `rlc_channel.v` | `finback_rlc.v` |
| SPEF | `6_final.spef`, one for all corners | `finback_rlc_ss.spef`, `finback_rlc_tt.spef`, `finback_rlc_ff.spef`, the same extraction under each corner's name |
| SDC, func mode | `rlc_channel_func.sdc` | `finback_rlc_func.sdc` |
| SDC, shift mode | `rlc_channel_shift.sdc` | `finback_rlc_shift.sdc` |

Each Liberty view is written by `write_timing_model` in an OpenROAD session
of its own, because with several corners loaded every view gets the slow
corner's clock-to-output. It comes from the routed database, its SPEF and
the functional constraints without `set_driving_cell`, so the board driver
does not enter its arcs. The top's three views hold the 1,088 ports of its
netlist. The clock-to-output of `llr_tvalid` from core_clk at 1.44 fF, in
the table below, shows that each corner has its own delays. The top's views
rest on the partition's abstract views and the typical-only SRAM views, so
their figures are estimates.

| Corner | `llr_tvalid` rise | `llr_tvalid` fall |
|---|---|---|
| SS | 1,075.7 ps | 1,073.0 ps |
| TT | 826.5 ps | 819.2 ps |
| FF | 683.0 ps | 674.0 ps |

Note that the top's minimum clock-tree arc on core_clk is 377.0 ps at SS
against 420.2 ps at TT and 337.3 ps at FF. The cause has not been found, so
that arc should be checked before the view is used for hold.

The kit has one set of extraction rules, so one extraction serves every
corner. The top's SPEF is handed off under each corner's name, and the
three files are identical. The partition's single SPEF serves its three
corners in the same way.

The constraints of both levels take their port delays from the sign-off
install (`/opt/signoff/sdc.tcl`), measured against the mean clock arrival of
the routed layout. The hand-off SDC of each mode is therefore written by
`write_sdc` after the constraints are read on the routed database and its
SPEF, with every delay and reference pin resolved. Both targets fail when a
written file still refers to the install. Read back without the install,
the top's files give the slack of its constraints at every corner (func
-128.9 ps setup and -105.3 ps hold at SS, shift -119.9 ps hold at SS), and
so do the partition's.

Only the functional mode has a Liberty view at either level.
