# Finback-RLC

Finback-RLC is the neighbor-wordline read-level compensator of an enterprise
SSD controller. For every 4 KiB column range of each of eight NAND channels it
requests three neighbor-wordline reads and four re-reads at programmable read
levels, groups every bitline by its aggressor pattern, keeps each bitline's bit
from its group's re-read, and delivers a 4-bit LLR per bitline on a 512-bit
AXI4-Stream port. It is built in the ASAP7 kit at a 1.125 GHz core clock as a
top level `finback_rlc`, holding sixteen SRAMs and eight copies of the hardened
channel partition `rlc_channel`.

![Placed top level (run F2): partitions and SRAMs in dark grey, read registers in red and olive, LLR links in pink, LLR arbiter in brown](doc/images/finback_rlc_place.png)

The partition as placed (run P1, cells coloured by module) and as routed
(run T2, routing layers M1 to M6 from its GDS):
<img src="doc/images/rlc_channel_place.png" width="200" alt="Placed rlc_channel">
<img src="doc/images/rlc_channel_route.png" width="200" alt="Routed rlc_channel">

## Status

The design is **not signed off**. The channel partition is routed to GDS
with its hand-off views, and its whole sign-off run on that layout (W2)
failed only on hold in shift mode, which a scripted ECO on the routed
database repairs (run E1, whole run W3). The top has its clock tree, but its
global route overflows, so it has no routed database, GDS or whole sign-off
run yet. The RTL is frozen (specification, section 14).

Closed:
- the specification, interface specification, review table (20 rows) and
  reference model, with vectors that a bench run checks;
- the full RTL of both levels, frozen at `f1582ea`;
- the bench: 12 runs pass at both levels, `release_cycles` 256; mutants and
  coverage pass at both levels, and coverage now runs in CI;
- the partition: placement with port buffers and a buffered scan enable,
  clock tree, global and detailed routing with no marker, GDS, LEF,
  Liberty for ss, tt and ff (each written in a session of its own from the
  routed database and its SPEF, from constraints without
  `set_driving_cell`), netlist, SPEF and SDC, all through `make views-channel`;
- the partition's whole sign-off run W2: every check passes except shift
  hold (bench, gate simulation, equivalence, crossings, routing, DRC, LVS
  trace, grid, IR drop 0.37%, electrical, clocks, port budgets);
- the own scripts: scan shift simulation, four-state simulation, floorplan
  and scan checks, flat timing with the flat hold report, flat clock skew
  and insertion, and the layout figures, each seen to fail on a bad input.

Open (each with its figure in `signoff/pending` and in `runs/`):
- partition shift hold (-84.2 ps at SS in run W2) until the whole run W3 on
  the ECO's layout passes;
- the top's global route overflows by 61,809 after its tree (run T3). The
  command bus, the read data and the LLR chain need a new bus floorplan;
- the top's setup misses by 521 ps on the request arbiter after the tree
  (run T3), which placed views with ideal clocks had hidden; an RTL
  pipeline stage there is likely to be needed;
- the top's tree puts core_clk 639 to 660 ps from the port to the partition
  pins, against 270 ps, which would give about 850 ps flat against 600;
- no top GDS, hand-off views or whole top run, so the flat timing and hold
  report exist as scripts (run X1) but not as results on both routed levels;
- the partition's core_clk insertion is 264 ps from the port at SS after
  routing (run T2), against the 250 ps allowed inside a partition, and its
  fast-corner hold is +3.6 ps in sign-off, below the 4 to 6 ps that flat
  timing is expected to take from it;
- mutants that no bench can show: partition 20, 95 and 104, top 26, 95 and
  105; partition mutant 104 is argued, not proved, to be invisible at the
  ports;
- the top holds 39,066 cells after its tree against about 17,000 planned,
  and the lock's `cells` (50,000 and 34,000) is twice the specification's
  planned sizes; the documents keep the specification's figures.

## Targets and measured figures

Each figure names its run (records in `runs/`) and the commit it was made on.
Timing is the slow corner, `func` mode, 5% OCV and the specification's
uncertainty; the SRAM paths rest on typical-only views and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk setup, partition (sign-off) | WNS >= 0 | +44.7 ps SS func | W2, `a26b907` |
| Hold, partition (sign-off) | >= 0 | func +3.6 ps (FF); shift -84.2 ps (SS) | W2, `a26b907` |
| core_clk setup, top | WNS >= 0 | -521.0 ps after the tree, estimated parasitics | T3, `7650878` |
| Release of a page | <= 256 cycles | 256 | W2, `a26b907` |
| Partition outline | 1.5:1 | 63.18 x 95.04 um, 1.504 | P1, `25901f4` |
| Starting utilization | 57% | 56.9% (61.9% after routing) | T2, `a26b907` |
| M6 tracks left to the top | at least a third | 83.6% free after routing | X1 on T2 |
| Partition layers | M1 to M6 | M6 highest, routed | W2, `a26b907` |
| Top layers | signals to M7, M8 and M9 power | held at placement | F2, `39dc647` |
| Channels between partitions and macros | <= 12 um | 12.000 um widest | F2, `39dc647` |
| Scan chains, partition | 8, <= 800 flops | 7 x 514-515 core_clk, 312 ch_clk | P1, `25901f4` |
| Scan chains, top | 8, <= 800 flops | 8 x 562-563 | F2, `39dc647` |
| SLVT share | <= 25% of instances | partition 19.4%, top 0% | X1 on T2 |
| Partition cells at first synthesis | about 25,000 | 23,649 (depth 3) | S1, `cd2371a` |
| Top cells at first synthesis | about 17,000 | 18,670 | S1, `cd2371a` |
| Mutants caught, partition | >= 85%, control >= 70% | 96.7%, control 90% | W2, `a26b907` |
| Coverage, lines and branches | >= 90% | 100% / 100% (partition) | W2, `a26b907` |
| core_clk skew / insertion, flat | 100 ps / 600 ps | top alone 92.4 ps / 660 ps (missed) | T3, `7650878` |
| core_clk insertion inside the partition | 250 ps | 204 to 264 ps from the port at SS (missed) | T2, `a26b907` |
| ch_clk skew / insertion | 80 ps / 350 ps | partition 20 ps / 111 ps, top 113 ps to the pins | T2, T3 |
| Hold buffers | < 10% of cell area | partition 3.80% (W2 layout), top 2.24% | T2, T3 |
| Static IR drop | 1% partition, 2% top | partition 0.37%; top not run | W2, `a26b907` |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review table, layout pictures |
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
| `make route-top`, `make final-top`, `make views-top` | top detailed routing, extraction, GDS and hand-off files (not reached yet) |
| `make check-floorplan` | floorplan and scan target checks of both levels |
| `make scan-shift-sim`, `make scan-shift-sim-final` | a pattern shifted through every scan chain of both placed, or both routed, netlists |
| `make xcheck-sim` | four-state RTL simulation: no control output unknown after reset |
| `make flat-timing`, `make layout-figures` | flat timing, the flat hold report and clock figures of both routed levels; SLVT, utilization, M6 and hold-buffer figures |
| `make power-sources` | the top's M9 feed points in `signoff/finback_rlc.power.toml` (generated, committed) |
| `make pictures` | the layout pictures in `doc/images` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each level and the own scripts |
| `make ci` | the CI steps above |
