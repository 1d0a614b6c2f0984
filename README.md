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

The placed partition (run P1), cells coloured by module:
<img src="doc/images/rlc_channel_place.png" width="200" alt="Placed rlc_channel">

## Status

The design is **not signed off**. Both levels are synthesized at full size and
placed on their designed floorplans, and the RTL passes its bench, gate-level
simulation, coverage and mutant checks. No clock tree, routing or GDS exists
yet, so every layout, timing and deck check that needs them is open and
listed in `signoff/pending`.

Closed at this stage:
- the specification, interface specification, review table (20 rows) and
  reference model, with vectors that a bench run checks;
- the full RTL of both levels, with `LLR_BUFFER_DEPTH` = 3 chosen from the
  first synthesis (run S1);
- the bench: 12 runs pass at both levels, `release_cycles` 256 (run B1);
  the mutant checks pass at both levels (run M1);
- placement of both levels within 5% of the period at the slow corner
  (runs P1 and F2), with the floorplan and scan targets held by script;
- a scan shift simulation through all sixteen chains of the placed
  netlists and a four-state RTL simulation with no control output unknown
  after reset, both in CI.

Open:
- the partition has a clock tree and a global route with no overflow (run
  T1), but its core_clk insertion is 288 ps against 250, and detailed routing
  was stopped at its time box; the top has no clock tree; routing, GDS, the
  hand-off views and every check that needs them are open
  (`signoff/pending`);
- the top's last endpoint at -12.6 ps (command bus to partition 7) and the
  hold buffers, skew and insertion targets, which need the clock tree;
- mutants that no bench can show (runs M1 and W1): partition 20, 95 and 104,
  top 26, 95 and 105 (as drawn in CI run C1); partition mutant 104 (a FIFO read side not cleared on a
  reset) is argued, not proved, to be invisible at the ports;
- the top holds about twice the planned 17,000 cells (LLR chain repeaters
  and the end links' tie cells), and the die is 617.5 um wide instead of
  about 560, because the partition came out 63.18 um wide;
- the lock's planned sizes (`cells` = 50,000 per partition and 34,000 at the
  top) are twice the specification's 25,000 and 17,000 instances; the
  project keeps the specification's figures in its documents.

## Targets and measured figures

Each figure names its run (records in `runs/`) and the commit it was made on.
Placement timing is the slow corner, `func` mode, 5% OCV, the specification's
uncertainty and ideal clocks; the SRAM paths rest on typical-only views and
are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk setup, partition (placed) | WNS >= -44 ps at placement, 0 at sign-off | +93.0 ps | P1 `25901f4`, C1 `39dc647` |
| core_clk setup, top (placed) | WNS >= -44 ps at placement, 0 at sign-off | -12.6 ps (1 endpoint) | F2, C1 `39dc647` |
| Release of a page | <= 256 cycles | 256 | B1 `f189c05`, C1 `39dc647` |
| Partition outline | 1.5:1 | 63.18 x 95.04 um, 1.504 | P1, `25901f4` |
| Starting utilization | 57% | 56.9% | P1, `25901f4` |
| M6 tracks left to the top | at least a third | 496 of 1,485 (33.4%) | P1, `25901f4` |
| Partition layers | M1 to M6 | M6 highest | P1, `25901f4` |
| Top layers | signals to M7, M8 and M9 power | held | F2, `39dc647` |
| Channels between partitions and macros | <= 12 um | 12.000 um widest | F2, `39dc647` |
| Scan chains, partition | 8, <= 800 flops | 7 x 514-515 core_clk, 312 ch_clk | P1, `25901f4` |
| Scan chains, top | 8, <= 800 flops | 8 x 562-563 | F2, `39dc647` |
| SLVT share | <= 25% of instances | partition 19.7%, top 0% | P1, F2 |
| Instances as placed | about 217,000 | 239,147 (8 x 23,327 + 52,515 + 16 SRAMs) | P1, F2 |
| Partition cells at first synthesis | about 25,000 | 23,649 (depth 3) | S1, `cd2371a` |
| Top cells at first synthesis | about 17,000 | 18,670 | S1, `cd2371a` |
| Mutants caught, top | >= 26 of 30, >= 14 of 20 | 29 of 30, 18 of 20 | C1, `39dc647` |
| Mutants caught, partition | >= 26 of 30, >= 14 of 20 | 29 of 30, 18 of 20 | C1, `39dc647` |
| Coverage, lines and branches | >= 90% | pass | W1, `25901f4` |
| core_clk skew / insertion, flat | 100 ps / 600 ps | not yet run (no top clock tree) | |
| core_clk insertion inside the partition | 250 ps | 288 ps at SS, 63 ps spread (missed) | T1, `0ce4118` |
| ch_clk skew / insertion | 80 ps / 350 ps | partition 24 ps / 137 ps at SS | T1, `0ce4118` |
| Hold buffers | < 10% of cell area | partition 4.27%; top not yet run | T1, `0ce4118` |
| Static IR drop | 3% (1% partition, 2% top) | not yet run | |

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
simulation, then two lanes side by side: the bench and mutant checks of both levels, and the partition's flow
through placement with its floorplan and scan check and early sign-off, then
the top's synthesis and placement on the partition's views with its check and
early sign-off, and the scan shift simulation through all sixteen chains of
the placed netlists. The early runs fail on an unconstrained endpoint or a
constraint that matches nothing, placement stops on an illegal macro or an
unconnected supply pin, and the floorplan checks exit non-zero on a miss. It
ends with `ci: N passed, N failed`.

## Building

| Target | Result |
|---|---|
| `make place-channel` | partition synthesis, floorplan, grid, scan swap, placement and stitching |
| `make abstract-channel` | partition LEF and Liberty at ss, tt and ff for the top |
| `make cts-channel`, `make global-route-channel` | partition clock tree with timing repair, then global routing |
| `make place-top` | top synthesis, floorplan, grid, placement and stitching on the partition's views |
| `make check-floorplan` | floorplan and scan target checks of both levels |
| `make scan-shift-sim` | a pattern shifted through every scan chain of both placed netlists |
| `make xcheck-sim` | four-state RTL simulation: no control output unknown after reset |
| `make pictures` | the layout pictures in `doc/images` |
| `make ci` | the CI steps above |
