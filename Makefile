# ----------------------------------------------------------------------------
# Makefile
# Implementation targets of Finback-RLC
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 4
OPENROAD  := openroad -exit -no_init -threads $(THREADS)

.PHONY: FORCE
FORCE:

# A stage reruns when the content of its inputs changes, not their dates. The
# stamp file is rewritten only when the hashes differ, so make sees a new date
# exactly then. The inputs are also prerequisites, so that an earlier stage
# is brought up to date first.
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ============================================================================
# Channel partition
# ============================================================================

CHANNEL      := build/rlc_channel
CHANNEL_ORFS := $(abspath $(CHANNEL)/orfs)
CHANNEL_FLOW := flow/rlc_channel
CHANNEL_SDC  := constraints/rlc_channel

CHANNEL_SYNTH_SDC := $(CHANNEL_SDC)/mode_func.sdc $(CHANNEL_SDC)/corner_ocv.sdc \
                     $(CHANNEL_SDC)/drivers.sdc $(CHANNEL_SDC)/interface_func.sdc
CHANNEL_RTL       := $(shell sed -n 's|^ *\(rlc_[a-z0-9_]*\.sv\).*|rtl/\1|p' $(CHANNEL_FLOW)/config.mk)
CHANNEL_RESULTS   := $(CHANNEL_ORFS)/results/asap7/rlc_channel/base

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# DFFHQx4, which has no scan twin.
CHANNEL_ORFS_ARGS := -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(CHANNEL_FLOW)/config.mk) \
  WORK_HOME=$(CHANNEL_ORFS) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

.PHONY: synth-channel floorplan-channel pdn-channel place-channel abstract-channel

# Synthesis
$(eval $(call content_stamp,$(CHANNEL)/stamps/synth.sha,$(CHANNEL_RTL) $(CHANNEL_SYNTH_SDC) $(CHANNEL_FLOW)/config.mk))

$(CHANNEL)/1_synth.odb: $(CHANNEL)/stamps/synth.sha
	@mkdir -p $(CHANNEL)/logs
	cat $(CHANNEL_SYNTH_SDC) > $(CHANNEL)/synth.sdc
	$(MAKE) $(CHANNEL_ORFS_ARGS) clean_synth
	TMPDIR=/tmp $(MAKE) $(CHANNEL_ORFS_ARGS) synth > $(CHANNEL)/logs/1_synth.log 2>&1
	cp $(CHANNEL_RESULTS)/1_synth.odb $@
	cp $(CHANNEL_RESULTS)/1_2_yosys.v $(CHANNEL)/1_synth.v

synth-channel: $(CHANNEL)/1_synth.odb

# Floorplan with the scan swap
$(eval $(call content_stamp,$(CHANNEL)/stamps/floorplan.sha,$(CHANNEL)/1_synth.odb $(CHANNEL_FLOW)/floorplan.tcl $(CHANNEL_FLOW)/scan_swap.tcl))

$(CHANNEL)/2_floorplan.odb: $(CHANNEL)/stamps/floorplan.sha
	@mkdir -p $(CHANNEL)/logs
	$(OPENROAD) $(CHANNEL_FLOW)/floorplan.tcl > $(CHANNEL)/logs/2_floorplan.log 2>&1

floorplan-channel: $(CHANNEL)/2_floorplan.odb

# Power grid
$(eval $(call content_stamp,$(CHANNEL)/stamps/pdn.sha,$(CHANNEL)/2_floorplan.odb $(CHANNEL_FLOW)/pdn.tcl $(CHANNEL_FLOW)/supply_check.tcl))

$(CHANNEL)/3_pdn.odb: $(CHANNEL)/stamps/pdn.sha
	$(OPENROAD) $(CHANNEL_FLOW)/pdn.tcl > $(CHANNEL)/logs/3_pdn.log 2>&1

pdn-channel: $(CHANNEL)/3_pdn.odb

# Global placement, then the scan stitch, repair and legalization
$(eval $(call content_stamp,$(CHANNEL)/stamps/global_place.sha,$(CHANNEL)/3_pdn.odb $(CHANNEL_SYNTH_SDC) $(CHANNEL_FLOW)/corners.tcl $(CHANNEL_FLOW)/placement_setup.tcl $(CHANNEL_FLOW)/global_place.tcl))

$(CHANNEL)/4_1_global_place.odb: $(CHANNEL)/stamps/global_place.sha
	$(OPENROAD) $(CHANNEL_FLOW)/global_place.tcl > $(CHANNEL)/logs/4_1_global_place.log 2>&1

