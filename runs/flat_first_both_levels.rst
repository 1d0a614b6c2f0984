=======================================================
Run X2: first flat timing of both levels
=======================================================

``make flat-timing`` was run with the routed partition after its ECO (run
E1, ``build/rlc_channel/6_final.v`` and its extracted SPEF, read once for
each of the eight copies) and the top after its clock tree (run T3), whose
netlist and SPEF were written from the tree's database with parasitics
estimated from placement, since the top has no routing. Six sessions (two
modes, three corners) ran three at a time in 14 minutes. The top's tree was
built on the placed partition's views, whose clock arcs are ideal, so it
does not allow for the partition's own insertion. The result is the first
flat report and is dirty, as expected.

.. code-block:: text

   mode   corner  setup WNS    setup TNS setup viol  hold WNS   hold THS hold viol
   func   ss         -636.6    -202351.3       1396     -76.3  -180352.2      8288
   func   tt         -266.1     -16251.7        472     -74.7  -301755.3     12345
   func   ff          -60.1       -404.1         11     -78.1  -464227.4     14956
   shift  ss        -1751.9   -1028789.9       7763    -447.4  -528082.0      9351
   shift  tt        -1593.5     -35165.6        156    -346.2  -576199.1     13251
   shift  ff        -1499.2      -7181.9         17    -294.5  -697640.4     15867

Every net was annotated, no register was unclocked, and all 32 crossing
groups were bounded in ``func``. The hold-buffer share is within its limit
at each level and in total.

========================  ========  =============  ==========  ======
Level                     Cells     Cell area      Hold cells  Share
========================  ========  =============  ==========  ======
rlc_channel (one copy)    26,677    3,501.5 um2    2,112       4.40%
finback_rlc top           39,066    4,847.8 um2    1,490       2.24%
Total (8 copies and top)  252,482   32,860.2 um2   18,386      4.08%
========================  ========  =============  ==========  ======

The clock figures at SS show where the hold misses come from. The
partition's own insertion from its pin is 214 to 216 ps, within the 250 ps
allowed, and the eight copies' flop means lie within 22 ps of each other.
The top, however, brings ``core_clk`` to the partition pins at 584 to 605 ps
(270 allowed), and every top group is 150 to 200 ps ahead of the partition
flops, because the tree was scheduled on views with no partition
insertion. Data from the top into a partition therefore races the later
capture clock.

==============================  ==============  ==============
Figure                          Measured        Limit
==============================  ==============  ==============
Insertion, all core_clk sinks   820.7 ps        600 ps
Skew, all core_clk sinks        244.4 ps        100 ps
Port to partition pins          604.9 ps        270 ps
Inside a partition, from pin    215.8 ps        250 ps
SRAM pins, from flop mean       -204.4 ps       about -60 ps
Read registers, from flop mean  -149.5 ps       0 to +20 ps
ch_clk insertion, skew          151.8, 5.6 ps   350, 80 ps
==============================  ==============  ==============

The top's next tree must be scheduled on the routed partition's views
(214 ps inside), which moves every top group about 200 ps later relative
to the partition pins, and must come down by about 230 ps to meet 600 ps
flat. The report is to be repeated on a routed top.
