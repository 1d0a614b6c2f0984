# ----------------------------------------------------------------------------
# buffer_ctrl.sby
# Buffer-controller equivalence proof of one mutant
# ----------------------------------------------------------------------------

# release_address_bit ended at 3,587 s once and timed out at 3,600 s twice
# under load, so the limit is two hours.

[options]
mode prove
timeout 7200

[engines]
abc pdr

[script]
read_slang --single-unit --ignore-assertions icg_model.v rlc_pkg.sv rlc_clock_gate.sv rlc_group_update.sv rlc_merge.sv rlc_llr_map.sv rlc_range_ctrl.sv rlc_buffer_ctrl_design.sv rlc_buffer_ctrl_mutant.sv
read_verilog -formal -sv buffer_ctrl_equivalence.sv
prep -top buffer_ctrl_equivalence
setundef -zero -init

[files]
rtl/rlc_pkg.sv
rtl/rlc_clock_gate.sv
rtl/rlc_group_update.sv
rtl/rlc_merge.sv
rtl/rlc_llr_map.sv
rtl/rlc_range_ctrl.sv
@MUTANT@/rlc_buffer_ctrl_design.sv
@MUTANT@/rlc_buffer_ctrl_mutant.sv
tests/proofs/icg_model.v
tests/proofs/buffer_ctrl_equivalence.sv
