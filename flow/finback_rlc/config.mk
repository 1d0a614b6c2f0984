# ----------------------------------------------------------------------------
# config.mk
# Top-level settings for ORFS synthesis and GDS
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = finback_rlc
export DESIGN_NICKNAME = finback_rlc

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/rlc_pkg.sv \
                       $(filter-out $(PROJECT_ROOT)/rtl/rlc_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/finback_rlc/func_mode.sdc

export SYNTH_HDL_FRONTEND = slang

# ============================================================================
# Partition and SRAM macros
# ============================================================================

# The partition is hardened on its own, so the top never synthesizes its RTL
export SYNTH_BLACKBOXES = rlc_channel

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ============================================================================
# Synthesis
# ============================================================================

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SKIP_REPORT_METRICS     = 1

# ============================================================================
# Layout merge
# ============================================================================

CHANNEL_VIEWS ?= $(PROJECT_ROOT)/build/rlc_channel/abstract

export ADDITIONAL_LEFS += $(CHANNEL_VIEWS)/rlc_channel.lef
export ADDITIONAL_GDS   = $(PROJECT_ROOT)/build/rlc_channel/orfs/results/asap7/rlc_channel/base/6_final.gds

# The fakeram macros have no layout, so their cells stay empty in the GDS
export GDS_ALLOW_EMPTY  = fakeram.*
