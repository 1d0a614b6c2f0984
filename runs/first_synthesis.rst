==========================================
Run S1: first synthesis and buffer depth
==========================================

Both levels were synthesized with OpenROAD-flow-scripts at the slow corner
(``CORNER = WC``, LVT, RVT and SLVT libraries, empty adder map,
``SYNTH_ARGS = -noabc``, ``DFFHQx4`` not used), the top with ``rlc_channel``
as a black box and the hierarchy kept. The partition was synthesized twice,
with ``LLR_BUFFER_DEPTH`` at 2 and, from a scratch copy of the package, at 3.
The RTL is that of commit ``cd2371a`` less the depth constant. Figures are
Yosys ``stat`` with the slow Liberty, before scan swap, taps and repair
buffers.

The two depths compare as follows.

============================  =============  =============
Figure                        Depth 2        Depth 3
============================  =============  =============
Partition cells               21,957         23,649
Partition flip-flops          3,414          3,937
Partition cell area           2,630.7 um2    2,875.2 um2
Area with every flop SDFHx1   2,879.6 um2    3,162.2 um2
Outline at 57% and 1.5:1      58.0 x 87.0    60.8 x 91.2
============================  =============  =============

Depth 3 is nearer the planned 25,000 partition instances (1,351 short,
against 3,043 at depth 2), so the package constant was set to 3. Depth 1 was
not synthesized, since it misses the release target (511 cycles a page).

The top gave 18,670 cells in 2,650 um2, with 4,488 flip-flops and 32 clock
gates, against the planned 17,000 cells. SLVT cells were 26.4% of the
partition and 57% of the top at this step, above the specification's 25%.
Both flows then moved to a Vt choice that keeps SLVT below the limit; the
placed figures are in the run table.

Not run: placement, timing.
