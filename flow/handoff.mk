# the top's own views
# one session a corner, as for the partitions. the top reads its partitions
# by their views, so every arc of its model through a partition is that
# partition's arc at the same corner. the ORFS logs go beside the views, so
# that the routed top is only read.
TOP_OWN_VIEWS = $(TOP_BUILD)/top_views
TOP_OWN_VIEW_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef \
	$(foreach block,qcu_slice qcu_hub,$(addprefix $(TOP_BUILD)/views/$(block),.lef _slow.lib _fast.lib _typ.lib)) \
	flow/qcu_top/write_top_views.tcl flow/qcu_top/config.mk
TOP_OWN_VIEW_FILES = $(addprefix $(TOP_OWN_VIEWS)/qcu_top,.lef _slow.lib _fast.lib _typ.lib)
TOP_OWN_TYP_LIBS = $$(TC_NLDM_LIB_FILES) $$(BANK_LIB) $(TOP_BUILD)/views/qcu_slice_typ.lib \
	$(TOP_BUILD)/views/qcu_hub_typ.lib $$(call PORT_DRIVER_LIB,TT)

top_views_flow = $(TOP_FLOW) LOG_DIR=$(TOP_OWN_VIEWS)/logs REPORTS_DIR=$(TOP_OWN_VIEWS)/reports \
	OBJECTS_DIR=$(TOP_OWN_VIEWS)/objects RUN_SCRIPT=flow/qcu_top/write_top_views.tcl QCU_VIEWS=$(TOP_OWN_VIEWS)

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
# the partitions come from run RUN and the top from TOP_BUILD. The inputs are
# checked before the top's views are written, and again before the copy.
HANDOFF_DIR ?= build/handoff/$(RUN)
PARTITION_COMMIT ?=
TOP_COMMIT ?=
handoff_script = HANDOFF_DIR=$(HANDOFF_DIR) BUILD=$(BUILD) RUN=$(RUN) TOP_BUILD=$(TOP_BUILD) \
	TOP_RESULTS=$(TOP_RESULTS) TOP_OWN_VIEWS=$(TOP_OWN_VIEWS) PARTITION_COMMIT=$(PARTITION_COMMIT) \
	TOP_COMMIT=$(TOP_COMMIT) scripts/handoff.sh

.PHONY: handoff
handoff:
	$(handoff_script) check
	$(MAKE) --no-print-directory $(TOP_OWN_VIEWS)/qcu_top.lef
	$(handoff_script)
