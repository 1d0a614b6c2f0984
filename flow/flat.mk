# ----------------------------------------------------------------------------
# flat.mk
# Flat timing and layout figures across both levels
# ----------------------------------------------------------------------------

FLAT                   := build/flat
FLAT_PARTITION_NETLIST ?= build/rlc_channel/6_final.v
FLAT_PARTITION_SPEF    ?= build/rlc_channel/6_final.spef
FLAT_PARTITION_ODB     ?= build/rlc_channel/6_final.odb
FLAT_TOP_NETLIST       ?= build/finback_rlc/6_final.v
FLAT_TOP_SPEF          ?= build/finback_rlc/6_final.spef
FLAT_TOP_ODB           ?= build/finback_rlc/6_final.odb
FLAT_JOBS              ?= 4
FLAT_ARGS              ?=

.PHONY: flat flat-timing layout-figures

# ============================================================================
# Flat timing, hold report and clock figures
# ============================================================================

# The inputs are no prerequisites: the script names any that is missing and
# fails on it.
flat-timing:
	@mkdir -p $(FLAT)
	python3 scripts/flat_timing.py \
	  --top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_PARTITION_NETLIST) \
	  --top-spef $(FLAT_TOP_SPEF) --partition-spef $(FLAT_PARTITION_SPEF) \
	  --output $(FLAT) --jobs $(FLAT_JOBS) $(FLAT_ARGS) > $(FLAT)/flat_timing.log 2>&1 \
	  || { tail -n 40 $(FLAT)/flat_timing.log; exit 1; }
	tail -n 3 $(FLAT)/flat_timing.log

# ============================================================================
# Layout figures
# ============================================================================

# Channel widths come from check_floorplan_top.tcl, run here on the routed top
layout-figures:
	@mkdir -p $(FLAT)
	status=0; \
	LAYOUT_PARTITION_ODB=$(FLAT_PARTITION_ODB) LAYOUT_TOP_ODB=$(FLAT_TOP_ODB) LAYOUT_REPORT=$(FLAT)/layout_figures.txt \
	  $(OPENROAD) scripts/layout_figures.tcl > $(FLAT)/layout_figures.log 2>&1 || status=1; \
	CHECK_DB=$(FLAT_TOP_ODB) $(OPENROAD) scripts/check_floorplan_top.tcl > $(FLAT)/floorplan_routed.log 2>&1 || status=1; \
	grep -h "^FAIL\|^layout_figures:\|^check_floorplan_top:" $(FLAT)/layout_figures.log $(FLAT)/floorplan_routed.log; \
	exit $$status

flat: flat-timing layout-figures
