==================================
Run P1: partition placement
==================================

The partition was placed on its own stages (floorplan at 57% and 1.5:1,
power grid, scan swap, timing-driven global placement, repair, detailed
placement and scan stitching), 4 threads, on the RTL of commit ``25901f4``
(depth 3, request toggle in). Timing is the slow corner in the ``func`` mode with 5% OCV, the
specification's uncertainty and ideal clocks.

The placed figures are listed below, from ``reports/4_place_summary.txt``.

========================  =====================
Figure                    Value
========================  =====================
Cells                     22,275 plus 1,034 taps
Cell area                 3,088.4 um2
Outline                   63.18 x 95.04 um
Utilization (placed)      54.5%
SLVT                      4,603 cells, 20.7%
WNS / TNS, core_clk       +93.0 ps / 0 (second run, same RTL and settings)
Scan chains               7 x 514-515 core_clk, 1 x 312 ch_clk
========================  =====================

The worst paths are the partition's macro-bus outputs against their 350 ps
budget::

    u_buffer_ctrl.mb_wdata[113]$_DFF_P_/QN   mb_wdata[113]   90.4
    u_buffer_ctrl.mb_addr[5]$_SDFFE_PP0P_/QN mb_addr[5]      91.1
    u_buffer_ctrl.gb_wdata[214]$_DFF_P_/QN   gb_wdata[214]   91.5

A first attempt stopped in ``repair_design`` with a segmentation fault inside
the timer (``sta::Network::isTopLevelPort`` from ``RepairDesign``), and a later
one with ORD-2018, when the tie cells were removed in the same session as
timing-driven placement. Placement was split into two sessions (global
placement, then repair and detailed placement), which ran clean. The placer's
own slack figure (-444 ps) is the ``scan_in`` input delay on the scan inputs,
which are unconnected until stitching; timing after stitching is the figure
above. The outline is
7 um wider than the plan's 56 um, so the top's 62 um columns cannot all stand
on the partitions' 75.18 um pitch within the 12 um channel limit; the top
floorplan puts them on their own 74 um pitch, centred on the partition row.

Not run: clock tree, routing, the shift mode's timing.
