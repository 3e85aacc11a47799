# late change on the closed slice
# the run RUN starts as a copy of the closed run ECO_FROM. the patched sources
# of make eco-sources are synthesized in its folder eco_synth, as sign-off's
# equivalence proves the ECO'd layout against that netlist. the key lies
# beside the folder and holds the closed database, the patched sources and the
# scripts, as the routed ECO's key does.
BUILD_ECO ?= build/eco
LATE_ECO_RTL ?= $(patsubst rtl/%,$(BUILD_ECO)/src/rtl/%,$(QCU_SLICE_RTL))
LATE_SHARE_LIMIT ?= 3.0

LATE_FROM := $(BUILD)/qcu_slice/$(ECO_FROM)/results
LATE_KEY := $(BUILD)/qcu_slice/$(RUN).late.key
LATE_DONE := $(BUILD)/qcu_slice/$(RUN).late.done
LATE_SYNTH := $(qcu_slice_DIR)/eco_synth
LATE_SCRIPTS := flow/qcu_slice/late_eco.tcl flow/touched_share.tcl flow/eco_timing.tcl flow/eco_round.sh \
  flow/write_views.tcl

late_orfs = $(call orfs,qcu_slice) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

# same configuration, lists and constraints as the frozen slice's synthesis,
# with only the sources swapped
late_synth = $(call orfs,qcu_slice) DONT_USE_CELLS="$(SYNTH_DONT_USE)" QCU_SLICE_RTL="$(LATE_ECO_RTL)" \
  WORK_HOME=$(LATE_SYNTH) RESULTS_DIR=$(LATE_SYNTH)/results LOG_DIR=$(LATE_SYNTH)/logs \
  REPORTS_DIR=$(LATE_SYNTH)/reports OBJECTS_DIR=$(LATE_SYNTH)/objects

late_share = $(late_orfs) RUN_SCRIPT=flow/touched_share.tcl RUN_LOG_NAME_STEM=7_late_share \
  QCU_SHARE_START=$(LATE_FROM)/6_final.odb QCU_SHARE_LIMIT=$(LATE_SHARE_LIMIT) run

# timing rounds with the clock as it was closed
late_round = flow/eco_round.sh $(qcu_slice_RESULTS)/$(1).access \
  $(late_orfs) RUN_SCRIPT=flow/eco_timing.tcl QCU_ECO_CLOCK_TCL= RUN_LOG_NAME_STEM=$(1) run

$(LATE_KEY): eco-sources FORCE
	@test -n "$(ECO_FROM)" && test "$(ECO_FROM)" != "$(RUN)" && test -f $(LATE_FROM)/6_final.odb \
	  || { echo "slice-late-eco: ECO_FROM must name another routed run of qcu_slice"; exit 1; }
	@for source in $(LATE_ECO_RTL); do \
	  test -f $$source || { echo "slice-late-eco: the patched copy has no $$source"; exit 1; }; \
	done
	@$(call key,$(LATE_FROM)/6_final.odb $(LATE_ECO_RTL) $(qcu_slice_SDC) \
	  $(qcu_slice_SETTINGS) $(LATE_SCRIPTS),$(SYNTH_DONT_USE) $(LATE_SHARE_LIMIT))

$(LATE_DONE): $(LATE_KEY)
	rm -rf $(qcu_slice_DIR) $@
	cp -a $(BUILD)/qcu_slice/$(ECO_FROM) $(qcu_slice_DIR)
	rm -rf $(qcu_slice_DIR)/views $(qcu_slice_DIR)/views.key
	$(late_synth) do-yosys-canonicalize do-yosys do-1_synth
	cp $(qcu_slice_SDC) $(qcu_slice_RESULTS)/6_eco.sdc
	flow/eco_round.sh $(qcu_slice_RESULTS)/6_late.access \
	  $(late_orfs) RUN_SCRIPT=flow/qcu_slice/late_eco.tcl RUN_LOG_NAME_STEM=6_late run
	$(late_orfs) do-6_report
	$(call late_round,6_eco)
	$(late_orfs) do-6_report
	$(call late_round,6_eco2)
	$(late_orfs) do-6_report do-gds
	$(late_orfs) CORNERS=fast RUN_SCRIPT=flow/write_views.tcl RUN_LOG_NAME_STEM=7_views_fast \
	  QCU_VIEWS=$(qcu_slice_DIR)/views run
	$(late_orfs) CORNERS=slow RUN_SCRIPT=flow/write_views.tcl RUN_LOG_NAME_STEM=7_views_slow \
	  QCU_VIEWS=$(qcu_slice_DIR)/views run
	$(late_orfs) CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  RUN_SCRIPT=flow/write_views.tcl RUN_LOG_NAME_STEM=7_views_typ QCU_VIEWS=$(qcu_slice_DIR)/views run
	$(late_share)
	touch $@

.PHONY: slice-late-eco slice-late-share
slice-late-share:
	$(late_share)

slice-late-eco: $(LATE_DONE)

# the closed top with the changed slice
# the top's database stays as it was closed, and only its GDS is merged again
# with the slice of the late run, in a copy of the closed top's folder
LATE_TOP_FROM ?=
LATE_TOP_DB = $(LATE_TOP_FROM)/orfs/results/asap7/qcu_top/base/6_final.odb

$(TOP_BUILD).late.key: FORCE
	@test -n "$(LATE_TOP_FROM)" && test "$(LATE_TOP_FROM)" != "$(TOP_BUILD)" && test -f $(LATE_TOP_DB) \
	  || { echo "top-late-gds: LATE_TOP_FROM must name another routed top"; exit 1; }
	@test -f $(LATE_DONE) || { echo "top-late-gds: the late run $(RUN) has not ended"; exit 1; }
	@$(call key,$(LATE_TOP_DB) $(qcu_slice_RESULTS)/6_final.gds $(BUILD)/qcu_hub/$(ECO_FROM)/results/6_final.gds \
	  flow/late_eco.mk flow/qcu_top/config.mk,)

$(TOP_BUILD).late.done: $(TOP_BUILD).late.key
	rm -rf $(TOP_BUILD) $@
	cp -a $(LATE_TOP_FROM) $(TOP_BUILD)
	rm -f $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" SLICE_GDS=$(qcu_slice_RESULTS)/6_final.gds \
	  HUB_GDS=$(BUILD)/qcu_hub/$(ECO_FROM)/results/6_final.gds GDS_ALLOW_EMPTY='fake.*' do-gds
	touch $@

.PHONY: top-late-gds
top-late-gds: $(TOP_BUILD).late.done
