# flat timing and clock insertion over all levels

FLAT_TOP_RESULTS ?= $(TOP_RESULTS)
QCU_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
QCU_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
QCU_SLICE_NETLIST ?= $(BUILD)/qcu_slice/$(RUN)/results/6_final.v
QCU_SLICE_SPEF ?= $(BUILD)/qcu_slice/$(RUN)/results/6_final.spef
QCU_HUB_NETLIST ?= $(BUILD)/qcu_hub/$(RUN)/results/6_final.v
QCU_HUB_SPEF ?= $(BUILD)/qcu_hub/$(RUN)/results/6_final.spef
FLAT_BUILD ?= build/flat
FLAT_THREADS ?= 4
FLAT_MODES = func shift

# The development switch that drops the top's SPEF is cleared here on purpose.
FLAT_ENV = env -u QCU_FLAT_NO_TOP_SPEF QCU_FLAT_OUT=$(FLAT_BUILD) \
  QCU_TOP_NETLIST=$(QCU_TOP_NETLIST) QCU_TOP_SPEF=$(QCU_TOP_SPEF) \
  QCU_SLICE_NETLIST=$(QCU_SLICE_NETLIST) QCU_SLICE_SPEF=$(QCU_SLICE_SPEF) \
  QCU_HUB_NETLIST=$(QCU_HUB_NETLIST) QCU_HUB_SPEF=$(QCU_HUB_SPEF)
FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit

.PHONY: flat-timing clock-insertion

# The modes run side by side, each in a timer of its own; a mode that fails
# fails the target once both have ended.
flat-timing:
	mkdir -p $(FLAT_BUILD)
	pids=; for mode in $(FLAT_MODES); do \
	  $(FLAT_ENV) QCU_MODE=$$mode $(FLAT_STA) scripts/flat_timing.tcl \
	    > $(FLAT_BUILD)/timing_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(FLAT_MODES); do grep '^flat: [A-Z]' $(FLAT_BUILD)/timing_$$mode.log; done; \
	exit $$status

clock-insertion:
	mkdir -p $(FLAT_BUILD)
	pids=; for mode in $(FLAT_MODES); do \
	  $(FLAT_ENV) QCU_MODE=$$mode $(FLAT_STA) scripts/clock_insertion.tcl \
	    > $(FLAT_BUILD)/clock_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(FLAT_MODES); do grep '^flat: ' $(FLAT_BUILD)/clock_$$mode.log; done; \
	exit $$status
