CHECK_CORES ?= 2
VT_LIMIT ?= 28

SLICE_NETLIST ?= $(BUILD)/qcu_slice/$(RUN)/results/6_final.v
HUB_NETLIST ?= $(BUILD)/qcu_hub/$(RUN)/results/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
CHANNEL_DB ?= $(TOP_RESULTS)/6_final.odb
SLICE_ROUTED_DB ?= $(BUILD)/qcu_slice/$(RUN)/results/6_final.odb
HUB_ROUTED_DB ?= $(BUILD)/qcu_hub/$(RUN)/results/6_final.odb

# the routed checks log into the run's own folder unless CHECK_LOG_DIR is given
CHECK_LOG_DIR ?=

need = @test -f $(1) || { echo "$@: FAIL $(1) is missing"; exit 1; }

.PHONY: check-vt check-channels slice-check-routed hub-check-routed

# every level is counted before the target fails
check-vt:
	@status=0; \
	for netlist in $(SLICE_NETLIST) $(HUB_NETLIST) $(TOP_NETLIST); do \
	  if [ -f $$netlist ]; then \
	    python3 scripts/check_vt.py $$netlist $(VT_LIMIT) || status=1; \
	  else \
	    echo "$@: FAIL $$netlist is missing"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

check-channels:
	$(call need,$(CHANNEL_DB))
	QCU_CHECK_DB=$(CHANNEL_DB) openroad -exit -no_init -threads $(CHECK_CORES) scripts/check_channels.tcl

# the floorplan targets on the routed database
routed_check = $(call orfs,$(1)) NUM_CORES=$(CHECK_CORES) \
  LOG_DIR=$(or $(CHECK_LOG_DIR),$(BUILD)/$(1)/$(RUN)/logs) \
  RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=6_check QCU_CHECK_STAGE=routed QCU_CHECK_DB=$(2) run

slice-check-routed:
	$(call need,$(SLICE_ROUTED_DB))
	$(call routed_check,qcu_slice,$(SLICE_ROUTED_DB))

hub-check-routed:
	$(call need,$(HUB_ROUTED_DB))
	$(call routed_check,qcu_hub,$(HUB_ROUTED_DB))

# the table is written only once every hold cell has a class
.PHONY: hold-classes
hold-classes:
	@test -n "$(HOLD_DB)" && test -n "$(HOLD_OUT)" || { echo "$@: FAIL HOLD_DB and HOLD_OUT must be given"; exit 1; }
	$(call need,$(HOLD_DB))
	rm -f $(HOLD_OUT)
	QCU_HOLD_DB=$(HOLD_DB) QCU_HOLD_OUT=$(HOLD_OUT) QCU_HOLD_RUN="$(HOLD_RUN)" \
	  openroad -exit -no_init -threads $(CHECK_CORES) scripts/hold_classes.tcl
