==================================================
Run W1: whole sign-off run of the placed partition
==================================================

``signoff run signoff/rlc_channel.toml -j 4`` was run on the placed
partition of run P1 (RTL of commit ``25901f4``), before any clock tree or
routing, to see every check that can already judge the partition. It took
34 minutes. The verdict was SIGNOFF FAIL, with 11 checks passed.

The checks that can judge a placed design gave the results below.

============  ========================================================
Check         Result
============  ========================================================
lock          pass
design        pass, 14 of 14
bench         pass, 16 of 16 (12 runs, tested through the top)
coverage      pass, 3 of 3 (lines, branches, toggles where emitted)
gatesim       pass, 24 of 24 (synthesized and placed netlists)
mutants       pass; survivors 20, 95 and 104 (see run M1)
equiv         pass, 5 of 5 (compared with scan_en = 0)
rtl           pass, 5 of 5
size          pass, 20,998 logic cells of the 50,000 planned
structure     pass, 6 of 6
placement     pass, 4 of 4
grid          fail: 1,022 supply pins on no net
crossings     fail: 2 crossings with no entry
============  ========================================================

The grid failure came from the repair and tie buffers that placement adds
after the grid is connected::

    fail pins: 1022 supply pins are on no net of their kind: place811/VDD, place811/VSS, ...

Placement now runs ``global_connect`` before it saves and stops if any supply
pin is left unconnected. The crossings failure named the top bit of each
FIFO Gray pointer::

    u_rx_path.u_fifo.read_binary[3] (core_clk) to u_rx_path.u_fifo.u_read_gray_sync.first_stage[3] (ch_clk)

The top bit of a Gray count equals the top bit of its binary count, and
synthesis keeps one register for both, so the bit leaves under the binary
pointer's name. It is now listed as a synchronizer source. Both fixes were
not yet rerun through a whole sign-off run.

The remaining failures need a routed layout: routing (22,784 signal nets
open), parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions, power and ir (no routed net to extract), drc and lvs (no GDS),
and record (no ``runs/signoff.csv``). The sdc, constrained and exceptions
checks pass in the early run. These items stand in ``signoff/pending``.
