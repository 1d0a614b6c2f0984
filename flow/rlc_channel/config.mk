# ----------------------------------------------------------------------------
# config.mk
# ORFS synthesis settings of the channel partition
# ----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = rlc_channel
export DESIGN_NICKNAME = rlc_channel

# ============================================================================
# Sources
# ============================================================================

# The package comes first, then the units from the leaves up.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/rtl/, \
  rlc_pkg.sv \
  rlc_sync.sv \
  rlc_reset_sync.sv \
  rlc_clock_gate.sv \
  rlc_skid.sv \
  rlc_async_fifo.sv \
  rlc_phy_rx.sv \
  rlc_rx_path.sv \
  rlc_range_ctrl.sv \
  rlc_table_sets.sv \
  rlc_packer.sv \
  rlc_request.sv \
  rlc_group_update.sv \
  rlc_merge.sv \
  rlc_llr_map.sv \
  rlc_buffer_ctrl.sv \
  rlc_out_buffer.sv \
  rlc_channel.sv)

# Run-time concatenation of the functional constraints, made by the Makefile
export SDC_FILE = $(PROJECT_DIR)/build/rlc_channel/synth.sdc

# ============================================================================
# Mapping
# ============================================================================

# Mapping is done for the slow corner. The stock adder map (FAx1, HAxp5) is
# left out and synth skips its own ABC pass, so that ABC maps the adders for
# delay.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
