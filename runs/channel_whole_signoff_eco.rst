===========================================================
Runs W3 and W4: whole partition sign-off on the ECO layout
===========================================================

``signoff run signoff/rlc_channel.toml --record`` was run on the partition
after the shift-mode hold ECO of run E1, on the design files of commit
``6890449``. The first start (W3) still carried the pending row for shift
hold. Its slack check failed only on that row, with every mode and corner
met (30 of 31 items), so it was stopped after 10 minutes, the row was
removed and the run was started again as W4. W4 took 28 minutes and ended
in ``SIGNOFF PASS rlc_channel: 26 passed``, with frozen, macros, antenna,
rebuilt, levels, goals, faults and record not applicable. It wrote
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 130 s
   PASS  drc          3 of 3 items passed, 735 s
           note: 12280 markers lie in 12 rules that stock blocks break too, and are not judged
   SIGNOFF PASS rlc_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run's figures are listed below, worst slack for each mode and corner on
the command's own extraction.

==============================  ============================  ===================
Figure                          Value                         Limit
==============================  ============================  ===================
Setup, func SS / TT / FF        +47.7 / +136.7 / +189.2 ps    0
Hold, func SS / TT / FF         +27.3 / +14.7 / +7.4 ps       0
Setup, shift SS                 +1,521 ps                     0
Hold, shift SS / TT / FF        +27.3 / +14.7 / +2.8 ps       0
Router markers, DRC errors      0, 0                          0
Stock-block DRC markers         12,280 in 12 rules            not judged
Static IR drop                  0.37% (2.6 mV)                1%
Power, workload at TT           3.10 mW                       --
Clock-pin slew, TT              32.4 ps                       60 ps
Cells, utilization              26,677, 62.3%                 --
Lines / branches covered        100% / 100%                   90%
Mutants caught                  96.7%, control 90%            85%, 70%
==============================  ============================  ===================

The shift-mode scan simulation through all eight chains of the routed
netlist passed (``make``'s script with ``--level rlc_channel --stage
6_final``: 4,848 bits compared, 116 s). The layout figures on the same
database gave 19.22% SLVT, 4.40% hold buffers and 82.6% of the M6 tracks
free of signal wire.

Two margins are thin. Hold in shift at FF is +2.8 ps and in func at FF
+7.4 ps, while flat timing is expected to read a block's hold 4 to 6 ps
worse than the block alone. The partition's mutant survivors 20, 95 and
104 are unchanged from run M1.

Run W5: the partition rebuilt on a new machine
==============================================

The build folder of the earlier runs was lost when the machine was
replaced. ``make views-channel`` rebuilt the partition from commit
``43eae58`` (its flow and RTL unchanged since ``6890449``) at the default
4 threads, detailed route and ECO at 8, in 47 minutes. The final stage
gave the same figures as run E1: setup +46.0 ps at SS, hold +7.4 ps at FF,
2,112 hold buffers, 4.40% of the cell area.

``signoff run signoff/rlc_channel.toml -j 4 --out build/signoff/rlc_channel_w5``
on that layout took 25 minutes and ended in ``SIGNOFF PASS rlc_channel:
27 passed`` (the record check now counts as passed, 17 of 17 items, where
W4 had it not applicable), with frozen, macros, antenna, rebuilt, levels,
goals and faults not applicable. Its figures equal W4's (setup +47.7 ps,
shift hold +2.8 ps, cell area 3,501.5 um2, 3.10 mW), except the bench's
cycle count, 44,618 against 44,586. The run was not recorded with
``--record``, so ``runs/signoff.csv`` keeps W4's figures.
