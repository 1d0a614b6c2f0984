# Finback-RLC

Finback-RLC is the neighbor-wordline read-level compensator of an enterprise
SSD controller. For every 4 KiB column range of each of eight NAND channels it
requests three neighbor-wordline reads and four re-reads at programmable read
levels, groups every bitline by its aggressor pattern, keeps each bitline's bit
from its group's re-read, and delivers a 4-bit LLR per bitline on a 512-bit
AXI4-Stream port. It is built in the ASAP7 kit at a 1.125 GHz core clock as a
top level `finback_rlc`, holding sixteen SRAMs and eight copies of the hardened
channel partition `rlc_channel`.

![Placed top level (run T6): partitions (lower row) and SRAMs in dark grey, read registers in red and olive, LLR links in pink and request slices in dark red in the link boxes above the channels, LLR arbiter in brown, request arbiter in navy, command decoder in orange](doc/images/finback_rlc_place.png)

The routed top (run T7, routing layers M1 to M7 from its GDS, commit `eb7514b`):

![Routed top level (run T7) from its GDS, routing layers only](doc/images/finback_rlc_route.png)

The partition as placed (run T2, cells coloured by module) and as routed
after its ECO (run E1, routing layers M1 to M6 from its GDS):
<img src="doc/images/rlc_channel_place.png" width="200" alt="Placed rlc_channel">
<img src="doc/images/rlc_channel_route.png" width="200" alt="Routed rlc_channel">

## Status

The design is **not signed off**. The channel partition gives SIGNOFF PASS
(whole run W7b, commit `a0d3ad5`, 27 checks, and again as run W8 on a
replaced machine, commit `bf433ec`, 28 checks) on the current RTL of both
levels. The top is the open level: its last whole sign-off run (T7b) is on
a layout of the RTL before the LLR chain change. The current RTL's top
was routed to the end (no router violation) in run T17 on commit
`0cc2681`, but its ECO did not end, so it has no GDS and no whole
sign-off. The figures in this README are from commit `dcaf0e2` and
earlier; each names its run and commit, and the records are in `runs/`.

Where the top stands:
- The top flow on this commit is run T17's (`runs/top_route_t17.rst`):
  run T16's flow (`core_clk` on the north edge above the partition
  trunk's root, the multiplexer's output gate and the partition trunk in
  SLVT, the LLR port at twice the pitch of the other north pins), with
  routability-driven global placement in place of the row cut over the
  column-gap mouths. Placed for wire length, the link cells gathered
  where the partitions' LLR buses come up the gaps (up to 744 signal pins
  in a 5 um by 5 um bin in run T16, where 12,761 of its 14,069 route
  violations after 5 iterations lay); with the placer's congestion
  estimate no bin over a mouth is among the densest (483 at most).
- Run T17's detailed route ended with **no violation** after 21
  iterations in 2 hours 19 minutes (1,237 after 5 iterations; run T14
  7,096, run T16 14,069): the first top of the current RTL routed to the
  end.
- Routed, before its ECO (the ECO's own report and a probe on the
  extracted database): setup -30.7 ps at SS, hold +4.2 ps at FF, the
  partition pins 231.6 to 249.5 ps from the port (270 ps allowed), skew
  over the groups 116.3 ps (100 ps allowed flat: the read registers reach
  514.7 ps and the SRAM pins start at 398.4 ps), and 1,340 pins over the
  320 ps slew limit at SS (up to 520 ps; 11 at the global route's
  estimate), mostly on the LLR links' and request slices' long nets. The
  functional ECO's design repair added 2,123 buffers for them, but its
  incremental global route over the 7,424 nets that it released had not
  ended after 1 hour 25 minutes and was stopped at the end of the
  session: no ECO database, GDS or whole sign-off of the top exists.
- Run T17's global route (estimates): setup +6.7 ps at SS with no
  negative slack, hold +24.3, +13.8 and +6.9 ps at SS, TT and FF, no
  overflow, 30,340 cells, 635 hold buffers (1.00%).
- Earlier runs (T7 to T16) are summarized in `runs/README.rst`; the last
  whole sign-off of the top, run T7b, is on the RTL before the LLR chain
  change (SIGNOFF OPEN, 8 items open).
- The lvs wells item was run again with sign-off 1.6d on run T7's top
  GDS (the newest top GDS): it still reports the partitions' 1,376
  n-wells without a tap, so its `tool:` row stands.

Closed:
- the specification, interface specification, design review (33 rows)
  and reference and cycle models, with vectors that a bench run checks;
