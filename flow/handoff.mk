# the top's own views
# one session a corner, as for the partitions. the top reads its partitions
# by their views, so every arc of its model through a partition is that
# partition's arc at the same corner. the ORFS logs go beside the views, so
# that the routed top is only read.
TOP_OWN_VIEWS ?= $(TOP_BUILD)/top_views
TOP_SLICE_VIEWS ?= $(TOP_BUILD)/views
TOP_HUB_VIEWS ?= $(TOP_BUILD)/views
TOP_OWN_PARTITION_VIEWS = $(addprefix $(TOP_SLICE_VIEWS)/qcu_slice,.lef _slow.lib _fast.lib _typ.lib) \
	$(addprefix $(TOP_HUB_VIEWS)/qcu_hub,.lef _slow.lib _fast.lib _typ.lib)
TOP_OWN_VIEW_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef \
	$(TOP_OWN_PARTITION_VIEWS) flow/qcu_top/write_top_views.tcl flow/qcu_top/config.mk
TOP_OWN_VIEW_FILES = $(addprefix $(TOP_OWN_VIEWS)/qcu_top,.lef _slow.lib _fast.lib _typ.lib)
TOP_OWN_TYP_LIBS = $$(TC_NLDM_LIB_FILES) $$(BANK_LIB) $(TOP_SLICE_VIEWS)/qcu_slice_typ.lib \
	$(TOP_HUB_VIEWS)/qcu_hub_typ.lib $$(call PORT_DRIVER_LIB,TT)

top_views_flow = $(TOP_FLOW) LOG_DIR=$(TOP_OWN_VIEWS)/logs REPORTS_DIR=$(TOP_OWN_VIEWS)/reports \
	OBJECTS_DIR=$(TOP_OWN_VIEWS)/objects RUN_SCRIPT=flow/qcu_top/write_top_views.tcl QCU_VIEWS=$(TOP_OWN_VIEWS) \
	SLICE_LEF=$(TOP_SLICE_VIEWS)/qcu_slice.lef SLICE_SLOW_LIB=$(TOP_SLICE_VIEWS)/qcu_slice_slow.lib \
	SLICE_FAST_LIB=$(TOP_SLICE_VIEWS)/qcu_slice_fast.lib HUB_LEF=$(TOP_HUB_VIEWS)/qcu_hub.lef \
	HUB_SLOW_LIB=$(TOP_HUB_VIEWS)/qcu_hub_slow.lib HUB_FAST_LIB=$(TOP_HUB_VIEWS)/qcu_hub_fast.lib

$(TOP_OWN_VIEWS).key: FORCE
	@for file in $(TOP_OWN_VIEW_INPUTS); do \
	  test -f $$file || { echo "top-own-views: FAIL $$file is missing"; exit 1; }; \
	done
	@$(call key,$(TOP_OWN_VIEW_INPUTS),)

$(TOP_OWN_VIEWS)/qcu_top.lef: $(TOP_OWN_VIEWS).key
	rm -f $(TOP_OWN_VIEW_FILES)
	$(top_views_flow) CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast run
	$(top_views_flow) CORNERS=slow RUN_LOG_NAME_STEM=7_views_slow run
	$(top_views_flow) CORNERS=typ TYP_LIB_FILES='$(TOP_OWN_TYP_LIBS)' RUN_LOG_NAME_STEM=7_views_typ run
	@for file in $(TOP_OWN_VIEW_FILES); do \
	  test -s $$file || { echo "top-own-views: FAIL $$file was not written"; exit 1; }; \
	done

.PHONY: top-own-views
top-own-views: $(TOP_OWN_VIEWS)/qcu_top.lef

# hand-off folder
# the partitions come from runs SLICE_RUN and HUB_RUN, by default both RUN,
# and the top from TOP_BUILD. The inputs are checked before the top's views
# are written, and again before the copy.
SLICE_RUN ?= $(RUN)
HUB_RUN ?= $(RUN)
PARTITION_COMMIT ?=
SLICE_COMMIT ?= $(PARTITION_COMMIT)
HUB_COMMIT ?= $(PARTITION_COMMIT)
TOP_COMMIT ?=
HANDOFF_DIR ?= build/handoff/$(firstword $(filter-out $(RUN),$(SLICE_RUN) $(HUB_RUN)) $(RUN))

# a late change on the closed slice keeps its outline and pins but not its
# timing. when a delivered view differs from the copy that the top was built
# on, the top's own views are written from the delivered ones beside the
# hand-off folder, so that the closed top's folder is only read.
HANDOFF_SLICE_VIEWS = $(BUILD)/qcu_slice/$(SLICE_RUN)/views
HANDOFF_HUB_VIEWS = $(BUILD)/qcu_hub/$(HUB_RUN)/views
handoff_changed_views = $(strip $(foreach file, \
	$(addprefix $(HANDOFF_SLICE_VIEWS)/qcu_slice,.lef _slow.lib _fast.lib _typ.lib) \
	$(addprefix $(HANDOFF_HUB_VIEWS)/qcu_hub,.lef _slow.lib _fast.lib _typ.lib), \
	$(shell cmp -s $(file) $(TOP_BUILD)/views/$(notdir $(file)) || echo $(file))))
handoff_top_views = $(if $(handoff_changed_views),$(HANDOFF_DIR).top_views,$(TOP_BUILD)/top_views)

# the script makes a late change's key again from the same sources, files and
# settings as flow/late_eco.mk
TOP_MERGE_LOG = $(TOP_ORFS)/logs/asap7/qcu_top/base/6_1_merge.log
SIGNOFF_REPORTS ?= build/signoff
handoff_script = HANDOFF_DIR=$(HANDOFF_DIR) BUILD=$(BUILD) RUN=$(RUN) SLICE_RUN=$(SLICE_RUN) HUB_RUN=$(HUB_RUN) \
	TOP_BUILD=$(TOP_BUILD) TOP_RESULTS=$(TOP_RESULTS) TOP_MERGE_LOG=$(TOP_MERGE_LOG) SIGNOFF_REPORTS=$(SIGNOFF_REPORTS) \
	TOP_OWN_VIEWS=$(handoff_top_views) SLICE_COMMIT=$(SLICE_COMMIT) HUB_COMMIT=$(HUB_COMMIT) \
	TOP_COMMIT=$(TOP_COMMIT) LATE_SOURCES='$(QCU_SLICE_RTL)' \
	LATE_FILES='$(qcu_slice_SDC) $(qcu_slice_SETTINGS) $(LATE_SCRIPTS)' \
	LATE_WORDS='$(SYNTH_DONT_USE) $(LATE_SHARE_LIMIT)' scripts/handoff.sh

.PHONY: handoff
handoff:
	$(handoff_script) check
	$(MAKE) --no-print-directory TOP_OWN_VIEWS=$(handoff_top_views) TOP_SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
	  TOP_HUB_VIEWS=$(HANDOFF_HUB_VIEWS) top-own-views
	$(handoff_script)