$(eval $(call content_stamp,$(CHANNEL)/stamps/place.sha,$(CHANNEL)/4_1_global_place.odb $(CHANNEL_SYNTH_SDC) $(CHANNEL_FLOW)/corners.tcl $(CHANNEL_FLOW)/placement_setup.tcl $(CHANNEL_FLOW)/place.tcl $(CHANNEL_FLOW)/scan_stitch.tcl $(CHANNEL_FLOW)/supply_check.tcl))

$(CHANNEL)/4_place.odb: $(CHANNEL)/stamps/place.sha
	$(OPENROAD) $(CHANNEL_FLOW)/place.tcl > $(CHANNEL)/logs/4_place.log 2>&1

place-channel: $(CHANNEL)/4_place.odb

# Abstract views for the top, one corner a session, from the routed
# partition and its SPEF
CHANNEL_ABSTRACT        := $(CHANNEL)/abstract
CHANNEL_ABSTRACT_SOURCE ?= $(CHANNEL)/6_final.odb
CHANNEL_ABSTRACT_SPEF   ?= $(CHANNEL)/6_final.spef
CHANNEL_VIEW_FILES      := $(CHANNEL_ABSTRACT)/rlc_channel.lef \
                           $(foreach corner,ss tt ff,$(CHANNEL_ABSTRACT)/rlc_channel_$(corner).lib)

$(eval $(call content_stamp,$(CHANNEL)/stamps/abstract.sha,$(CHANNEL_ABSTRACT_SOURCE) $(CHANNEL_ABSTRACT_SPEF) $(CHANNEL_SYNTH_SDC) $(CHANNEL_FLOW)/corners.tcl $(CHANNEL_FLOW)/abstract.tcl))

$(CHANNEL_VIEW_FILES) &: $(CHANNEL)/stamps/abstract.sha
	@mkdir -p $(CHANNEL_ABSTRACT)
	for corner in ss tt ff; do \
	  ABSTRACT_SOURCE=$(CHANNEL_ABSTRACT_SOURCE) ABSTRACT_SPEF=$(CHANNEL_ABSTRACT_SPEF) ABSTRACT_CORNER=$$corner \
	    $(OPENROAD) $(CHANNEL_FLOW)/abstract.tcl > $(CHANNEL)/logs/5_abstract_$$corner.log 2>&1 || exit 1; \
	done

abstract-channel: $(CHANNEL_VIEW_FILES)

# Clock tree, then setup and hold repair
.PHONY: cts-channel global-route-channel

$(eval $(call content_stamp,$(CHANNEL)/stamps/cts.sha,$(CHANNEL)/4_place.odb $(CHANNEL_SYNTH_SDC) $(CHANNEL_FLOW)/corners.tcl $(CHANNEL_FLOW)/placement_setup.tcl $(CHANNEL_FLOW)/cts.tcl $(CHANNEL_FLOW)/stage_report.tcl $(CHANNEL_FLOW)/supply_check.tcl))

$(CHANNEL)/5_cts.odb: $(CHANNEL)/stamps/cts.sha
	$(OPENROAD) $(CHANNEL_FLOW)/cts.tcl > $(CHANNEL)/logs/5_cts.log 2>&1

cts-channel: $(CHANNEL)/5_cts.odb

# Global routing and repair on its parasitics
$(eval $(call content_stamp,$(CHANNEL)/stamps/global_route.sha,$(CHANNEL)/5_cts.odb $(CHANNEL_SYNTH_SDC) $(CHANNEL_FLOW)/corners.tcl $(CHANNEL_FLOW)/placement_setup.tcl $(CHANNEL_FLOW)/global_route.tcl $(CHANNEL_FLOW)/stage_report.tcl $(CHANNEL_FLOW)/supply_check.tcl))

$(CHANNEL)/6_1_global_route.odb: $(CHANNEL)/stamps/global_route.sha
	$(OPENROAD) $(CHANNEL_FLOW)/global_route.tcl > $(CHANNEL)/logs/6_1_global_route.log 2>&1

global-route-channel: $(CHANNEL)/6_1_global_route.odb

# Detailed routing, antenna repair and fill, on more threads than the other
# stages; the thread count is pinned as well.
ROUTE_THREADS ?= 8
.PHONY: route-channel eco-channel final-channel gds-channel views-channel