- the RTL of both levels, frozen at `f1582ea` with the changes listed in
  the specification, section 14; bench (24 of 24 items), coverage (100% of
  lines and branches) and mutants (partition 29 of 30, top 28 of 30) pass,
  and every surviving mutant is proven equivalent by `make mutant-proofs`,
  top mutant 94 on a harness of its own with the release pipeline's
  invariants (run M2);
- the partition: routed to GDS with its shift-mode hold ECO and hand-off
  views through `make views-channel`, and its whole sign-off run SIGNOFF
  PASS in both modes at SS, TT and FF (run W7b; its thinnest margin is
  shift hold at FF, +4.2 ps), insertion 216 ps from its pin, static drop
  0.37% (0.5% allowed);
- CI: 12 of 12 on `0cc2681` (run C21), the last commit that changes the flow, and again on `5545d16` (run C22);
- the own scripts: scan shift simulation, four-state simulation, floorplan
  and scan checks, flat timing with the flat hold report, flat clock skew
  and insertion, layout figures, partition wells, instance count and the
  mutant proofs, each seen to fail on a bad input.

Open (each with its figure in `signoff/pending` and in `runs/`):
- the top's ECO, extraction, GDS and whole sign-off on the current RTL:
  run T17 is routed; its functional ECO was stopped in its incremental
  global route (`runs/top_route_t17.rst`, section 6); the slew repair has
  to move before detailed routing, with a margin for the gap between the
  global route's estimate and extraction (the last whole run, T7b on the old RTL, was SIGNOFF OPEN with gatesim,
  routing, ir, drc, lvs, slack, clocks and electrical open);
- the top's routed timing, hold and electrical figures after the ECO;
  before it, run T17 read setup -30.7 ps and 1,340 slew misses at SS;
- the top's clock: skew over the groups 116.3 ps on run T17's routes
  (100 ps allowed flat). The schedule aims each group's mean at its
  offset, so each group's own spread (read registers 37 ps: the
  merged-buffer registers about 13 ps after the group-buffer ones, and
  column 7's group-buffer registers about 27 ps after the other
  columns') comes on top of the 60 ps between the SRAM and read offsets.
  The read branch's four delay buffers step about 20 ps each; the
  schedule has to bound the groups' extremes instead of their means;
- IR drop on the M8/M9 grid at 12.6 um: not yet run by the sign-off
  command on a routed top;
- the top's lvs wells item, open with a `tool:` reason: it reports the
  8 x 172 n-wells of the partitions, whose taps it does not see inside a
  hardened block; `make partition-wells` stands in and finds a tap in each
  (run X3); run again with sign-off 1.6d on run T7's GDS this session,
  with the same 1,376;
