=====================================================================
Top run T17: routability-driven placement of the link cells
=====================================================================

Run T17 is run T16's flow with one change in the placement stage. It ran
through ``make route-top`` on commit ``0cc2681`` (8 threads for the
stages, 14 for the detailed route), from run T16's power grid database
(the floorplan and grid stages' inputs were unchanged), on the partition
views of run W8. Figures up to the global route are from the stages' own
reports and are estimates on placement or global-route parasitics.

1. Cause, from run T16
======================

After 5 iterations of run T16's detailed route, 12,761 of its 14,069
violations lay in the link band at the mouths of the column gaps of
partitions 2 to 5, in the link boxes without a register stage. A probe
of run T16's placement (a script outside the repository that counts the
connected signal pins of the standard cells in 5 um by 5 um bins of the
link band) found 500 to 744 pins a bin right over those gaps (744 at
x 450 to 455 um, 718 at x 375 to 380 um, 696 at x 225 to 230 um, 684 at
x 300 to 305 um), the same bins where the router left its violations.
Each of these boxes holds about 100 um2 of cells (10.6% of its 940 um2),
mostly one AND-OR cell a chain bit with three long nets: the partition's
LLR bit up the gap, the upstream chain bit and the downstream one. Placed
for wire length, the cells gather where the partition's bits come up,
and the 12-row cut over the mouths only pushed them a few microns higher.

2. Placement probes
===================

Four probes of the placement stage (4 threads, outside make, on run
T16's power grid database, commit ``3ae79be`` with ``place.tcl`` changed
in a scratch copy; not committed) dropped the mouth cut and tried to
spread the link cells:

==============================  ===============================================================
Probe                           Result
==============================  ===============================================================
No cut (reference)              setup -63.2 ps (TNS -2.38 ns); up to 669 pins a bin, 502 to 511
                                over the gaps of partitions 2, 4 and 5
Padding of 6 sites on the       global placement did not see it (the boxes' movable area was
cells of links 0, 2 to 5, 7     unchanged in its log), and the legalizer crashed on the padded
(set_placement_padding)         fence members (segmentation fault in ``placeGroups``)
Partial blockage at 30% over    global placement diverged at its first iteration (GPL-0304),
the same six boxes              as full blockages did in earlier trials
Routability-driven global       setup -69.2 ps (TNS -1.34 ns); at most 483 pins a bin, in the
placement                       register-stage box of link 1; no gap mouth among the 15
                                densest bins
==============================  ===============================================================

The densest 10 um by 5 um bin of the link band over each mouth (cell
area over bin area, the probe script of run T16, bins whose centre lies
within 6 um of the gap) fell from 71, 50, 51 and 44% (gaps of partitions
2, 3, 4 and 5, no cut) to 41, 38, 42 and 27% with the routability-driven
placer, which inflates the cells where its congestion estimate is high.
The flow now places with ``-routability_driven`` and without the cut.

3. Placement, tree, schedule and global route
=============================================

The placement stage repeated the probe exactly: setup -69.2 ps (TNS
-1.34 ns), hold -25.3 ps before the tree, 27,776 standard cells. CI run
C21 (``.ci/run`` from a clean clone, empty HOME) passed 12 of 12 on
``0cc2681``, beside the tree and schedule stages.

=========================  ==================  ==================  ==================  ==================
core_clk at SS             Tree stage          Schedule, before    Schedule, after     Global route stage
                           (placement est.)    (global routes)     (global routes)     (global routes)
=========================  ==================  ==================  ==================  ==================
Partition flops            590.5 to 630.7 ps   469.8 to 478.6 ps   453.0 to 461.8 ps   451.6 to 462.4 ps
SRAM clock pins            555.1 to 566.6 ps   364.3 to 379.9 ps   390.1 to 405.7 ps   391.0 to 406.7 ps
Read registers             605.0 to 636.1 ps   400.7 to 434.9 ps   463.6 to 497.7 ps   469.4 to 502.2 ps
Other registers            604.2 to 634.8 ps   385.1 to 418.2 ps   447.7 to 480.9 ps   452.0 to 485.8 ps
Skew over the groups       81.0 ps             114.4 ps            107.6 ps            111.2 ps
Port to partition pins     362.1 to 402.4 ps   241.5 to 250.3 ps   224.7 to 233.5 ps   223.3 to 234.1 ps
=========================  ==================  ==================  ==================  ==================