$(eval $(call content_stamp,$(CHANNEL)/stamps/route.sha,$(CHANNEL)/6_1_global_route.odb $(CHANNEL_SYNTH_SDC) $(CHANNEL_FLOW)/corners.tcl $(CHANNEL_FLOW)/placement_setup.tcl $(CHANNEL_FLOW)/route.tcl $(CHANNEL_FLOW)/supply_check.tcl))

$(CHANNEL)/6_route.odb: $(CHANNEL)/stamps/route.sha
	openroad -exit -no_init -threads $(ROUTE_THREADS) $(CHANNEL_FLOW)/route.tcl > $(CHANNEL)/logs/6_route.log 2>&1

route-channel: $(CHANNEL)/6_route.odb

# Extraction of the routed database for the ECO
CHANNEL_SHIFT_SDC := $(CHANNEL_SDC)/mode_shift.sdc $(CHANNEL_SDC)/corner_ocv.sdc \
                     $(CHANNEL_SDC)/drivers.sdc $(CHANNEL_SDC)/interface_shift.sdc
CHANNEL_FINAL_INPUTS := $(CHANNEL_SYNTH_SDC) $(CHANNEL_FLOW)/corners.tcl $(CHANNEL_FLOW)/placement_setup.tcl \
                        $(CHANNEL_FLOW)/final.tcl $(CHANNEL_FLOW)/stage_report.tcl

$(eval $(call content_stamp,$(CHANNEL)/stamps/route_extract.sha,$(CHANNEL)/6_route.odb $(CHANNEL_FINAL_INPUTS)))

$(CHANNEL)/6_route.spef: $(CHANNEL)/stamps/route_extract.sha
	FINAL_SOURCE=$(CHANNEL)/6_route.odb FINAL_STAGE=6_route \
	  $(OPENROAD) $(CHANNEL_FLOW)/final.tcl > $(CHANNEL)/logs/6_route_extract.log 2>&1

# Shift-mode hold repair on the routed database
$(eval $(call content_stamp,$(CHANNEL)/stamps/eco.sha,$(CHANNEL)/6_route.odb $(CHANNEL)/6_route.spef $(CHANNEL_SHIFT_SDC) $(CHANNEL_FLOW)/corners.tcl $(CHANNEL_FLOW)/eco.tcl $(CHANNEL_FLOW)/supply_check.tcl))

$(CHANNEL)/7_eco.odb: $(CHANNEL)/stamps/eco.sha
	openroad -exit -no_init -threads $(ROUTE_THREADS) $(CHANNEL_FLOW)/eco.tcl > $(CHANNEL)/logs/7_eco.log 2>&1

# Extraction, routed reports, netlist and DEF
$(eval $(call content_stamp,$(CHANNEL)/stamps/final.sha,$(CHANNEL)/7_eco.odb $(CHANNEL_FINAL_INPUTS)))

$(CHANNEL)/6_final.odb: $(CHANNEL)/stamps/final.sha
	CHANNEL_RESULTS=$(CHANNEL_RESULTS) FINAL_SOURCE=$(CHANNEL)/7_eco.odb FINAL_STAGE=6_final \
	  $(OPENROAD) $(CHANNEL_FLOW)/final.tcl > $(CHANNEL)/logs/6_final.log 2>&1

$(CHANNEL)/6_final.spef $(CHANNEL)/6_final.v: $(CHANNEL)/6_final.odb

eco-channel: $(CHANNEL)/7_eco.odb

final-channel: $(CHANNEL)/6_final.odb

# GDS, merged by the flow's KLayout script from the DEF in its results folder
$(CHANNEL)/6_final.gds: $(CHANNEL)/6_final.odb
	$(MAKE) $(CHANNEL_ORFS_ARGS) do-gds > $(CHANNEL)/logs/6_gds.log 2>&1
	cp $(CHANNEL_RESULTS)/6_final.gds $@

gds-channel: $(CHANNEL)/6_final.gds

# Hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC and GDS. The
# SDC of each mode is written from the routed database with its port delays
# resolved, and the check fails on any file that still needs the sign-off
# install.
CHANNEL_HANDOFF     := $(CHANNEL)/handoff
CHANNEL_HANDOFF_SDC := HANDOFF_SETUP=$(CHANNEL_FLOW)/corners.tcl HANDOFF_DB=$(CHANNEL)/6_final.odb \
                       HANDOFF_SPEF=$(CHANNEL)/6_final.spef

