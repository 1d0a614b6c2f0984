===========================================================
Run E1: shift-mode hold ECO on the routed partition
===========================================================

Run W2 left hold in shift mode at -84.2 ps (SS). The ECO stage
(``flow/rlc_channel/eco.tcl``, ``make eco-channel``) reads the routed
database of run T2 with its own extraction, reads the shift SDC, repairs
hold with every old cell locked, and routes the nets of the new cells
again. Fillers are removed for the repair and replaced by plain fillers,
because decaps carry M1 shapes that the routed wires never saw. The stage
took four attempts, on commit ``a26b907`` plus the stage; the last one is
commit ``6890449``.

======  =============================================  =============================================
Try     What was read                                  Result
======  =============================================  =============================================
1       SDC before SPEF, stock clock-gate models       191 endpoints, 465 buffers, func setup
                                                       -181.5 ps at SS (cmd_data inputs padded)
2       SPEF before SDC, stock clock-gate models       170 endpoints, worst -123.9 ps; stopped
3       SPEF before SDC, gate enables set unknown      100 endpoints, worst -84.2 ps, as sign-off;
                                                       122 buffers; routing stopped on DRT-1231
4       as 3, with the nets of every cell within       converged, no marker, 49 minutes
        2 um of a new one routed again
======  =============================================  =============================================

The first attempt over-repaired. The port budgets of the shift SDC count
from the mean arrival of ``scan_clk``, which the SDC measures as it is
read. OpenSTA passes no rising edge through an ``ICG`` whose ``SE`` is held
at 1, so in shift every gated register was unclocked in the flow's session
and left out of the mean. The mean fell from 134 ps (sign-off's figure at FF)
to 96 ps, the reference register chosen for the input delays was a
``ch_clk`` one at 59 ps, and the command inputs showed up to -61 ps of hold
at FF. Hold buffers at FF cost about three times their delay at SS, so nine
of them on ``cmd_data[14]`` took its functional setup to -181.5 ps.

.. code-block:: text

   MEAN 95.64945936260251
   CHOSEN {scan_clk,u_rx_path.u_request_sync.first_stage$_DFF_P_/CLK}
      58.8 ^ u_rx_path.u_request_sync.first_stage$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_L)
       0.0   58.8 v input external delay

The third attempt sets the gates' held enable pins unknown before the
interface file is read, so the gates pass the clock. Its worst shift hold
then equals sign-off's. The 100 endpoints below zero are the five
``ch_clk`` to ``core_clk`` synchronizer first stages (-84.2 to -72.9 ps),
93 packer lane registers that capture FIFO read data (-20.1 ps and less),
the core reset synchronizer's first stage (-13.8 ps, from ``core_rst_n``)
and one scan link in the offset tables (-1.8 ps).

The third attempt's routing stopped after 40 minutes on a pin beside a new
buffer that had lost its access points to the old wires around it.

.. code-block:: text

   [ERROR DRT-1231] Pin u_rx_path.u_fifo.memory\[5\]\[29\]$_DFFE_PP_/SI does not have access point

The fourth attempt also routes again the nets of the 2,049 cells that stand
within 2 um of a new cell in their row, 2,723 nets in all. Its detailed
routing went from 5,393 markers after the first pass to none, and the
supply check passed. The hand-off files were then written from the result.
Its figures, from the flow's own extraction at SS with 5% OCV, are below.

==============================  ===================  ===================
Figure                          Run T2               After the ECO
==============================  ===================  ===================
Cells (no taps or fillers)      26,381               26,677
Hold buffers, share of area     1,816, 3.80%         2,112, 4.40%
Utilization                     61.4%                61.8%
WNS / TNS setup, func SS        +45.4 ps / 0         +46.0 ps / 0
Worst hold, func FF / SS        +4.6 / +25.5 ps      +7.4 / +27.3 ps
Routing markers                 0                    0
==============================  ===================  ===================

The decaps of run T2 were replaced by plain fillers. The whole run on this
layout is W3.