The tree stage read setup -80.6 ps (TNS -9.58 ns) on placement estimates.
The global route stage again needed 11 extra iterations of the router to
remove overflow, and ended with no overflow, setup +6.7 ps at SS with no
negative slack, hold +24.3, +13.8 and +6.9 ps at SS, TT and FF, 30,340
standard cells and 635 hold buffers (1.00% of cell area).

The skew over the groups, 111.2 ps, is over the 100 ps that the
specification allows flat. The schedule aims each group's mean at its
offset (SRAM pins 50 ps before the partition flops, read registers 10 ps
after), so each group's own spread comes on top of the 60 ps between the
offsets. A probe on the global route database (placement estimates, a
script outside the repository) splits the read registers' spread: the
merged-buffer registers of every column about 13 ps after the
group-buffer registers, and column 7's group-buffer registers about 27 ps
after those of the other columns (the column furthest from the clock
port). The schedule's targets should bound the groups' extremes, and
column 7's read branch needs its own balance; neither was changed in
this run.

4. Detailed route
=================

The detailed route started at 07:38 with 14 threads and the 24-iteration
limit and ended with no violation after iteration 21, in 2 hours 19
minutes, writing ``6_route.odb`` at 09:59: the first top of the current
RTL routed to the end. The router found no antenna violation (the kit
has no antenna rules, so this only records that nothing was found), and
the supply check left no supply pin unconnected.

=========  ==============  ==============  ==============
Iteration  Run T14         Run T16         Run T17
=========  ==============  ==============  ==============
0          38,218          42,994          27,763
1          16,976          23,061          8,051
2          16,709          23,839          7,724
3          9,131           16,662          2,101
4          7,728           14,998          1,567
5          7,096           14,069          1,237
6 to 9     --              stopped         1,098 / 986 / 938 / 898
10 to 14   --              --              341 / 25 / 19 / 19 / 5
15 to 21   --              --              5 / 2 / 2 / 2 / 2 / 2 / 0
=========  ==============  ==============  ==============

Iterations 0 to 5 took 15, 19, 9, 14, 11 and 10 minutes (run T16: 21 to
25 each). After iteration 5 the router's report (25 um by 10 um bins,
run T16's probe script) put 270 of the 1,237 violations in the link band
(run T16: 12,761), 158 in the north band (the densest bin, 198, at
x 275 to 300 um, y 200 to 210 um, spans the boundary of the two bands
under the LLR and request ports) and 809 below the band, at the partitions' upper edge (y 90 to 110 um)
and beside the SRAM tops, on the partitions' LLR buses
(``channel_tdata``).