views-channel: $(CHANNEL_VIEW_FILES) $(CHANNEL)/6_final.gds $(CHANNEL)/6_final.spef $(CHANNEL)/6_final.v
	@mkdir -p $(CHANNEL_HANDOFF)
	cp $(CHANNEL_VIEW_FILES) $(CHANNEL)/6_final.gds $(CHANNEL)/6_final.spef $(CHANNEL_HANDOFF)/
	cp $(CHANNEL)/6_final.v $(CHANNEL_HANDOFF)/rlc_channel.v
	$(CHANNEL_HANDOFF_SDC) HANDOFF_CONSTRAINTS="$(CHANNEL_SYNTH_SDC)" HANDOFF_SDC=$(CHANNEL_HANDOFF)/rlc_channel_func.sdc \
	  $(OPENROAD) flow/finback_rlc/handoff_sdc.tcl > $(CHANNEL)/logs/8_sdc_func.log 2>&1
	$(CHANNEL_HANDOFF_SDC) HANDOFF_CONSTRAINTS="$(CHANNEL_SHIFT_SDC)" HANDOFF_SDC=$(CHANNEL_HANDOFF)/rlc_channel_shift.sdc \
	  $(OPENROAD) flow/finback_rlc/handoff_sdc.tcl > $(CHANNEL)/logs/8_sdc_shift.log 2>&1
	SDC_CHECK_FILES="$(CHANNEL_HANDOFF)/rlc_channel_func.sdc $(CHANNEL_HANDOFF)/rlc_channel_shift.sdc" \
	  $(OPENROAD) flow/finback_rlc/sdc_check.tcl

# ============================================================================
# Checks
# ============================================================================

.PHONY: check-floorplan check-floorplan-channel

check-floorplan-channel: $(CHANNEL)/4_place.odb
	$(OPENROAD) scripts/check_floorplan_channel.tcl

check-floorplan: check-floorplan-channel $(if $(wildcard flow/finback_rlc.mk),check-floorplan-top)

# ============================================================================
# Top level
# ============================================================================

-include flow/finback_rlc.mk

# ============================================================================
# Flat timing and layout figures
# ============================================================================

include flow/flat.mk

# ============================================================================
# Simulation checks
# ============================================================================

.PHONY: scan-shift-sim xcheck-sim

scan-shift-sim: $(CHANNEL)/4_place.odb $(TOP)/4_place.odb
	python3 scripts/scan_shift_sim.py

xcheck-sim:
	python3 scripts/xcheck_sim.py

.PHONY: scan-shift-sim-final

scan-shift-sim-final: $(CHANNEL)/6_final.odb $(TOP)/6_final.odb
	python3 scripts/scan_shift_sim.py --stage 6_final --work build/simchecks/scan_shift_final

# ============================================================================
# Mutant proofs
# ============================================================================

.PHONY: mutant-proofs

# Surviving mutants that no sequence at the ports can show are proven
# equivalent to the design: partition mutants 20 and 95 (run W11b's draw)
# and top mutants 8, 28, 93, 102 and 105 (run M3's draw). Each harness also
# runs on one mutant that changes the ports' behaviour, and that proof must
# end in a counterexample. On the current RTL the receive path's proof
# (fifo_write_clear, with its lemmas) passed in 3,508 s and 4,410 s and
# once timed out at two hours (its limit is now four), and the proof of
# top mutant 28 took from 13 minutes to an hour.
MUTANT_PROOFS   := fifo_write_clear issue_channel_reset request_held request_due_reset \
                   release_address_bit group_capture_read0 ready_reset
MUTANT_CONTROLS := fifo_read_clear release_never_stalls request_never_valid head_never_taken \
                   release_last_early

mutant-proofs:
	failed=0; \
	for proof in $(MUTANT_PROOFS); do tests/proofs/prove.sh $$proof pass || failed=1; done; \
	for proof in $(MUTANT_CONTROLS); do tests/proofs/prove.sh $$proof fail || failed=1; done; \
	exit $$failed

# ============================================================================
# Power feed points
# ============================================================================

.PHONY: power-sources

# signoff/finback_rlc.power.toml is generated here from the top's routed
# grid and committed.
power-sources: build/finback_rlc/6_final.odb scripts/power_sources.tcl
	POWER_DB=build/finback_rlc/6_final.odb POWER_SOURCES=signoff/finback_rlc.power.toml \
	  $(OPENROAD) scripts/power_sources.tcl

# ============================================================================
# Partition wells
# ============================================================================

.PHONY: partition-wells

# The sign-off command's wells item at the top does not see the taps inside
# a hardened partition, so this script checks the n-wells of every placed
# partition in the top's GDS. The GDS is no prerequisite, so that the
# target never starts a build, and the script fails when it is missing.
PARTITION_WELLS_GDS ?= build/finback_rlc/6_final.gds

