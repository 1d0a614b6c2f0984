=================================================
Run W2: whole partition sign-off on the T2 layout
=================================================

``signoff run signoff/rlc_channel.toml --record`` was run on the routed
partition of run T2 (commit ``a26b907``), in both modes at SS, TT and FF.
It took 31 minutes. The verdict was SIGNOFF FAIL, and every failing check
but one failed only because its placement-stage row in ``signoff/pending``
had nothing left to cover. The one real miss was hold in shift mode.

.. code-block:: text

   OPEN  slack        27 of 30 items passed, 163 s
   PASS  gatesim      24 of 24 items passed, 1119 s
   FAIL  drc          3 of 4 items passed, 972 s
           fail pending/*: nothing fails under the pending row rlc_channel:drc: remove the row
   figures: ... setup_slack_ns=0.044669 hold_slack_ns=-0.084243 ...

The figures of the run are listed below. Slacks are the worst of each mode
and corner, on the command's own extraction.

==============================  ===================  ===================
Figure                          Value                Limit
==============================  ===================  ===================
Setup, func SS / TT / FF        +44.7 / +134.7 /     0
                                +187.8 ps
Hold, func SS / TT / FF         +25.5 / +13.4 /      0
                                +3.6 ps
Hold, shift SS / TT / FF        -84.2 / -69.0 /      0
                                -63.0 ps
Router markers, DRC errors      0, 0                 0
Stock-block DRC markers         12,216 in 12 rules   not judged
Static IR drop                  0.37% (2.6 mV)       1%
Power, workload at TT           3.07 mW              --
Clock-pin slew, TT              32.3 ps              60 ps
Lines / branches covered        100% / 100%          90%
Mutants caught                  96.7%, control 90%   85%, 70%
==============================  ===================  ===================

The shift misses are same-clock paths from the ``ch_clk`` tree to the
``core_clk`` tree. In shift one ``scan_clk`` enters both clock pins, so the
synchronizer first stages of the write-side Gray pointer and the stray-beat
toggle, which the functional SDC bounds as crossings, are ordinary hold
checks. The ``core_clk`` tree is about 140 ps longer than the ``ch_clk``
tree, and the flow had repaired hold in functional mode only.

.. code-block:: text

   Startpoint: u_rx_path.u_fifo.write_gray[0]$_SDFFE_PP0P_ (clocked by scan_clk)
   Endpoint: u_rx_path.u_fifo.u_write_gray_sync.first_stage[0]$_DFF_P_ (clocked by scan_clk)
      0.0929 ^ u_rx_path.u_fifo.write_gray[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
      0.2387 ^ u_rx_path.u_fifo.u_write_gray_sync.first_stage[0]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_L)
     -0.0842   slack (VIOLATED)

The fix is a scripted ECO on the routed database (``flow/rlc_channel/eco.tcl``,
``make eco-channel``): the routed layout is extracted, the shift SDC is read,
``repair_timing -hold`` adds buffers with every old cell locked, the nets of
the new cells are routed again, and the hand-off files are written from the
result. Its run is recorded in run E1.

The run wrote ``runs/signoff.csv`` with 15 figures. Not judged by this run:
the levels check, which belongs to the top's run.
