==================================
Run C1: first full CI run
==================================

``.ci/run`` was run on a fresh clone of commit ``39dc647`` with an empty
``HOME`` and ``CI=true``, as CI runs it. It installed pytest and ran
``make ci``, which built both levels from the committed files alone. It took
20 minutes 39 seconds (94 minutes of processor time). The steps gave the
results below.

======================  ==========  ===========================================
Step                    Time        Result
======================  ==========  ===========================================
model                   3 s         70 model tests pass
lock                    1 s         pass
function_top            481 s       lock, design, bench (12 runs), mutants pass
function_channel        488 s       lock, design, bench (12 runs), mutants pass
flow_channel            433 s       synthesis to placement and views
floorplan_channel       5 s         every floorplan and scan target held
early_channel           56 s        SIGNOFF PARTIAL, nothing failed
flow_top                638 s       synthesis to placement on the views
floorplan_top           11 s        every floorplan and scan target held
early_top               81 s        SIGNOFF PARTIAL, nothing failed
======================  ==========  ===========================================

The last line was ``ci: 10 passed, 0 failed``. The placed figures equal those
of runs P1 and F2 to the last digit (partition WNS +93.0 ps, top WNS
-12.6 ps, 33,411 top cells), so the flow repeats exactly at 4 threads from
a clean checkout. The bench's ``release_cycles`` was 256 at both levels, and
the mutant checks caught 29 of 30 and 18 of 20 at both levels.

The CI driver was also run once on a bad input: a clone with one digit of
``tests/cases/vec_tables.hex`` changed, and ``make`` and ``signoff`` replaced
by stubs that succeed at once. The model step failed on two tests
(``test_vectors_match_generator``, ``test_vectors_agree_with_model``), the
driver printed ``ci: 9 passed, 1 failed`` and exited 1.

Run C2 repeated the CI run on commit ``0ce4118``, which adds the four-state
RTL simulation and the scan shift simulation to the steps. All 12 steps
passed (``ci: 12 passed, 0 failed``) in 27 minutes 38 seconds, on a machine
that was also running a routing job: xcheck 37 s, flow_channel 521 s,
function_top 542 s, function_channel 599 s, flow_top 766 s, scan_shift
136 s.

Run C3 repeated the CI run on commit ``6890449``, which adds coverage to
the function lane, the partition's port buffers and buffered scan enable,
and the top's new placement (buffered test inputs, the request arbiter
fenced north). All 12 steps passed (``ci: 12 passed, 0 failed``) in 34
minutes 7 seconds, beside a routing job: function_top 657 s,
function_channel 755 s, flow_channel 653 s, flow_top 945 s, scan_shift
171 s. The partition placed exactly as in run T2 (23,841 cells, WNS
+82.5 ps). The top placed at WNS -72.7 ps with ideal clocks and 22,684
cells on the placed partition's views; its run T3 had 36,158 cells and
-59.0 ps on an older copy of those views, whose ``scan_en`` pin loaded
4.7 pF before the partition's enable was buffered.

Run C4 repeated the CI run on commit ``e5cb62a``, the landing of the
partition's sign-off. All 12 steps passed
(``ci: 12 passed, 0 failed``) in 28 minutes 12 seconds: function_top and
function_channel with coverage, flow_top 762 s, scan_shift 189 s.

Run C5 repeated the CI run on commit ``81f95f4``, after the request
arbiter's new pick, the top's bus floorplan and the ECO stage. All 12
steps passed (``ci: 12 passed, 0 failed``) in 37 minutes, beside the top's
global routing: function_top 598 s, function_channel 832 s, flow_channel
618 s, flow_top 811 s, early_top 94 s, scan_shift 143 s. On the placed
partition's views the top placed at WNS -5.8 ps with ideal clocks and
22,591 cells.

Run C6 repeated the CI run on commit ``36eac1e``, which adds the T4 records
to ``81f95f4``, from a fresh clone with an empty HOME. All 12 steps passed
(``ci: 12 passed, 0 failed``) in about 31 minutes: function_top 542 s,
function_channel 614 s, flow_channel 477 s, flow_top 601 s, early_top
90 s, scan_shift 136 s.

Run C7 repeated the CI run on commit ``1a6094f``, after the tree stage's
change of run T5, from a fresh clone with an empty HOME. All 12 steps
passed (``ci: 12 passed, 0 failed``) in about 32 minutes. CI does not run
the tree stage, so the change itself is covered by run T5 only.

Run C8 repeated the CI run on commit ``944b96b``, which merges the request
slices, the feed-side clock schedule, the schedule at global route and the
final stage's source option, from a fresh clone with an empty HOME. All 12
steps passed (``ci: 12 passed, 0 failed``) in 27 minutes: function_top
545 s, function_channel 663 s, flow_channel 465 s, flow_top 760 s,
early_top 96 s, scan_shift 186 s. The top's placement on the placed
partition's views read WNS -2.8 ps with 26,707 cells. CI runs neither the
tree nor the global-route stage, so the schedule procedure is covered by
runs T6b and its two trials only.

Run C9 repeated the CI run on commit ``5f9d974``, which adds the SDC read
again at global route and the schedule's rounds to run C8's tree, from a
fresh clone with an empty HOME. All 12 steps passed (``ci: 12 passed, 0
failed``) in 30 minutes: function_top 608 s, function_channel 724 s,
flow_channel 559 s, flow_top 795 s, early_top 104 s, scan_shift 202 s.

Run C10 repeated the CI run on commit ``43eae58``, which pins the top's
thread counts (8 for its stages, so the top's placement in CI now runs at
8 threads) and caps its detailed route, from a fresh clone with an empty
HOME, on the new machine. All 12 steps passed (``ci: 12 passed, 0
failed``) in about 15 minutes: function_top 352 s, function_channel
400 s, flow_channel 217 s, flow_top 465 s, early_top 44 s, scan_shift
109 s.

Run C11 repeated the CI run on commit ``a03778b``, which holds the guarded
partition assertions of commit ``612d046`` and the records of runs T7 and
W6, from a fresh clone with an empty HOME. All 12 steps passed (``ci: 12
passed, 0 failed``) in about 17 minutes: function_top 375 s,
function_channel 342 s, flow_channel 246 s, flow_top 315 s, early_top
44 s, scan_shift 97 s. The top's placement on the placed partition's
views read WNS -0.9 ps with 26,698 cells, and the partition's placement
+59.4 ps (runs C8 to C10: +82.5 ps), since synthesis maps the partition
differently after the assertion guard (run W6).

Run C12 repeated the CI run on commit ``f7f8a01``, which splits the top's
lvs pending row by item, from a fresh clone with an empty HOME. All 12
steps passed (``ci: 12 passed, 0 failed``) in about 17 minutes:
function_top 322 s, function_channel 407 s, flow_channel 204 s, flow_top
348 s, early_top 62 s, scan_shift 107 s.