- size: 244,860 standard cells as placed (8 x 26,815 of the partition of
  run W8 and 30,340 at run T17's global route, before the ECO) against
  about 217,000; the specification (section 13.1) corrects the planned
  size to about 245,000, and the requirements' figure is missed.

## Targets and measured figures

Each figure names its run (records in `runs/`) and the commit it was made on.
Timing is the slow corner, `func` mode, 5% OCV and the specification's
uncertainty; the SRAM paths rest on typical-only views and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, on the current RTL of both levels | W7b, `a0d3ad5` |
| Top sign-off | SIGNOFF PASS | not run on the current RTL; SIGNOFF OPEN, 21 passed, 8 open on the RTL before the LLR chain change | T7b, `2ab92ad` |
| core_clk setup, partition (sign-off) | WNS >= 0 | +22.3 ps SS func (+47.7 ps on the layout under run T7) | W6b, `612d046`; W5 |
| Hold, partition (sign-off) | >= 0 | func +6.3 ps, shift +4.2 ps (FF); +7.4 and +2.8 ps under run T7 | W6b, `612d046`; W5 |
| core_clk setup, top | WNS >= 0 | -30.7 ps SS func routed, before the ECO (+6.7 ps at the global route's estimate); -128.9 ps routed on the RTL before the LLR chain change | T17, `0cc2681`; T7b, `2ab92ad` |
| Hold, top | >= 0 | func +26.7 / +14.3 / +7.1 ps (SS / TT / FF) at the global route (estimate); routed: func -105.3 ps (SS), shift -160.4 ps (SS), not repaired, on the old RTL | T16, `e0bdfdc`; T7b, `2ab92ad` |
| Flat setup / hold, both levels | >= 0 | -182.5 ps / -109.7 ps func, -204.0 ps hold shift (routed top, no ECO) | T7, `eb7514b` |
| Release of a page | <= 256 cycles | 256 | W4, `6890449` |
| Partition outline | 1.5:1, die area 5,940 to 6,070 um2 | 63.18 x 95.04 um (1.504), 6,004.63 um2 | P1, `25901f4`; W6b, `612d046` |
| Top outline | die area at most 138,000 um2 | 617.49 x 221.40 um, 136,712 um2 | T7b, `2ab92ad` |
| Starting utilization | 57% | 56.9% (62.3% after routing and the ECO) | T2, W4 |
| M6 tracks left to the top | at least a third | 82.6% free after routing | E1, `6890449` |
| Partition layers | M1 to M6 | M6 highest, routed | W4, `6890449` |
| Top layers | signals to M7, M8 and M9 power | routed on M1 to M6 (no wire on M7), no router violation after 21 iterations | T17, `0cc2681` |
| Channels between partitions and macros | <= 12 um | 12.000 um widest | T4, `81f95f4` |
| Scan chains, partition | 8, <= 800 flops | 7 x 514-515 core_clk, 312 ch_clk; shift simulation of the routed netlist passes | W4, `6890449` |
| Scan chains, top | 8, <= 800 flops | 6,030 flops in 8 chains (753 to 754 a chain, placed); shift simulation of both routed netlists passed on run T7's 8 x 683-684 | T9, `dc54055`; T7, `eb7514b` |
| SLVT share | <= 25% of instances | partition 19.2%, top 0%, total 16.8% (run T16's top adds 5 SLVT cells, the clock multiplexer's gate and the partition trunk; the share is not counted again yet) | T7, `eb7514b` |
| Partition cells at first synthesis | about 25,000 | 23,649 (depth 3) | S1, `cd2371a` |
| Top cells at first synthesis | about 17,000 | 18,670 | S1, `cd2371a` |
| Instances as placed, both levels | about 217,000 | 244,860 (8 x 26,815 of W8, 30,340 of T17 at its global route); missed | T17, `0cc2681` |
| Mutants caught, partition | >= 85%, control >= 70% | 96.7%, control 95% | M2, `3a37906` |
| Mutants caught, top | >= 26 of 30, >= 14 of 20 | 28 of 30, 17 of 20 | M2, `1d9302e` |
| Coverage, lines and branches | >= 90% | 100% / 100% (partition); passes at the top in CI | W4, C3 |
| core_clk skew / insertion, flat | 100 ps / 600 ps | over the groups on run T17's routes before its ECO 116.3 ps / 514.7 ps (probe, missed); flat on a routed top 197.9 ps / 804.3 ps (T7, missed) | T17, `0cc2681`; T7, `eb7514b` |
| core_clk to the partition pins | 270 ps | 231.6 to 249.5 ps on run T17's routes before its ECO (probe); 459.3 ps flat on the routed top of run T7 | T17, `0cc2681`; T7, `eb7514b` |
| core_clk insertion inside the partition | 250 ps | 230.8 ps from its pin, flat | T7, `eb7514b` |
| ch_clk skew / insertion | 80 ps / 350 ps | 5.6 ps / 151.0 ps flat | T7, `eb7514b` |
| Hold buffers | < 10% of cell area | partition 4.40%, top 1.53%, total 4.00% (top hold not repaired) | T7, `eb7514b` |
| Static IR drop | 3% a rail: 0.5% partition, 2.5% top | partition 0.37%; top 3.61% VDD, 3.02% VSS (missed) | W6b; T7b, `2ab92ad` |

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
| `make route-top`, `make eco-top`, `make final-top`, `make views-top` | top detailed routing, the routed ECO, extraction, GDS and hand-off files (run T7; extraction takes the routed database by default, since the ECO stops in legalization; `TOP_FINAL_SOURCE` picks another) |
| `make check-floorplan` | floorplan and scan target checks of both levels |
| `make scan-shift-sim`, `make scan-shift-sim-final` | a pattern shifted through every scan chain of both placed, or both routed, netlists |
| `make xcheck-sim` | four-state RTL simulation: no control or LLR output unknown after reset |
| `make flat-timing`, `make layout-figures` | flat timing, the flat hold report and clock figures of both routed levels; SLVT, utilization, M6 and hold-buffer figures |
| `make partition-wells` | a tap in every n-well of each placed partition, in the top's GDS |
| `make instance-count` | standard cells, physical cells and SRAMs of both levels as placed |
| `make power-sources` | the top's M9 feed points in `signoff/finback_rlc.power.toml` (generated, committed) |
| `make pictures` | the layout pictures in `doc/images` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each level and the own scripts |
| `make ci` | the CI steps above |

## Hand-off views

`make views-channel` and `make views-top` write the views of each level
into its `handoff` folder, as listed below. `make views-channel` made the
partition's views in run W5. Both targets, with the SDC written as described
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
