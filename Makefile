SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 8
RUN ?= base
BUILD := build/flow

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must point at the flow scripts)
endif

include flow/qcu_slice/sources.mk
include flow/qcu_hub/sources.mk

# cell choice
# DFFHQx4 has no scan twin. synthesis maps LVT only, so that SLVT enters
# through timing repair alone and stays well under its share of the cells.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
LAYOUT_DONT_USE := $(PLATFORM_DONT_USE) DFFHQx4*
SYNTH_DONT_USE := $(LAYOUT_DONT_USE) *_ASAP7_75t_SL

# engine call for one block and run
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk FLOW_VARIANT=$(RUN) \
  WORK_HOME=$(BUILD)/$(1)/$(RUN) \
  RESULTS_DIR=$(BUILD)/$(1)/$(RUN)/results \
  LOG_DIR=$(BUILD)/$(1)/$(RUN)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/$(RUN)/reports \
  OBJECTS_DIR=$(BUILD)/$(1)/$(RUN)/objects \
  NUM_CORES=$(NUM_CORES)

# a stage key holds the hash of its inputs and is rewritten only when that
# hash changes, so a stage reruns on changed content and never on a new date.
# only the contents count, not the paths, so that a copied run keeps its keys.
key = mkdir -p $(dir $@) && { sha256sum $(1) | cut -d' ' -f1 && echo '$(2)'; } | sha256sum > $@.$$$$ && \
  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

FLOW_SHARED_FLOORPLAN := flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
FLOW_SHARED_PLACE := flow/scan_stitch.tcl flow/place_post.tcl flow/spares.tcl
FLOW_SHARED_CTS := flow/clock_pre.tcl flow/clock_post.tcl

# the routed ECO's clock step of each partition (flow/eco_timing.tcl). It is
# set here rather than in the block's settings, which key every stage from
# the floorplan on.
ECO_CLOCK_qcu_slice := flow/eco_clock_latest.tcl
ECO_CLOCK_qcu_hub :=

# $(1) block, $(2) short name, $(3) sources
define block_rules
$(1)_DIR := $(BUILD)/$(1)/$(RUN)
$(1)_RESULTS := $$($(1)_DIR)/results
$(1)_SDC := constraints/$(1).sdc
$(1)_SETTINGS := flow/$(1)/config.mk flow/$(1)/layout.mk flow/$(1)/sources.mk

$$($(1)_DIR)/synth.key: FORCE
	@$$(call key,$(3) $$($(1)_SDC) flow/$(1)/config.mk flow/$(1)/sources.mk,$(SYNTH_DONT_USE))

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_DIR)/synth.key
	$(call orfs,$(1)) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  do-yosys-canonicalize do-yosys do-1_synth