Wire per layer (router's report, um): M1 81,220, M2 229,528, M3 107,793,
M4 52,397, M5 37,120, M6 16,003, M7 0.

5. Routed, before the ECO
=========================

The functional ECO (``make eco-top``, 14 threads, from 10:00) extracts
the routed database and reported before its repairs: setup -30.7 ps at
SS and hold +4.2 ps at FF; the grant registers needed no clock delay
(setup into them +43.4 ps).

A probe (a script outside the repository, one thread) extracted the same
routed database with the flow's rules and read, at SS:

=========================  ==================
core_clk at SS             Routed, before ECO
=========================  ==================
Partition flops            460.0 to 477.8 ps
SRAM clock pins            398.4 to 413.8 ps
Read registers             477.5 to 514.7 ps
Other registers            456.3 to 493.5 ps
Skew over the groups       116.3 ps
Port to partition pins     231.6 to 249.5 ps
=========================  ==================

The partition pins stay within the specification's 270 ps; the skew over
the groups does not meet the 100 ps allowed flat. Setup slack into the
read registers was +609.4 ps (SS) and out of them +121.5 ps; hold into
them +78.6 ps and out of them +6.0 ps (FF). One delay buffer fewer on the
read branch (about 20 ps each, four in place) would take the read group's
latest to about 495 ps and the skew over the groups to about 96 ps,
bounded then by the other registers (493.5 ps) against the SRAM pins
(398.4 ps), at the cost of about 20 ps of hold out of the read registers,
which the ECO's hold repair would have to take. This was not done in
this run: it is a change of the schedule, which should bound the groups'
extremes instead of their means, and it would have started the ECO again.

The same probe counted 1,340 pins over the 320 ps slew limit at SS (up
to 520.1 ps at partition 7's ``cmd_data[50]``): 951 in the LLR links,
228 in the request slices, 65 at partition pins and 96 elsewhere. The
global route's estimate had 11. The ECO's design repair (10% slew and
capacitance margin) found 2,084 nets over that margin and inserted 2,123
buffers; with its setup and hold repair it added 2,276 cells and
rerouted 7,424 nets.

6. The functional ECO did not end
=================================

The functional ECO's incremental global route (``global_route
-end_incremental -allow_congestion`` on the 7,424 nets that the ECO
releases: those of the 2,276 new or resized cells and of the 17,936
cells within 2 um of them) ran on one thread in FastRoute's maze routing
from about 10:12 (a debugger's stack trace at 10:56 and 11:37 showed
``mazeRouteMSMD`` under ``updateDirtyRoutes``) and had not ended after
1 hour 25 minutes. It was stopped at 11:37, so that the session could
land between runs. No ECO database, extraction, GDS or whole sign-off of
the top was made in this session; ``6_route.odb`` (routed, no violation)
is the newest top database.

What this shows, for the next run:

* The global route's estimates missed the routed slew by far (11 pins
  over 320 ps at SS against 1,340 on the extracted routes). The estimates
  carry no coupling capacitance, and the misses lie on the long parallel
  nets of the LLR chain and the request buses; this is a reading of the
  figures, not a measured split. A probe on the routed database found 2
  slew misses at SS with the placement estimate against 1,340 extracted,
  and on the net into partition 7's ``cmd_data[50]`` 33.35 fF of wire
  capacitance estimated against 48.60 fF extracted (one net sampled, not
  a survey). The design repair has to happen before
  detailed routing, with a slew margin that covers the gap, so that the
  routed ECO is left a few nets.
* The ECO's release of every net within 2 um of a new cell multiplies
  the nets to reroute (7,424 for 2,276 cells); with hundreds of nets it
  held, with thousands the single-threaded incremental global route did
  not end in useful time.
* The skew over the groups (116.3 ps routed) needs the schedule to bound
  the groups' extremes, and one delay buffer fewer on the read branch.

7. CI
=====

CI run C22 (``.ci/run`` from a clean clone, empty HOME) passed 12 of 12
on ``5545d16``, which changes no flow file after ``0cc2681`` (run C21).

8. Probes on the routed database (next session)
===============================================

All on run T17's ``6_route.odb`` with its extracted SPEF, by scripts
outside the repository, at 2 to 8 threads.

Slew misses by driver and span (odb, pin positions): the 1,340 pins over
320 ps at SS lie on 1,165 nets (two pins not found by name). 952 of them
are driven by a partition output pin, all with a pin span of 200 to
300 um (partition request data, LLR data, command data into partitions);
of the 4,615 partition-driven nets of that span, about a fifth miss.
The other 213 are nets of 50 to 175 um behind INVx1, BUFx4f and AO21x1
cells. Two such nets read 5,337 ohm and 35.8 fF (``partition_req_data[216]``,
270 um span) and 5,710 ohm and 38.1 fF (``channel_tdata[3520]``).

Global-route estimate against extraction: with the routed database's own
global routes loaded (``global_route -start_incremental``, then
``estimate_parasitics -global_routing``), the two nets above read 26.5 and
28.8 fF of wire (extraction 1.35 and 1.32 times that), and the 1,340
extracted misses read a median slew of 236 ps (extraction 1.53 times
that; 1.19 at the 10th percentile, 1.78 at the 90th, 2.32 at most; the
lowest estimate 145 ps). The estimate had 11 pins over 320 ps, 2,333 over
220 ps, 4,836 over 192 ps and 6,988 over 176 ps.

Routed ECO, three trials of ``eco.tcl`` variants (copies of the
repository, none committed):

==========  ==========================================================  ==========================================================
Trial       Change to the ECO                                           Result
==========  ==========================================================  ==========================================================
A           neighbours only when touching a new cell (4,970 nets        incremental global route of 4,201 nets still in
            released), ``-congestion_iterations 5``                     ``mazeRouteMSMD`` after 75 minutes; stopped
B           as A, with a full ``global_route`` in place of the          global route 2 min 45 s; the detailed route's first
            incremental one                                             iteration reached 1,450,989 violations at 40%; stopped
C           no design repair: sizing and one hold buffer (48 cells      incremental global route under 1 s; the detailed route's
            added or resized, 504 nets released)                        first iteration reached 1,241,367 violations at 30%;
                                                                        stopped
==========  ==========================================================  ==========================================================

The router, on this routed database read from disk, treats the kept
wires as if every net were to be routed again (the same growth of
violations with a full and with an incremental global route, and with
500 nets as with 5,000). The cause was not found. The top's repair
therefore ends before detailed routing, and extraction takes the routed
database (commit ``9bc248b``); the ECO target stays in the makefile and
out of the chain.

Clock: the read registers' late end is column 7's global-buffer
registers (510.1 to 514.7 ps; their clock gate hangs behind a BUFx4
balance buffer, 398.1 ps at its clock pin against 363.5 to 372.9 ps for
columns 0 to 6, which hang on the trunk taps) and the message-buffer
registers of columns 0 and 1 (to 507.1 and 501.4 ps). The SRAM clock pins'
worst hold slack at FF is +31.1 ps (+38.0 at TT, +53.0 at SS), none under
25 ps, so they can take about 20 ps more delay (commit ``1f69e52``).

9. Whole sign-off of the routed top, without ECO (run T17a)
===========================================================

``make final-top TOP_FINAL_SOURCE=<run T17's 6_route.odb>`` on a copy of
commit ``d1a0f77``'s files (the final stage's inputs are those of
``0cc2681``; the partition's files are the build in place, which no
partition sign-off run has judged, see levels), then ``signoff run
signoff/finback_rlc.toml -j 4 --record`` (1 hour 2 minutes, most of it in
drc). The first GDS merge stopped on SLVT cells without a layout; the
second placed them off their sites, since their LEF was not on the
merge's list (commits ``724f0c7``, ``7e56e87``, ``1b7ad07`` fix both). The
ir items ran on a power-source file older than the grid's pads. lvs, drc
and ir were run again on the third merge with the regenerated sources
(``--only lvs,drc,ir``, run T17b).

SIGNOFF FAIL, 20 checks passed. Per check:

==============  ==========================================================================
Check           Result
==============  ==========================================================================
clocks          passes (the pending row is removed)
routing         passes (the pending row is removed)
gatesim         passes, 24 runs (the pending row is removed)
equiv, rtl      pass (compared with scan_en = 0)
macros, power   pass; power 56.4 mW
crossings       passes
mutants         passes
slack           open: setup -30.7 ps at SS (func; 115 of 19,175 endpoints, 0.71 ns in
                all), worst into partition 7's ``cmd_data[24]``; shift hold -64.5 /
                -40.6 / -36.8 ps at SS / TT / FF (15, 9 and 28 endpoints), from
                ``scan_in`` ports into partition 3's ``scan_in[7]`` and into the
                read registers' scan inputs; func hold passes at every corner
