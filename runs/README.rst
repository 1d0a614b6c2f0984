=============
Run records
=============

Every run that decided something has a record in this folder. The table
below lists the implementation runs with the figures that the flow's own
reports gave; a dash marks a figure that the stage does not produce yet.
Timing is the slow corner, ``func`` mode, 5% OCV and the specification's
uncertainty, with ideal clocks before the clock tree.

======  ===========  ===========  =========  ===========  ========  ===========  ======  ===========  ======================================
Run     Level        Commit       Stage      WNS (ps)     TNS (ns)  Hold (ps)    Ovfl    DRC          Area
======  ===========  ===========  =========  ===========  ========  ===========  ======  ===========  ======================================
S1      both         ``cd2371a``  synthesis  --           --        --           --      --           2,875 um2 (partition), 2,650 um2 (top)
P1      rlc_channel  ``25901f4``  placement  +93.0        0         --           --      --           3,089 um2 cells, 63.18 x 95.04 um
F1      finback_rlc  ``f189c05``  placement  -697.8       -182.7    +13.6        --      --           86,381 um2 design, 65%
F2      finback_rlc  ``39dc647``  placement  -12.6        -0.013    +15.3        --      --           4,112 um2 cells, 617.49 x 219.78 um
C1      both         ``39dc647``  placement  +93/-12.6    0/-0.013  --           --      --           as P1 and F2, from a clean checkout
C2      both         ``0ce4118``  placement  +93/-12.6    0/-0.013  --           --      --           as C1, with the simulation checks
T1      rlc_channel  ``0ce4118``  global rt  +43.5        0         +8.0 (ff)    0       --           3,346 um2 cells after the tree, 59.2%
T2      rlc_channel  ``a26b907``  routed     +45.4        0         +4.6 (ff)    0       0 (router)   3,480 um2, 61.4%, GDS
W2      rlc_channel  ``a26b907``  sign-off   +44.7        0         -84.2 (sh)   --      0 (deck)     3,480 um2, IR 0.37%
E1      rlc_channel  ``6890449``  ECO        +46.0        0         +7.4 (ff)    --      0 (router)   3,502 um2, 4.40% hold buffers
X1      both         ``7650878``  own        --           --        --           --      --           flat scripts on development inputs
C3      both         ``6890449``  placement  +82.5/-72.7  0/-22.3   --           --      --           as T2 (partition), 22,684 top cells
C4      both         ``e5cb62a``  placement  +82.5/-72.7  0/-22.3   --           --      --           as C3
W4      rlc_channel  ``6890449``  sign-off   +47.7        0         +2.8 (sh)    --      0 (deck)     3,502 um2, PASS
X2      both         ``6890449``  flat       -636.6       -202.4    -447.4 (sh)  --      --           top unrouted, after its tree
T3      finback_rlc  ``7650878``  global rt  -521.0       -56.0     -14.2 (ff)   61,809  --           4,848 um2 cells after the tree
T4      finback_rlc  ``e1b454b``  tree       -156.8       -13.8     -35.8 (ff)   --      --           3,840 um2 cells after the tree
T4      finback_rlc  ``81f95f4``  global rt  -219.9       -15.6     -187.3 (ff)  0       --           hold repair not finished
C5      both         ``81f95f4``  placement  +82.5/-5.8   0/-0.01   --           --      --           as C4, 22,591 top cells
C6      both         ``36eac1e``  placement  +82.5/-5.8   0/-0.01   --           --      --           as C5
T5      finback_rlc  ``efaffb4``  tree       -155.2       -14.4     -32.4 (ff)   --      --           3,825 um2 cells after the tree
T5      finback_rlc  ``efaffb4``  global rt  -373.4       --        -128.6 (ff)  0       --           before repair; trial session
T5      finback_rlc  ``efaffb4``  global rt  -174.0       -74.9     -128.6 (ff)  0       --           setup repaired, hold not
C7      both         ``1a6094f``  placement  +82.5/-5.8   0/-0.01   --           --      --           as C6
T5      finback_rlc  ``86f14ce``  global rt  -175.2       -76.2     -128.6 (ff)  0       --           setup repaired, hold left to the ECO
T6      finback_rlc  ``aa60aa4``  placement  -9.8         -0.49     -22.9        --      --           4,057 um2 cells, request slices
T6      finback_rlc  ``aa60aa4``  tree       -26.0        -0.03     +2.3 (ff)    --      --           4,462 um2 cells after the tree
T6      finback_rlc  ``aa60aa4``  global rt  -134.0       -19.0     -101.9 (ff)  0       --           setup repaired, hold left to the ECO
T6b     finback_rlc  ``4c62387``  tree       -24.7        -0.35     +2.3 (ff)    --      --           4,483 um2 cells after the tree
C8      both         ``944b96b``  placement  +82.5/-2.8   0/-0.01   --           --      --           12 of 12 passed, 26,707 top cells
C9      both         ``5f9d974``  placement  +82.5/-2.8   0/-0.01   --           --      --           12 of 12 passed, as C8
C10     both         ``43eae58``  placement  +82.5/-2.8   0/-0.01   --           --      --           12 of 12 passed, 15 minutes
W5      rlc_channel  ``43eae58``  sign-off   +47.7        0         +2.8 (sh)    --      0 (deck)     as W4 on a rebuilt machine, PASS
T7      finback_rlc  ``43eae58``  global rt  -89.7        -1.6      -97.9 (ff)   0       --           30,173 cells, setup repaired
T7      finback_rlc  ``43eae58``  routed     -128.9       -9.9      -105.3 (ss)  --      74 (router)  no ECO (DPL-0036), GDS
T7a     finback_rlc  ``43eae58``  sign-off   -128.9       -9.9      -160.4 (sh)  --      6 (deck)     FAIL, 13 passed
T7b     finback_rlc  ``2ab92ad``  sign-off   -128.9       -9.9      -160.4 (sh)  --      6 (deck)     OPEN, 21 passed, 8 open
W6      rlc_channel  ``612d046``  sign-off   +22.3        0         +4.2 (sh)    --      0 (deck)     guarded assertions, record failed
C11     both         ``a03778b``  placement  +59.4/-0.9   0/-0.001  --           --      --           12 of 12 passed, 26,698 top cells
C12     both         ``f7f8a01``  placement  +59.4/-0.9   0/-0.001  --           --      --           12 of 12 passed, as C11
W6b     rlc_channel  ``612d046``  sign-off   +22.3        0         +4.2 (sh)    --      0 (deck)     as W6 with --record
X3      both         ``3f5dd1e``  own        --           --        --           --      --           1,376 partition n-wells tapped, 244,693 cells
X4      finback_rlc  ``6188238``  trial      --           --        --           --      --           trunks against global routes, grid variants 2.93% to 0.97%
T8      finback_rlc  ``6157d9c``  global rt  -88.0        -11.4     -8.5 (ff)    0       --           hand-built trunks, core_clk skew 69.9 ps
S2      finback_rlc  ``ff63938``  synthesis  --           --        --           --      --           24,701 cells, 6,048 flops, LLR register stage
C13     both         ``079e724``  placement  --           --        --           --      --           12 of 12 passed, lockstep LLR chain
W7      rlc_channel  ``577dac1``  sign-off   +22.3        0         +4.2 (sh)    --      0 (deck)     FAIL, 26 passed, gatesim 2 of 24
C14     both         ``a0d3ad5``  placement  --           --        --           --      --           12 of 12 passed
W7b     rlc_channel  ``a0d3ad5``  sign-off   +22.3        0         +4.2 (sh)    --      0 (deck)     PASS, 27 passed
T9      finback_rlc  ``dc54055``  global rt  -107.1       -1.3      -37.7 (ff)   0       --           registered LLR chain, 31,388 cells
T9      finback_rlc  ``dc54055``  route      --           --        --           --      174 router   stopped after 20 iterations, no database
X5      finback_rlc  ``1f2c2dd``  global rt  +5.4         0         +0.5 (ff)    0       --           run T9's schedule, resistance-aware, 31,131 cells
T10     finback_rlc  ``7690256``  placement  -7.1         -0.21     -25.3        --      --           rowless column gaps, 27,854 cells
T10     finback_rlc  ``7690256``  tree       -96.4        -0.16     -102.4 (ff)  --      --           skew 199.1 ps, stopped
X6      finback_rlc  ``d8b645c``  trial      --           --        --           --      --           ECO stage on the global route, to fill
T11     finback_rlc  ``1f2c2dd``  route      --           --        --           --      6,671        stopped after 6 iterations, not converging
C15     both         ``32f71dc``  placement  --           --        --           --      --           12 of 12 passed, 25 minutes beside a route
X7      finback_rlc  ``1f2c2dd``  global rt  +3.7         0         -3.4 (ff)    0       --           as X5 with 1% of nets, same routes
T10b    finback_rlc  ``cd2799d``  tree       -9.3         -0.02     +4.0 (ff)    --      --           skew 71.5 ps, 29,946 cells
T10b    finback_rlc  ``cd2799d``  schedule   --           --        --           0       --           skew 236.7 ps before, 162.6 ps after
T10b    finback_rlc  ``cd2799d``  global rt  -382.9       -68.1     -61.3 (ff)   0       --           plain routing, before repair
T10b    finback_rlc  ``cd2799d``  global rt  -217.4       -23.3     -70.5 (ff)   0       --           resistance-aware, skew 234.1 ps
C16     both         ``28174eb``  placement  --           --        --           --      --           12 of 12 passed
T10c    finback_rlc  ``a6a8aca``  schedule   --           --        --           0       --           skew 155.9 ps before, 69.9 ps after
T10c    finback_rlc  ``a6a8aca``  global rt  -15.7        -0.44     +2.6 (ff)    0       --           skew 71.9 ps, 30,446 cells
T10c    finback_rlc  ``a6a8aca``  route      --           --        --           --      678          after 20 of 24 iterations, not ended
T12     finback_rlc  ``be01258``  schedule   --           --        --           --      --           clock layers M6-M7, stopped after 3 h
T13     finback_rlc  ``698e586``  global rt  -176.0       -34.9     -44.0 (ff)   0       --           plain, wide M4/M5 legs, skew 142.7 ps
C17     both         ``8143d2b``  placement  --           --        --           --      --           12 of 12 passed, 19 minutes beside a route
T14     finback_rlc  ``32e9b41``  placement  -25.9        -1.13     -25.3        --      --           58 um link boxes, arbiters north, 27,938 cells
T14     finback_rlc  ``06cff34``  schedule   --           --        --           0       --           skew 138.5 ps before, 71.0 ps after
T14     finback_rlc  ``06cff34``  global rt  +12.1        0         +5.8 (ff)    0       --           skew 64.7 ps, 31,024 cells, 7 slew pins
C18     both         ``06cff34``  placement  --           --        --           --      --           12 of 12 passed, 34 minutes beside the stages
T14     finback_rlc  ``06cff34``  route      --           --        --           --      2,634        after 17 of 24 iterations (439 after 16), running
T15     finback_rlc  ``5d7e972``  placement  -25.9        -1.13     -25.3        --      --           gap mouths cut after placement, branch t15
T15     finback_rlc  ``5d7e972``  global rt  +8.2         0         +5.4 (ff)    --      --           skew 72.5 ps, 31,008 cells, no route yet
W8      rlc_channel  ``bf433ec``  sign-off   +22.3        0         +4.2 (sh)    --      0 (deck)     rebuilt on a new machine, PASS, 28 passed
T16     finback_rlc  ``e30b485``  placement  -63.2        -2.32     -25.3        --      --           port over the trunk, 27,894 cells, taps cut
T16     finback_rlc  ``e30b485``  global rt  +9.4         0         +7.0 (ff)    0       --           skew 91.6 ps, not routed (taps)
C19     both         ``e30b485``  placement  --           --        --           --      --           11 of 12 passed, early_top failed taps
T16     finback_rlc  ``e0bdfdc``  placement  -63.2        -2.38     -25.3        --      --           taps kept, 27,894 cells
T16     finback_rlc  ``e0bdfdc``  tree       -97.6        -9.28     +5.9 (ff)    --      --           placement estimates, partition pins 368.4 ps
T16     finback_rlc  ``e0bdfdc``  schedule   --           --        --           0       --           skew 113.4 ps before, 92.8 ps after
T16     finback_rlc  ``e0bdfdc``  global rt  +8.9         0         +7.1 (ff)    0       --           skew 97.7 ps, pins 234.5 ps, 30,389 cells
C20     both         ``e0bdfdc``  placement  --           --        --           --      --           12 of 12 passed, beside the route
T16     finback_rlc  ``e0bdfdc``  route      --           --        --           --      14,069       after 5 of 24 iterations, stopped
T17     finback_rlc  ``0cc2681``  placement  -69.2        -1.34     -25.3        --      --           routability-driven, 27,776 cells
C21     both         ``0cc2681``  placement  --           --        --           --      --           12 of 12 passed, beside the tree stage
T17     finback_rlc  ``0cc2681``  tree       -80.6        -9.58     +5.9 (ff)    --      --           placement estimates, partition pins 402.4 ps
T17     finback_rlc  ``0cc2681``  schedule   --           --        --           0       --           skew 114.4 ps before, 107.6 ps after
T17     finback_rlc  ``0cc2681``  global rt  +6.7         0         +6.9 (ff)    0       --           skew 111.2 ps, pins 234.1 ps, 30,340 cells
T17     finback_rlc  ``0cc2681``  route      -30.7        --        +4.2 (ff)    --      0            21 iterations; 1,340 slew misses, skew 116.3 ps
C22     both         ``5545d16``  placement  --           --        --           --      --           12 of 12 passed, on the records' commit
T17a    finback_rlc  ``0cc2681``  sign-off   -30.7        -0.71     -64.5 (sh)   --      open         routed, no ECO; FAIL, 20 passed; 1,340 slew misses
T17b    finback_rlc  ``0cc2681``  sign-off   --           --        --           --      see record   lvs, drc, ir again on the fixed merge; IR 1.48%
X8      both         ``0cc2681``  flat       -119.6       -4.54     -85.4 (sh)   --      --           skew 116.3 ps, insertion 514.7 ps, pins 250.7 ps
T18     finback_rlc  ``1f69e52``  global rt  -142.4       -27.3     +6.5 (ff)    --      --           scaled parasitics; stopped (also ``059b7f3``)
T18b    finback_rlc  trial files  global rt  -23.7        -0.60     +6.9 (ff)    --      --           83 long-wire buffers; skew 92.5 ps; not routed
W9      rlc_channel  trial files  ECO        +28.7        0         +7.5 (ff)    --      751 router   BUFx6f outputs; 3,562.3 um2; not signed off
C23     both         ``8af4fe2``  placement  --           --        --           --      --           12 of 12 passed, on this session's flow changes
T19     finback_rlc  ``f3b07c8``  tree       -80.6        -10.02    +6.1 (ff)    --      --           7,130 slew buffers at a 40% margin, 37,467 cells
T19     finback_rlc  ``f3b07c8``  global rt  +8.4         0         +6.9 (ff)    0       --           skew 88.3 ps, pins 222.4 ps; shift -108.5 ps (probe)
T19     finback_rlc  ``f3b07c8``  route      --           --        --           --      6,080        after 8 of 24 iterations, stopped; cells in the gaps
T19s    finback_rlc  ``b6cd417``  global rt  +10.2        0         +6.9 (ff)    0       --           shift stage: +20.4 / +10.9 ps (SS / FF); not routed
W9b     rlc_channel  ``e7fe519``  ECO        +26.3        0         +6.8 (ff)    --      0 (router)   full release along guides; 3,585.6 um2
W10     rlc_channel  ``e7fe519``  sign-off   +23.3        0         +4.3         --      0 (deck)     W9b's layout; PASS, 27 passed, recorded
C24     both         ``b6cd417``  placement  --           --        --           --      --           12 of 12 passed, on the partition and shift-stage changes
C25     both         ``0404b19``  placement  --           --        --           --      --           12 of 12 passed, after the global-routing proc refactor
P20     finback_rlc  ``af48b3b``  placement  -63.2        -0.27     +9.8         --      --           framing mend on placed-partition views; diverged unfenced
W11     rlc_channel  ``4a29d92``  final      +21.0        0         +7.0 (ff)    --      0 (router)   framing mend from synthesis; 3,585.8 um2
W11     rlc_channel  ``4a29d92``  sign-off   --           --        -11.0 (sh)   --      --           stopped after 14 checks; slack failed at FF shift
T20     finback_rlc  ``875fb82``  placement  -64.2        -3.21     -19.7        --      --           on W11's views, 27,660 cells, 4,237.0 um2
T20     finback_rlc  ``875fb82``  tree       -107.7       --        --           --      --           1,629 slew buffers; DPL-0017, cell outside its fence
M3      finback_rlc  ``875fb82``  mutants    --           --        --           --      --           28 of 30 and 17 of 20 caught, with read_discarded_stray
W11b    rlc_channel  ``ed2746b``  final      +22.1        0         +6.6 (ff)    --      0 (router)   ECO buffers the endpoints repair left; 3,586.0 um2
W11b    rlc_channel  ``ed2746b``  sign-off   +25.7        0         +4.2         --      0 (deck)     PASS, 27 passed, recorded; 3.09 mW
M4      rlc_channel  ``042df61``  mutants    --           --        --           --      --           30 of 30, 20 of 20 with read_started_reset; 7 hung on time
C26     both         ``1a7cf73``  placement  --           --        --           --      --           12 of 12 passed, the framing mend at both levels
C27     both         ``4f57991``  placement  --           --        --           --      --           12 of 12 passed, fence members taken back into their boxes
T21     finback_rlc  ``4f57991``  placement  -66.1        -3.58     -19.6        --      --           on W11b's views, 27,672 cells
T21     finback_rlc  ``4f57991``  tree       -125.7       -13.96    +4.6 (ff)    --      --           legalized; skew 82.7 ps
C28     both         ``187dc4a``  placement  --           --        --           --      --           12 of 12 passed, with read_started_reset
T21     finback_rlc  ``745a86e``  schedule   --           --        --           0       --           skew 87.7 ps over the groups, pins 216.7 to 223.2 ps
T21     finback_rlc  ``745a86e``  shift      --           --        +14.3 (sh)   0       --           -101.8 ps at SS before, 186 hold buffers; estimates
M5      rlc_channel  ``745a86e``  mutants    --           --        --           --      --           29 of 30, 19 of 20; survivors 20 and 95; two hung
T21     finback_rlc  ``745a86e``  global rt  +11.5        0         +6.9 (ff)    0       --           skew 69.8 ps, 32,862 cells, 148 cells in the gaps
T21     finback_rlc  ``745a86e``  route      --           --        --           --      2,063        after 8 iterations; stopped, 4% an iteration
T22     finback_rlc  ``040dc16``  tree       -125.7       -13.95    +4.6 (ff)    --      --           bus input nets out of the margin repair; 972 buffers
T22     finback_rlc  ``040dc16``  schedule   --           --        --           0       --           skew 86.2 ps over the groups, pins 216.4 to 222.9 ps
T22     finback_rlc  ``040dc16``  shift      --           --        +14.3 (sh)   0       --           -101.1 ps at SS before; estimates
T22     finback_rlc  ``040dc16``  global rt  +10.4        0         +6.3 (ff)    0       --           skew 70.4 ps, 32,319 cells, 456 fewer at y 100-110
T22     finback_rlc  ``040dc16``  route      --           --        --           --      2,735        after 5 iterations; stopped in iteration 6 (session)
T23     finback_rlc  ``8935721``  route      --           --        --           --      18           T22's route at the limit of 24; 6_route.odb with violations
W12     rlc_channel  ``e42ca42``  sign-off   +25.7        0         +4.2         --      0 (deck)     rebuilt on a replaced machine; W11b's figures, PASS, 28 passed
T24     finback_rlc  ``e42ca42``  global rt  +10.4        0         +6.3 (ff)    0       --           rebuilt; T22's figures at every stage, 32,319 cells
T24     finback_rlc  ``e42ca42``  route      -30.0        -4.44     -0.7 (ff)    --      18           T23's counts and end, 3 h 14 min; extracted as routed: 95 slew misses
C29     both         ``55bae5f``  placement  --           --        --           --      --           12 of 12 passed, 32 minutes, with the route-fix stage in the makefile
======  ===========  ===========  =========  ===========  ========  ===========  ======  ===========  ======================================

