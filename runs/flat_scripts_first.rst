=====================================================
Run X1: flat analysis scripts on development inputs
=====================================================

The flat timing driver (``scripts/flat_timing.py``, ``make flat-timing``)
and the layout figures (``scripts/layout_figures.tcl``, ``make
layout-figures``) were first run before any routed top existed. Their
inputs were netlists written from the partition after global routing (with
a SPEF estimated from the global routes), from the routed partition of run
T2 (with the flow's extraction), and from the placed top without a clock
tree (with a SPEF estimated from placement). The figures of these runs
show that the scripts read their inputs and judge them. They say nothing
about the design, since the top had no tree: one AO21 drove 1,496 clock
loads with an 8.7 ns slew.

On the routed partition (one SPEF read for each of the eight copies,
three sessions at a time, 13 minutes) every net was annotated, no register
was unclocked and all 32 crossing groups were bounded. The hold-buffer
share came out at 3.80% for the partition, 0% for the top and 3.31% in
total, and ``ch_clk`` at 136 ps insertion and 5.7 ps skew in every
channel. Every ``core_clk`` figure failed, as it must without a top tree.
The layout figures on the routed partition gave 19.43% SLVT, 61.4%
utilization and 244 of its 1,485 M6 tracks carrying signal wire (83.6%
free).

Each script was run once on a bad input and failed, as listed below.

===================================================  ==========================================================
Bad input                                            Result (exit 1)
===================================================  ==========================================================
SPEF of ``u_channel3`` missing                       ``input missing or empty``
One net removed from ``u_channel3``'s SPEF           ``1 drivers without parasitics (unannotated_partition)``
Truncated partition netlist                          syntax error, ``session ended ... before its last figure``
``--channel-skew-ps 5 --hold-share-pct 3``           ``ch_clk0 skew 5.7 ps against 5``, hold share 3.80% over 3.0%
``LAYOUT_SLVT_PCT=15``                               ``partition SLVT 20.49% of instances (at most 15.0%)``
Corrupted partition database                         ``database ... not read``
===================================================  ==========================================================

Two weaknesses stand. In shift, OpenSTA passes no clock through a clock
gate whose enable is held at 1, so the flat script sets those 176 pins
unknown; the gates' enable checks then stay in, which is pessimistic only.
The partition pin's arrival is taken at the first cells on its clock net
inside the partition, so the first buffer's delay counts as inside.