electrical      open: 1,340 / 278 / 139 pins over the 320 ps slew limit at SS / TT / FF
                in both modes, worst ``u_channel7/cmd_data[50]`` 520 ps
lvs (T17b)      wells only (the ``tool:`` row: the 1,376 n-wells of the eight
                partitions, as on run T7); shorts and the other items pass, so the
                shorts row is removed
ir (T17b)       passes: static drop 1.48% on VDD, 1.27% on VSS (2.5% allowed), the
                pending row is removed
drc             on the second merge: the misplaced SLVT cells at (317 to 319, 216 um)
                and 48 M6.W.3 and 34 M7.W.3 markers (a width that is an even
                multiple of the minimum) on the clock trunk's double-width wires at
                y 188 to 208 um; on the third merge (T17b, 286 of the 1,426
                windows that the deck draws) only the 48 M6.W.3 and 34 M7.W.3
                markers remain
levels          fails: the partition GDS in the build had no sign-off run of its own
==============  ==========================================================================

Flat timing (``make flat``, 2 jobs, run X8) on the same layout and partition
build: setup -119.6 ps at SS func (128 endpoints; the worst path runs
from the command decoder through partition 7's input hold buffer,
277.6 ps behind the 520 ps slew at its pin), +96.3 and +161.6 ps at TT and
FF; hold +21.0 / +11.9 / +3.5 ps in func, -85.4 / -42.9 / -31.6 ps in
shift (70, 28 and 66 endpoints). Clocks: core_clk insertion 514.7 ps over
all sinks (600), skew 116.3 ps (100, missed), port to partition pins
250.7 ps (270), ch_clk insertion 149.5 to 151.8 ps and skew 4.3 ps. Hold
buffers 4.64% (partition), 1.00% (top), 4.13% in total.

The routed top's picture in ``doc/images/finback_rlc_route.png`` is from
this GDS (``make pictures``' recipe, run on the copy).

10. Repair before detailed routing: trials T18 and T18b
=======================================================

Both on run T17's schedule database, global route stage only, 8 threads.

* T18 (commit ``1f69e52``): design and setup repair on signal-layer values
  scaled to the extraction gap (capacitance 1.35 times, resistance 1.15
  times). The scaled estimate read setup -142.4 ps (TNS -27.3 ns) where
  the platform's values read -19.5 ps, far past the -30.7 ps that
  extraction gave run T17, and was stopped. Run again with the scaling on
  design repair only (commit ``059b7f3``), ``repair_design`` had not ended
  its first iteration after 18 minutes: a debugger's stack showed each
  repeater rerouting its nets in FastRoute (``updateDirtyRoutes`` under
  ``ensureWireParasitic``). Stopped.
* T18b (working files, not committed): ``repair_design -max_wire_length
  180`` on placement parasitics before the global route. It found 83 long
  wires: the partition-driven nets, the bulk of the misses, are left
  alone. Setup at the global route read -23.7 ps (TNS -0.60 ns) against
  run T17's -19.5 ps, before the stage's own repair. With the extra SRAM
  delay buffer (kept in the flow, commit ``7078084``) the groups read
  SRAM 411.5 to 427.2 ps, read registers 469.8 to 503.9 ps, other
  registers 453.0 to 486.3 ps and partition 453.0 to 461.8 ps: 92.5 ps
  over the groups (run T17's global route 111.2 ps). Not routed.

A what-if on run T17's extracted routes, with the partition's slow view
changed so that every output pin's transition and the load-dependent
part of its delay are 0.36 times as large (the ratio of a BUFx6f's to a
BUFx2's output transition at 23 and 46 fF), left 457 pins over the slew
limit at SS (1,340 with the real view); 83 of those nets are still
partition outputs (up to 429 ps), the rest top nets behind INVx1, BUFx4f
and AO21x1 cells. Setup stayed at -30.7 ps: its worst path runs into a
partition. This is a timing what-if on an edited view, not a layout.
