SIM_DIR := build/simchecks

.PHONY: sim-four-state sim-scan sim-scan-hub sim-scan-slice sim-scan-top

# four-state reset of the top
SIM_TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/qcu_top.json"))["files"]))')

sim-four-state:
	@mkdir -p $(SIM_DIR)
	@rm -f $(SIM_DIR)/four_state.log
	@iverilog -g2012 -o $(SIM_DIR)/four_state.vvp -s four_state_tb $(SIM_TOP_RTL) rtl/macros/*.v \
	  tests/icg_model.v tests/four_state_tb.sv > $(SIM_DIR)/four_state_build.log 2>&1 \
	  || { cat $(SIM_DIR)/four_state_build.log; echo "FAIL four-state reset: Icarus cannot build qcu_top"; exit 1; }
	@vvp -n $(SIM_DIR)/four_state.vvp $(FOUR_STATE_ARGS) 2>&1 | tee $(SIM_DIR)/four_state.log; \
	  grep -qx 'PASS four-state reset' $(SIM_DIR)/four_state.log \
	  || { grep -q '^FAIL' $(SIM_DIR)/four_state.log || echo "FAIL four-state reset: no verdict from the simulation"; exit 1; }

# scan shift through the placed partitions and the routed top
# SCAN_BREAK="open N" or "bypass N" breaks chain N in a copy of the netlist
SIM_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIM_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(SIM_LIB_DIR)/asap7sc7p5t_, \
  SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz AO_$(vt)_TT_nldm_211120.lib.gz \
  OA_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz))
SCAN_BREAK ?=

# arguments: design, database, chain list, chain count, blocks to stand in,
# testbench defines, the target that makes the database
scan_shift = \
	mkdir -p $(SIM_DIR)/scan; \
	out=$(SIM_DIR)/scan/$(1)$(if $(strip $(SCAN_BREAK)),_broken); \
	rm -f $$out.log; \
	{ test -f $(2) && test -f $(3) \
	    || { echo "no $(notdir $(2)) or $(notdir $(3)) in $(dir $(2)), run make $(7)"; false; }; } && \
	{ yosys -q -l $$out.cells.log \
	    -p '$(foreach lib,$(SIM_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr '$$out.cells.v \
	    || { echo "yosys cannot write the cell models, see $$out.cells.log"; false; }; } && \
	{ SCAN_DB=$(2) SCAN_CHAINS=$(3) SCAN_BREAK="$(SCAN_BREAK)" \
	    SCAN_STAND_INS="$(5)" SCAN_STAND_IN_FILE=$$out.stand_ins.v \
	    SCAN_LENGTHS=$$out.args SCAN_NETLIST=$$out.v \
	    openroad -no_init -exit -threads 1 tests/scan_shift.tcl > $$out.openroad.log 2>&1 \
	    || { tail -20 $$out.openroad.log; false; }; } && \
	grep '^scan:' $$out.openroad.log && \
	{ iverilog -g2012 -DSCAN_TOP=$(1) $(6) -o $$out.vvp -s scan_shift_tb $$out.v $$out.stand_ins.v \
	    $$out.cells.v rtl/macros/*.v tests/icg_model.v tests/scan_shift_tb.sv > $$out.build.log 2>&1 \
	    || { head -40 $$out.build.log; false; }; } && \
	{ vvp -n $$out.vvp $$(cat $$out.args) 2>&1 | tee $$out.log; true; }; \
	grep -qx "PASS scan shift: $(4) chains of $(1)" $$out.log 2>/dev/null \
	  || { grep -qs '^FAIL' $$out.log || echo "FAIL scan shift: $(1) could not be simulated"; exit 1; }

sim-scan: sim-scan-hub sim-scan-slice

sim-scan-hub sim-scan-slice: sim-scan-%:
	@$(call scan_shift,qcu_$*,$(BUILD)/qcu_$*/$(RUN)/results/3_place.odb,$(BUILD)/qcu_$*/$(RUN)/results/scan_chains.txt,8,,,$*-place)

# the top's own chains, eight in the core domain and one in the APB domain.
# the partitions enter as port-only stand-ins, since their chains pass
# through their own scan ports.
sim-scan-top:
	@$(call scan_shift,qcu_top,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/scan_chains.txt,9,qcu_slice qcu_hub,-DSCAN_CHAINS=9 -DSCAN_WIDTH=49 -DSCAN_APB_CLOCK,top-finish TOP_BUILD=$(TOP_BUILD))
