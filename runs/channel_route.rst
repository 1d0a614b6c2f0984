=============================================
Run T2: partition routed to GDS
=============================================

The partition was rebuilt from placement to GDS on commit ``a7ad6f8``
(placement, clock tree and global route at 4 threads, detailed routing at
8). Two faults of run T1 were fixed in placement first. No port had a
buffer, and ``scan_en`` was a single net of 3,933 pins, since
``buffer_ports`` skips inputs under case analysis. With the case analysis
lifted, the timer read a 26 ns slew on it. Placement now buffers every
switching port (487 inputs, 998 outputs) and gives ``scan_en`` and
``scan_mode`` a buffer each, after which ``repair_design`` built a tree of 74
buffers on the enable. Fillers and decaps are placed before detailed
routing, one set per threshold flavour, because the placer found no
filler for the LVT rows otherwise (``DPL-0050``) and decaps placed after
routing can break spacing.

Detailed routing converged in 55 minutes, against a first pass of run T1
that had not finished in 31 minutes at 4 threads. Most first-pass markers
were M2 end-of-line keep-outs.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10105.
   [INFO DRT-0199]   Number of violations = 1546.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   supply check: 0 supply pins unconnected

The stages gave the figures below, at SS with 5% OCV and the
specification's uncertainty, with estimated parasitics up to global
routing and extracted ones after detailed routing. Latencies count from
the clock port and include its BUFx2 driver.

==============================  ============  ============  ============  ============
Figure                          Placement     Clock tree    Global route  Routed
==============================  ============  ============  ============  ============
Cells (no taps or fillers)      23,841        26,280        26,381        26,381
Utilization                     56.9%         61.3%         61.4%         61.4%
WNS / TNS setup, SS             +82.5 / 0     +47.0 / 0     +33.0 / 0     +45.4 / 0
Worst hold, FF                  --            +8.0          +8.0          +4.6
Worst hold, SS                  --            +14.5         +19.8         +25.5
Hold buffers, share of area     --            3.60%         3.80%         3.80%
core_clk latency                ideal         222 to 280    226 to 292    204 to 264
ch_clk latency                  ideal         110 to 131    113 to 137    90 to 111
Clock-pin slew, TT              --            20.4          35.5          32.3
Global-route overflow           --            --            0             --
Routing markers                 --            --            --            0
==============================  ============  ============  ============  ============

The routed database has no slew, capacitance or fanout violation in the
flow's own check. The views for the top were then written from the routed
database and its SPEF, one corner a session, and the GDS streamed by the
flow's KLayout merge with every LEF cell matched. The partition's whole
sign-off run on this layout is run W2.

Open after this run: the core_clk insertion reaches 264 ps from the port,
against the 250 ps allowed inside the partition, and hold at FF is 4.6 ps,
below the 8 ps margin that repair had aimed at, which leaves little for the
flat analysis at the top.
