====================================
Run B1: first bench runs on the RTL
====================================

The testbench was written from the interface specification and run against
the first complete RTL (commit ``cd2371a``) with Verilator, one run per
``+test`` name. Nine of the ten runs passed. Two faults were found and fixed,
one in the bench's reading of the specification and one in the RTL.

The run ``back_to_back`` failed on its own check::

    FAIL  133.444 ns  ch6  START behind a stalled START reached its channel before channel 5 released

The bench followed an earlier draft of the command ordering, in which every
later packet, for any channel, waits behind a START that finds its channel's
active and pending slots taken. The interface specification states instead
that only packets of that channel keep their order and that the port stalls
once the buffers in front of the waiting START are full. The check was
brought to that text. The port now takes 4 packets for channel 5, holds the
5th for 15,003 cycles and resumes once channel 5 has released.

A seed sweep then hung once, in ``core_reset`` with seed 14::

    ch5 1 pages missing ... tag 164 with 1 reads requested and 1 delivered

Channel 5's request for read 0 of tag 161 was accepted at 127.2 ns, one edge
after ``core_rst_n`` fell at 125.6 ns, which still counts as a transfer. The
read's first beat reached the PHY port at 142.2 ns, before ``core_rst_n``
rose, so the sequencer model delivered the whole read, as the integration
requirements demand. The PHY side had crossed the core's read-outstanding
level, which the reset cleared after one cycle, so it never armed a frame
for that read. Its beats were dropped as strays, and the tail was framed as
the next range's read 0. The RTL was changed to arm one frame per request
through a toggle (commit ``25901f4``, review row R20).

The results before and after are listed below.

====================================  ===================  ===================
Figure                                RTL ``cd2371a``      RTL ``f189c05``
====================================  ===================  ===================
Runs passing                          9 of 10              10 of 10
``core_reset``, seeds 1 to 200        seed 14 hangs        200 pass
``reset_phase``, seeds 1 to 100       not run              100 pass
Other runs, seeds 1 to 5              not run              40 pass
``release_cycles`` (workload)         256                  256
Ten runs under sign-off               not run              34 to 35 s
====================================  ===================  ===================

Not run: gate-level simulation, coverage.
