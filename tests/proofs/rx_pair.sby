# ----------------------------------------------------------------------------
# rx_pair.sby
# Receive-path equivalence proof of one FIFO mutant
# ----------------------------------------------------------------------------

# fifo_write_clear's time varies from run to run of the same harness
# (the engine's frames differ from frame 10 on): it passed in 3,508 s and
# 4,410 s and timed out undecided at 7,200 s once, so the limit is four
# hours. A time-out still fails the proof.

[options]
mode prove
timeout 14400
multiclock on

[engines]
abc pdr

[script]
read_slang --single-unit --top rlc_rx_path_pair rlc_pkg.sv rlc_sync.sv rlc_reset_sync.sv rlc_async_fifo.sv rlc_phy_rx.sv rlc_async_fifo_mutant.sv fifo_pair.sv rlc_rx_path_pair.sv
read_verilog -formal -sv clock_environment.sv rx_pair_equivalence.sv
prep -top rx_pair_equivalence
setundef -zero -init

[files]
rtl/rlc_pkg.sv
rtl/rlc_sync.sv
rtl/rlc_reset_sync.sv
rtl/rlc_async_fifo.sv
rtl/rlc_phy_rx.sv
@MUTANT@/rlc_async_fifo_mutant.sv
@MUTANT@/rlc_rx_path_pair.sv
tests/proofs/fifo_pair.sv
tests/proofs/clock_environment.sv
tests/proofs/rx_pair_equivalence.sv
