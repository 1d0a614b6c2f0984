# ----------------------------------------------------------------------------
# finback_rlc.mk
# Top-level stages, included by the root Makefile
# ----------------------------------------------------------------------------

TOP           := build/finback_rlc
TOP_ORFS      := $(abspath $(TOP)/orfs)
TOP_FLOW      := flow/finback_rlc
TOP_SDC       := constraints/finback_rlc
TOP_RESULTS   := $(TOP_ORFS)/results/asap7/finback_rlc/base
CHANNEL_VIEWS ?= build/rlc_channel/abstract

TOP_FUNC_SDC  := $(TOP_SDC)/func_mode.sdc $(TOP_SDC)/corners.sdc $(TOP_SDC)/func_interface.sdc $(TOP_SDC)/global.sdc
TOP_SHIFT_SDC := $(TOP_SDC)/shift_mode.sdc $(TOP_SDC)/corners.sdc $(TOP_SDC)/shift_interface.sdc $(TOP_SDC)/global.sdc
TOP_RTL       := $(sort $(wildcard rtl/*.sv))
TOP_VIEWS     := $(CHANNEL_VIEWS)/rlc_channel.lef \
                 $(foreach corner,ss tt ff,$(CHANNEL_VIEWS)/rlc_channel_$(corner).lib)
# The top's stages run at a thread count of their own, pinned here, because
# placement, repair and routing repeat exactly only at a fixed count. The
# detailed route takes most of the cores. It stops after
# TOP_ROUTE_END_ITER iterations (empty: the router's own limit). A
# database written with violations left cannot be routed further: on run
# T17's routed database read from disk the router rerouted every net and
# the violations grew past a million (top_route_t17.rst, section 8), so a
# limit below the router's convergence only serves a trial.
TOP_THREADS        ?= 8
TOP_ROUTE_THREADS  ?= 14
TOP_ROUTE_END_ITER ?= 24
TOP_STAGE     := CHANNEL_VIEWS=$(abspath $(CHANNEL_VIEWS)) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(TOP_THREADS)
TOP_ROUTE     := CHANNEL_VIEWS=$(abspath $(CHANNEL_VIEWS)) QT_QPA_PLATFORM=offscreen ROUTE_END_ITER=$(TOP_ROUTE_END_ITER) \
                 openroad -exit -no_init -threads $(TOP_ROUTE_THREADS)

# DFFHQx4 has no scan twin and can only be added on make's command line,
# because the platform assigns DONT_USE_CELLS with '='.
TOP_ORFS_ARGS := -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
  WORK_HOME=$(TOP_ORFS) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

.PHONY: synth-top floorplan-top pdn-top place-top cts-top global-route-top route-top route-fix-top eco-top final-top check-floorplan-top

# ============================================================================
# Synthesis
# ============================================================================

# Each stamp holds the hashes of its stage's inputs and is rewritten only
# when they change. The partition is a black box in synthesis, so its views
# enter the hashes from the floorplan on.
$(eval $(call content_stamp,$(TOP)/stamps/synth.sha,$(TOP_RTL) $(TOP_SDC)/func_mode.sdc $(TOP_FLOW)/config.mk))

$(TOP)/1_synth.v: $(TOP)/stamps/synth.sha
	@mkdir -p $(TOP)/logs
	$(MAKE) $(TOP_ORFS_ARGS) clean_synth
	TMPDIR=/tmp $(MAKE) $(TOP_ORFS_ARGS) do-yosys-canonicalize do-yosys > $(TOP)/logs/1_synth.log 2>&1
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/finback_rlc/base/synth_stat.txt $(TOP)/1_synth_stat.txt

synth-top: $(TOP)/1_synth.v

# ============================================================================
# Floorplan, pins and scan flops
# ============================================================================

$(eval $(call content_stamp,$(TOP)/stamps/floorplan.sha,$(TOP)/1_synth.v $(TOP_VIEWS) $(TOP_FUNC_SDC) \
  $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/scan_replace.tcl))

$(TOP)/stamps/floorplan.sha: $(TOP)/1_synth.v
$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan.sha
	@mkdir -p $(TOP)/logs
	$(TOP_STAGE) $(TOP_FLOW)/floorplan.tcl > $(TOP)/logs/2_floorplan.log 2>&1

floorplan-top: $(TOP)/2_floorplan.odb

# ============================================================================
# Power grid
# ============================================================================

$(eval $(call content_stamp,$(TOP)/stamps/pdn.sha,$(TOP)/2_floorplan.odb $(TOP_VIEWS) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/pdn.tcl))

$(TOP)/stamps/pdn.sha: $(TOP)/2_floorplan.odb
$(TOP)/3_pdn.odb: $(TOP)/stamps/pdn.sha
	$(TOP_STAGE) $(TOP_FLOW)/pdn.tcl > $(TOP)/logs/3_pdn.log 2>&1

pdn-top: $(TOP)/3_pdn.odb

# ============================================================================
# Placement and scan chains
# ============================================================================

$(eval $(call content_stamp,$(TOP)/stamps/place.sha,$(TOP)/3_pdn.odb $(TOP_VIEWS) $(TOP_FUNC_SDC) \
  $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/fences.tcl $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl))

$(TOP)/stamps/place.sha: $(TOP)/3_pdn.odb
$(TOP)/4_place.odb: $(TOP)/stamps/place.sha
	$(TOP_STAGE) $(TOP_FLOW)/place.tcl > $(TOP)/logs/4_place.log 2>&1

place-top: $(TOP)/4_place.odb

# ============================================================================
# Clock tree, global and detailed routing
# ============================================================================

TOP_REPORT := $(TOP_FLOW)/clock_groups.tcl $(TOP_FLOW)/stage_report.tcl

$(eval $(call content_stamp,$(TOP)/stamps/cts.sha,$(TOP)/4_place.odb $(TOP_VIEWS) $(TOP_FUNC_SDC) \
  $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/fences.tcl $(TOP_REPORT) $(TOP_FLOW)/cts.tcl))

$(TOP)/stamps/cts.sha: $(TOP)/4_place.odb
$(TOP)/5_cts.odb: $(TOP)/stamps/cts.sha
	$(TOP_STAGE) $(TOP_FLOW)/cts.tcl > $(TOP)/logs/5_cts.log 2>&1

cts-top: $(TOP)/5_cts.odb

$(eval $(call content_stamp,$(TOP)/stamps/schedule.sha,$(TOP)/5_cts.odb $(TOP_VIEWS) $(TOP_FUNC_SDC) \
  $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/clock_groups.tcl $(TOP_FLOW)/schedule.tcl))

$(TOP)/stamps/schedule.sha: $(TOP)/5_cts.odb
$(TOP)/5_1_schedule.odb: $(TOP)/stamps/schedule.sha
	$(TOP_STAGE) $(TOP_FLOW)/schedule.tcl > $(TOP)/logs/5_1_schedule.log 2>&1

# Shift-mode hold repair, in a session of its own with the shift
# constraints alone
$(eval $(call content_stamp,$(TOP)/stamps/shift_hold.sha,$(TOP)/5_1_schedule.odb $(TOP_VIEWS) $(TOP_SHIFT_SDC) \
  $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/fences.tcl $(TOP_FLOW)/clock_groups.tcl $(TOP_FLOW)/shift_hold.tcl))

$(TOP)/stamps/shift_hold.sha: $(TOP)/5_1_schedule.odb
$(TOP)/5_2_shift_hold.odb: $(TOP)/stamps/shift_hold.sha
	$(TOP_STAGE) $(TOP_FLOW)/shift_hold.tcl > $(TOP)/logs/5_2_shift_hold.log 2>&1

$(eval $(call content_stamp,$(TOP)/stamps/global_route.sha,$(TOP)/5_2_shift_hold.odb $(TOP_VIEWS) $(TOP_FUNC_SDC) \
  $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/fences.tcl $(TOP_REPORT) $(TOP_FLOW)/global_route.tcl))

$(TOP)/stamps/global_route.sha: $(TOP)/5_2_shift_hold.odb
$(TOP)/6_1_global_route.odb: $(TOP)/stamps/global_route.sha
	$(TOP_STAGE) $(TOP_FLOW)/global_route.tcl > $(TOP)/logs/6_1_global_route.log 2>&1

global-route-top: $(TOP)/6_1_global_route.odb

$(eval $(call content_stamp,$(TOP)/stamps/route.sha,$(TOP)/6_1_global_route.odb $(TOP_VIEWS) $(TOP_FUNC_SDC) \
  $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/route.tcl flow/rlc_channel/supply_check.tcl))

$(TOP)/stamps/route.sha: $(TOP)/6_1_global_route.odb
$(TOP)/6_route.odb: $(TOP)/stamps/route.sha
	$(TOP_ROUTE) $(TOP_FLOW)/route.tcl > $(TOP)/logs/6_route.log 2>&1

route-top: $(TOP)/6_route.odb

# The nets that the detailed route left in violation lose their wires and
# are routed again, on the routed database read from disk; the stage fails
# when violations remain. A route that ended clean passes through
# unchanged.
$(eval $(call content_stamp,$(TOP)/stamps/route_fix.sha,$(TOP)/6_route.odb $(TOP)/reports/6_route_drc.rpt $(TOP_VIEWS) \
  $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/route_fix.tcl flow/rlc_channel/supply_check.tcl))

$(TOP)/reports/6_route_drc.rpt: $(TOP)/6_route.odb
$(TOP)/stamps/route_fix.sha: $(TOP)/6_route.odb
$(TOP)/6_2_route_fix.odb: $(TOP)/stamps/route_fix.sha
	FIX_SOURCE=$(TOP)/6_route.odb FIX_REPORT=$(TOP)/reports/6_route_drc.rpt FIX_TARGET=$@ FIX_LOG=$(TOP)/logs/6_2_route_fix.log \
	  $(TOP_ROUTE) $(TOP_FLOW)/route_fix.tcl > $(TOP)/logs/6_2_route_fix.log 2>&1

route-fix-top: $(TOP)/6_2_route_fix.odb

# ============================================================================
# ECO on the routed database
# ============================================================================

# Functional setup and hold repair with routed parasitics, including the
# grant registers' clock delay. It writes a new database and leaves
# 6_route.odb as routed.
$(eval $(call content_stamp,$(TOP)/stamps/eco.sha,$(TOP)/6_route.odb $(TOP_VIEWS) $(TOP_FUNC_SDC) \
  $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/fences.tcl $(TOP_FLOW)/clock_groups.tcl $(TOP_FLOW)/eco.tcl flow/rlc_channel/supply_check.tcl))

$(TOP)/stamps/eco.sha: $(TOP)/6_route.odb
$(TOP)/7_eco.odb: $(TOP)/stamps/eco.sha
	ECO_MODE=func ECO_SOURCE=$(TOP)/6_route.odb ECO_TARGET=$@ $(TOP_ROUTE) $(TOP_FLOW)/eco.tcl > $(TOP)/logs/7_eco.log 2>&1

# Shift-mode hold repair on the functional ECO's database: the scan paths
# and the scan_out ports, on the clocks that scan_clk drives through the
# multiplexers
$(eval $(call content_stamp,$(TOP)/stamps/eco_shift.sha,$(TOP)/7_eco.odb $(TOP_VIEWS) $(TOP_SHIFT_SDC) \
  $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/fences.tcl $(TOP_FLOW)/clock_groups.tcl $(TOP_FLOW)/eco.tcl flow/rlc_channel/supply_check.tcl))

$(TOP)/stamps/eco_shift.sha: $(TOP)/7_eco.odb
$(TOP)/7_eco_shift.odb: $(TOP)/stamps/eco_shift.sha
	ECO_MODE=shift ECO_SOURCE=$(TOP)/7_eco.odb ECO_TARGET=$@ $(TOP_ROUTE) $(TOP_FLOW)/eco.tcl > $(TOP)/logs/7_eco_shift.log 2>&1

eco-top: $(TOP)/7_eco_shift.odb

# ============================================================================
# Extraction, routed timing and GDS
# ============================================================================

# Extraction takes the routed database as it is. The routed ECO (make
# eco-top) is no part of the chain: on run T17's routed top, its
# incremental global route of 4,970 nets had not ended after 75 minutes,
# and its detailed route, with 504 nets released for sizing and one hold
# buffer, reported 1.24 million violations at 30% of the first iteration,
# as if every routed net were routed again over its own wires. Repair
# therefore ends before detailed routing. TOP_FINAL_SOURCE picks another
# database, for example $(TOP)/7_eco_shift.odb.
TOP_FINAL_SOURCE ?= $(TOP)/6_route.odb

$(eval $(call content_stamp,$(TOP)/stamps/final.sha,$(TOP_FINAL_SOURCE) $(TOP_VIEWS) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) \
  $(TOP_FLOW)/setup.tcl $(TOP_REPORT) $(TOP_FLOW)/final.tcl $(TOP_FLOW)/timing.tcl))

$(TOP)/stamps/final.sha: $(TOP_FINAL_SOURCE)
$(TOP)/6_final.odb: $(TOP)/stamps/final.sha
	FINAL_SOURCE=$(TOP_FINAL_SOURCE) $(TOP_STAGE) $(TOP_FLOW)/final.tcl > $(TOP)/logs/6_final.log 2>&1
	for mode in func shift; do \
	  TIMING_MODE=$$mode $(TOP_STAGE) $(TOP_FLOW)/timing.tcl > $(TOP)/logs/6_final_$$mode.log 2>&1 || exit 1; \
	done

# The GDS waits for the partition's own. The partition's GDS is no
# prerequisite, so that this target never starts a partition build.
CHANNEL_GDS := build/rlc_channel/orfs/results/asap7/rlc_channel/base/6_final.gds

# The top's synthesis maps to LVT and RVT only, so the platform merges
# those two cell layouts; the clock multiplexer's gate and the partition
# trunk are SLVT cells placed after synthesis, and the decaps come in every
# flavor, so the SLVT layouts are merged as well (run T17's first merge
# left BUFx24_ASAP7_75t_SL and three SLVT decaps empty). Their LEF goes
# on the merge's LEF list too: without it the DEF reader made empty
# stand-ins and placed the SLVT cells off their sites (sign-off's lvs
# gds/cells on run T17's second merge). The list replaces the platform's
# own, which carries the RVT LEF, so that is named too. Set here on the command line
# rather than in config.mk, which is an input of synthesis.
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
TOP_MERGE_GDS  := $(abspath $(CHANNEL_GDS)) $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
TOP_MERGE_LEFS := $(ASAP7_DIR)/lef/fakeram7_256x256.lef $(ASAP7_DIR)/lef/fakeram_256x128.lef \
                  $(abspath $(CHANNEL_VIEWS))/rlc_channel.lef \
                  $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

$(TOP)/6_final.gds: $(TOP)/6_final.odb
	@mkdir -p $(TOP)/orfs/logs/asap7/finback_rlc/base
	$(MAKE) $(TOP_ORFS_ARGS) CHANNEL_VIEWS=$(abspath $(CHANNEL_VIEWS)) ADDITIONAL_GDS="$(TOP_MERGE_GDS)" \
	  ADDITIONAL_LEFS="$(TOP_MERGE_LEFS)" \
	  do-gds > $(TOP)/logs/6_gds.log 2>&1
	cp $(TOP_RESULTS)/6_final.gds $@

final-top: $(TOP)/6_final.odb $(if $(wildcard $(CHANNEL_GDS)),$(TOP)/6_final.gds)

# ============================================================================
# Floorplan and scan check
# ============================================================================

check-floorplan-top: $(TOP)/4_place.odb
	$(TOP_STAGE) scripts/check_floorplan_top.tcl

# ============================================================================
# Hand-off views
# ============================================================================

.PHONY: views-top

TOP_HANDOFF    := $(TOP)/handoff
TOP_VIEW_FILES := $(TOP_HANDOFF)/finback_rlc.lef \
                  $(foreach corner,ss tt ff,$(TOP_HANDOFF)/finback_rlc_$(corner).lib)
TOP_MODE_SDC   := $(TOP_HANDOFF)/finback_rlc_func.sdc $(TOP_HANDOFF)/finback_rlc_shift.sdc
TOP_VIEW_STAGE := CHANNEL_VIEWS=$(abspath $(CHANNEL_VIEWS)) $(OPENROAD)

$(TOP)/6_final.spef $(TOP)/6_final.v: $(TOP)/6_final.odb

# LEF and Liberty, one corner a session
$(eval $(call content_stamp,$(TOP)/stamps/views.sha,$(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_VIEWS) $(TOP_FUNC_SDC) \
  $(CHANNEL_FLOW)/corners.tcl $(TOP_FLOW)/views.tcl))

$(TOP_VIEW_FILES) &: $(TOP)/stamps/views.sha
	@mkdir -p $(TOP_HANDOFF)
	for corner in ss tt ff; do \
	  VIEWS_CORNER=$$corner VIEWS_SOURCE=$(TOP)/6_final.odb VIEWS_SPEF=$(TOP)/6_final.spef VIEWS_DIR=$(TOP_HANDOFF) \
	    $(TOP_VIEW_STAGE) $(TOP_FLOW)/views.tcl > $(TOP)/logs/8_views_$$corner.log 2>&1 || exit 1; \
	done

# The kit has one set of extraction rules, so the one SPEF serves every
# corner and is handed off under each corner's name. The SDC of each mode is
# written from the routed database with its port delays resolved, and the
# check fails on any file that still needs the sign-off install.
TOP_HANDOFF_SDC := HANDOFF_SETUP=$(TOP_FLOW)/setup.tcl HANDOFF_DB=$(TOP)/6_final.odb HANDOFF_SPEF=$(TOP)/6_final.spef

views-top: $(TOP_VIEW_FILES) $(TOP)/6_final.gds $(TOP)/6_final.spef $(TOP)/6_final.v
	cp $(TOP)/6_final.gds $(TOP_HANDOFF)/finback_rlc.gds
	cp $(TOP)/6_final.v $(TOP_HANDOFF)/finback_rlc.v
	for corner in ss tt ff; do \
	  cp $(TOP)/6_final.spef $(TOP_HANDOFF)/finback_rlc_$$corner.spef || exit 1; \
	done
	$(TOP_HANDOFF_SDC) HANDOFF_CONSTRAINTS="$(TOP_FUNC_SDC)" HANDOFF_SDC=$(TOP_HANDOFF)/finback_rlc_func.sdc \
	  $(TOP_VIEW_STAGE) $(TOP_FLOW)/handoff_sdc.tcl > $(TOP)/logs/8_sdc_func.log 2>&1
	$(TOP_HANDOFF_SDC) HANDOFF_CONSTRAINTS="$(TOP_SHIFT_SDC)" HANDOFF_SDC=$(TOP_HANDOFF)/finback_rlc_shift.sdc \
	  $(TOP_VIEW_STAGE) $(TOP_FLOW)/handoff_sdc.tcl > $(TOP)/logs/8_sdc_shift.log 2>&1
	SDC_CHECK_FILES="$(TOP_MODE_SDC)" $(OPENROAD) $(TOP_FLOW)/sdc_check.tcl