The bench and mutant runs are recorded in ``bench_first_runs.rst`` (B1) and
``mutants.rst`` (M1, M2), the partition's whole sign-off run in
``channel_whole_signoff.rst`` (W1), and the placements in ``channel_placement.rst``
(P1) and ``top_placement.rst`` (F1, F2), the full CI runs in
``ci_first_full.rst`` (C1, C2), and the partition's clock tree and global
route in ``channel_cts_global_route.rst`` (T1), the routed partition in
``channel_route.rst`` (T2), its whole sign-off run in
``channel_whole_signoff_routed.rst`` (W2), the shift-mode hold ECO in
``channel_shift_eco.rst`` (E1), the first runs of the flat scripts in
``flat_scripts_first.rst`` (X1), and the top's clock tree and global route
in ``top_cts_global_route.rst`` (T3), the whole runs on the ECO layout in
``channel_whole_signoff_eco.rst`` (W3, W4), and the first flat timing of
both levels in ``flat_first_both_levels.rst`` (X2), and the top on the
routed partition's views in ``top_route.rst`` (T4, T5), and the request
slices and the routed clock schedule in ``top_request_slices.rst`` (T6,
T6b), and the routed top with its whole runs in ``top_route_t7.rst`` (T7,
T7a, T7b), the partition rebuilt on a new machine and on guarded
assertions in ``channel_whole_signoff_eco.rst`` (W5, W6), and the
partitions' n-wells in the top's GDS with the instance count of both
levels in ``partition_wells_size.rst`` (X3), the clock and grid trials
in ``top_trials_x4.rst`` (X4), and the hand-built clock trunks in
``top_trunks_t8.rst`` (T8), and the LLR chain change with its synthesis,
CI and partition runs in ``llr_chain_change.rst`` (S2, C13, C14, W7,
W7b), and the top on the registered chain in ``top_llr_stage_t9.rst``
(T9), and the critical nets on low-resistance layers with the rowless
column gaps in ``top_route_t11.rst`` (X5, T10, X6, T11, X7, T10b), and the
router settings and trunk vias in ``top_route_t13.rst`` (T10c, T12, T13),
and the wide link boxes and the new schedule in ``top_route_t14.rst``
(T14, C18), and the column-gap mouths kept free of cells in
``top_route_t15.rst`` (T15), and the partition rebuilt on a replaced
machine with the top's clock port over the partition trunk in
``top_route_t16.rst`` (W8, T16, C19, C20), and the routability-driven
placement that routed the top to the end, its whole sign-off without
ECO, flat timing and the repair trials after it in ``top_route_t17.rst``
(T17, C21, C22, T17a, T17b, X8, T18, T18b, C23), and the partition
with stronger output drivers in ``channel_outputs_w9.rst`` (W9, W9b, W10),
and the slew repair at the tree stage with the shift-mode hold stage in
``top_route_t19.rst`` (T19, T19s), and the read framing mend with its
partition and top runs in ``read_framing_w11_t20.rst`` (P20, W11, T20, M3,
W11b, M4, C26, C27, T21, C28), and run T21 from its schedule on, with
run M5 and the receive path's proof, in ``top_route_t21.rst`` (T21, M5),
and run T22 with this round's mutant proofs in ``top_route_t22.rst`` (T22),
and run T22's detailed route to the flow's limit, with a slew probe, an
ECO probe and the whole mutant proofs, in ``top_route_t23.rst`` (T23),
and both levels rebuilt on a replaced machine in ``top_route_t24.rst``
(W12, T24).
The ``(sh)`` mark is shift mode.