partition-wells:
	klayout -b -r scripts/partition_wells.py -rd gds=$(PARTITION_WELLS_GDS)

# ============================================================================
# Synchronizer flops in scan shift
# ============================================================================

.PHONY: sync-shift-proof sync-shift-proof-selftest

# The shift-mode hold exception in constraints/finback_rlc/flat_exceptions.sdc
# rests on this proof. The netlist is no prerequisite, so that the target
# never starts a build, and the script fails when it is missing.
SYNC_PROOF_NETLIST ?= build/rlc_channel/6_final.v

sync-shift-proof:
	python3 scripts/sync_shift_proof.py $(SYNC_PROOF_NETLIST)

# The bad case must fail on the scan input that its synchronizer feeds
sync-shift-proof-selftest:
	python3 scripts/sync_shift_proof.py tests/cases/sync_shift_good.v
	output=$$(python3 scripts/sync_shift_proof.py tests/cases/sync_shift_bad.v); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL  reached .*/SI ' <<< "$$output"; then \
	  echo "sync-shift-proof-selftest: the bad case did not fail on its scan input"; exit 1; \
	fi

# ============================================================================
# Instance count
# ============================================================================

.PHONY: instance-count

# Placed instances of one partition, of the top, and of both levels with
# every placement of the partition counted
COUNT_PARTITION_ODB ?= build/rlc_channel/6_final.odb
COUNT_TOP_ODB       ?= build/finback_rlc/6_final.odb

instance-count:
	COUNT_PARTITION_ODB=$(COUNT_PARTITION_ODB) COUNT_TOP_ODB=$(COUNT_TOP_ODB) \
	  $(OPENROAD) scripts/instance_count.tcl

# ============================================================================
# Full sign-off
# ============================================================================

.PHONY: signoff

# Every level from a clean checkout to GDS, then the sign-off command and
# the project's own scripts. It takes hours and runs outside CI.
signoff:
	scripts/signoff_all.sh

# ============================================================================
# Layout pictures
# ============================================================================

ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef,$(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef,$(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef,$(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: pictures

# The pictures in doc/images are generated by this target and committed.
doc/images/rlc_channel_place.png: $(CHANNEL)/4_place.odb scripts/layout_picture.py
	@mkdir -p $(CHANNEL)/pictures $(@D)
	echo "read_db $(CHANNEL)/4_place.odb; write_def $(CHANNEL)/pictures/4_place.def" > $(CHANNEL)/pictures/def.tcl
	$(OPENROAD) $(CHANNEL)/pictures/def.tcl > $(CHANNEL)/pictures/def.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def=$(CHANNEL)/pictures/4_place.def \
	  -rd lefs=$(PICTURE_LEFS) -rd png=$@ -rd width=400

doc/images/finback_rlc_place.png: build/finback_rlc/4_place.odb scripts/layout_picture.py
	@mkdir -p build/finback_rlc/pictures $(@D)
	echo "read_db build/finback_rlc/4_place.odb; write_def build/finback_rlc/pictures/4_place.def" > build/finback_rlc/pictures/def.tcl
	$(OPENROAD) build/finback_rlc/pictures/def.tcl > build/finback_rlc/pictures/def.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def=build/finback_rlc/pictures/4_place.def \
	  -rd lefs=$(PICTURE_LEFS),$(ASAP7_LEF)/fakeram7_256x256.lef,$(ASAP7_LEF)/fakeram_256x128.lef,$(CHANNEL_ABSTRACT)/rlc_channel.lef \
	  -rd png=$@ -rd width=900 -rd merge=1

# Routed layouts from the GDS, routing layers only
doc/images/rlc_channel_route.png: $(CHANNEL)/6_final.gds scripts/gds_picture.py
	@mkdir -p $(@D)
	klayout -zz -r scripts/gds_picture.py -rd gds=$(CHANNEL)/6_final.gds -rd png=$@ -rd width=500

doc/images/finback_rlc_route.png: build/finback_rlc/6_final.gds scripts/gds_picture.py
	@mkdir -p $(@D)
	klayout -zz -r scripts/gds_picture.py -rd gds=build/finback_rlc/6_final.gds -rd png=$@ -rd width=1200

pictures: doc/images/rlc_channel_place.png doc/images/finback_rlc_place.png \
  doc/images/rlc_channel_route.png $(if $(wildcard build/finback_rlc/6_final.gds),doc/images/finback_rlc_route.png)

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci

ci:
	scripts/ci.sh