$$($(1)_DIR)/floorplan.key: $$($(1)_RESULTS)/1_synth.odb FORCE
	@$$(call key,$$($(1)_RESULTS)/1_2_yosys.v $$($(1)_SDC) $$($(1)_SETTINGS) \
	  flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl $(FLOW_SHARED_FLOORPLAN),$(LAYOUT_DONT_USE))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_DIR)/floorplan.key
	$(call orfs,$(1)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-floorplan

$$($(1)_DIR)/place.key: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	@$$(call key,$$($(1)_DIR)/floorplan.key $(FLOW_SHARED_PLACE) $$(wildcard flow/$(1)/place.tcl),)

$$($(1)_RESULTS)/3_place.odb: $$($(1)_DIR)/place.key
	$(call orfs,$(1)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-place

$$($(1)_DIR)/report.key: $$($(1)_RESULTS)/3_place.odb FORCE
	@$$(call key,$$($(1)_DIR)/place.key flow/report_place.tcl,)

$$($(1)_DIR)/reports/place_timing.rpt: $$($(1)_DIR)/report.key
	$(call orfs,$(1)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_report run

$$($(1)_DIR)/cts.key: $$($(1)_RESULTS)/3_place.odb FORCE
	@$$(call key,$$($(1)_DIR)/place.key flow/$(1)/clock.tcl $(FLOW_SHARED_CTS),)

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_DIR)/cts.key
	$(call orfs,$(1)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb
	$(call orfs,$(1)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-5_1_grt

$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$(call orfs,$(1)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# one session a corner, since a view written with both corners loaded takes
# the slow clock-to-output into the fast one. the views are keyed by the
# routed block's content, as the stages are.
$$($(1)_DIR)/views.key: $$($(1)_RESULTS)/6_final.odb FORCE
	@$$(call key,$$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.sdc $$($(1)_RESULTS)/6_final.spef \
	  flow/write_views.tcl $$($(1)_SETTINGS),)

$$($(1)_DIR)/views/$(1).lef: $$($(1)_DIR)/views.key
	$(call orfs,$(1)) CORNERS=fast RUN_SCRIPT=flow/write_views.tcl RUN_LOG_NAME_STEM=7_views_fast \
	  QCU_VIEWS=$$($(1)_DIR)/views run
	$(call orfs,$(1)) CORNERS=slow RUN_SCRIPT=flow/write_views.tcl RUN_LOG_NAME_STEM=7_views_slow \
	  QCU_VIEWS=$$($(1)_DIR)/views run
	$(call orfs,$(1)) CORNERS=typ TYP_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
	  RUN_SCRIPT=flow/write_views.tcl RUN_LOG_NAME_STEM=7_views_typ QCU_VIEWS=$$($(1)_DIR)/views run

# routed ECO
# the ECO run starts as a copy of the routed run ECO_FROM. timing is repaired
# by its extracted parasitics and only the changed nets are routed again. a
# second round reads the parasitics of the first one's routing: the slice's
# first round (run pass3ecob) left port hold paths 8 ps short that its own
# estimate had passed.
# its key, beside the run's folder that the recipe replaces, holds the
# content of the routed database that it starts from and of its scripts, so
# that a repeated call with the same inputs keeps the ECO's result.
$(1)_ECO_KEY := $(BUILD)/$(1)/$(RUN).eco.key
$(1)_ECO_FROM_DB := $(BUILD)/$(1)/$(ECO_FROM)/results/6_final.odb

$$($(1)_ECO_KEY): FORCE
	@test -n "$(ECO_FROM)" && test "$(ECO_FROM)" != "$(RUN)" && test -f $$($(1)_ECO_FROM_DB) \
	  || { echo "$(2)-eco: ECO_FROM must name another routed run of $(1)"; exit 1; }
	@$$(call key,$$($(1)_ECO_FROM_DB) flow/eco_timing.tcl flow/eco_round.sh $(ECO_CLOCK_$(1)) $$($(1)_SDC) $$($(1)_SETTINGS),$(LAYOUT_DONT_USE))

$(BUILD)/$(1)/$(RUN).eco.done: $$($(1)_ECO_KEY)
	rm -rf $$($(1)_DIR)
	cp -a $(BUILD)/$(1)/$(ECO_FROM) $$($(1)_DIR)
	rm -rf $$($(1)_DIR)/views $$($(1)_DIR)/views.key
	cp $$($(1)_SDC) $$($(1)_RESULTS)/6_eco.sdc
	flow/eco_round.sh $$($(1)_RESULTS)/6_eco.access \
	  $(call orfs,$(1)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" RUN_SCRIPT=flow/eco_timing.tcl \
	  QCU_ECO_CLOCK_TCL=$(ECO_CLOCK_$(1)) RUN_LOG_NAME_STEM=6_eco run
	$(call orfs,$(1)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-6_report
	flow/eco_round.sh $$($(1)_RESULTS)/6_eco2.access \
	  $(call orfs,$(1)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" RUN_SCRIPT=flow/eco_timing.tcl \
	  QCU_ECO_CLOCK_TCL=$(ECO_CLOCK_$(1)) RUN_LOG_NAME_STEM=6_eco2 run
	$(call orfs,$(1)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-6_report do-gds
	touch $$@

$(2)-eco: $(BUILD)/$(1)/$(RUN).eco.done

$$($(1)_DIR)/$(1)_place.png: $$($(1)_RESULTS)/3_place.odb flow/save_image.tcl
	$(call orfs,$(1)) RUN_SCRIPT=flow/save_image.tcl RUN_LOG_NAME_STEM=3_image \
	  QCU_IMAGE=$$@ run

$$($(1)_DIR)/$(1)_route.png: $$($(1)_RESULTS)/6_final.odb flow/save_image.tcl
	$(call orfs,$(1)) RUN_SCRIPT=flow/save_image.tcl RUN_LOG_NAME_STEM=6_image \
	  QCU_IMAGE_STAGE=6_final QCU_IMAGE=$$@ run

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-report $(2)-check $(2)-image $(2)-cts $(2)-grt $(2)-finish \
  $(2)-views $(2)-early $(2)-eco $(2)-route-image
$(2)-route-image: $$($(1)_DIR)/$(1)_route.png
$(2)-synth: $$($(1)_RESULTS)/1_synth.odb
$(2)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(2)-place: $$($(1)_RESULTS)/3_place.odb
$(2)-report: $$($(1)_DIR)/reports/place_timing.rpt
$(2)-image: $$($(1)_DIR)/$(1)_place.png
$(2)-cts: $$($(1)_RESULTS)/4_cts.odb
$(2)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(2)-finish: $$($(1)_RESULTS)/6_final.odb
$(2)-views: $$($(1)_DIR)/views/$(1).lef

$(2)-check: $$($(1)_RESULTS)/3_place.odb
	$(call orfs,$(1)) RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check \
	  QCU_CHECK_DB=$$($(1)_RESULTS)/3_place.odb run

$(2)-early: $$($(1)_RESULTS)/3_place.odb
	signoff run signoff/$(1).toml --early $$($(1)_RESULTS)/3_place.odb --out $(BUILD)/early_$(2)
endef

$(eval $(call block_rules,qcu_slice,slice,$(QCU_SLICE_RTL)))
$(eval $(call block_rules,qcu_hub,hub,$(QCU_HUB_RTL)))

include flow/qcu_top/rules.mk
include flow/late_eco.mk
include tests/sim.mk
include scripts/level_checks.mk
include scripts/flat.mk
include eco/eco.mk
include flow/handoff.mk

# continuous integration
.PHONY: ci images signoff
ci:
	scripts/ci.sh

images: slice-image hub-image top-image

signoff:
	RUN=$(RUN) NUM_CORES=$(NUM_CORES) RELEASE=$(RELEASE) scripts/signoff.sh

.PHONY: FORCE
FORCE:
