TOP_BUILD ?= build/topflow
TOP_CORES ?= 4
TOP_ORFS = $(TOP_BUILD)/orfs
TOP_RESULTS = $(TOP_ORFS)/results/asap7/qcu_top/base
TOP_PYTHON ?= python3

# The platform sets DONT_USE_CELLS with '=', so the whole list goes on the
# command line. RVT is loaded only for the port driver that the SDC names.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
TOP_SYNTH_DONT_USE = $(TOP_DONT_USE) *_ASAP7_75t_SL

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/qcu_top/config.mk WORK_HOME=$(TOP_ORFS) TOP_BUILD=$(TOP_BUILD) \
	NUM_CORES=$(TOP_CORES)

# partition shells
# The partitions enter the top's synthesis as port lists. Their own RTL can't
# be read there, because slang keeps the localparams of a black box as
# parameters that the Liberty cell doesn't have.
TOP_KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
TOP_SLICE_RTL = rtl/qcu_pkg.sv rtl/qcu_clock_gate.sv rtl/qcu_sync.sv rtl/qcu_rf_64x64.sv \
	rtl/macros/fakeregfile_64x64.v $(sort $(wildcard rtl/slice/*.sv))
TOP_HUB_RTL = rtl/qcu_pkg.sv rtl/qcu_clock_gate.sv rtl/qcu_sync.sv rtl/qcu_sram_256x64.sv \
	rtl/macros/fakeram_256x64.v $(sort $(wildcard rtl/hub/*.sv))

top_shell = mkdir -p $(dir $@) && \
	yosys -q -l $@.log -p "read_liberty -lib $(TOP_KIT_LIB); read_slang --top $(1) $^; \
	  hierarchy -top $(1); blackbox $(1); write_verilog -blackboxes -noattr $@.all" && \
	awk '/^module $(1)\(/,/^endmodule/' $@.all > $@ && grep -q '^endmodule' $@

$(TOP_BUILD)/shells/qcu_slice.v: $(TOP_SLICE_RTL)
	$(call top_shell,qcu_slice)

$(TOP_BUILD)/shells/qcu_hub.v: $(TOP_HUB_RTL)
	$(call top_shell,qcu_hub)

.PHONY: top-views top-synth top-floorplan top-place top-report top-image top-sources top-early top-clean \
  top-cts top-grt top-finish top-eco

top-views: $(TOP_BUILD)/views/qcu_slice.lef

# partition views
# with PARTITION_RUN set, the top takes the routed partitions' views of that
# run; without it, stand-ins drawn from the partitions' outlines.
PARTITION_RUN ?=
ifeq ($(strip $(PARTITION_RUN)),)
$(TOP_BUILD)/views/qcu_slice.lef: flow/qcu_top/partition_stubs.py flow/qcu_slice/layout.mk flow/qcu_hub/layout.mk
	$(TOP_PYTHON) flow/qcu_top/partition_stubs.py $(TOP_BUILD)/views
else
TOP_PARTITION_VIEWS = $(BUILD)/qcu_slice/$(PARTITION_RUN)/views $(BUILD)/qcu_hub/$(PARTITION_RUN)/views
$(TOP_BUILD)/views/qcu_slice.lef: $(BUILD)/qcu_slice/$(PARTITION_RUN)/views/qcu_slice.lef \
  $(BUILD)/qcu_hub/$(PARTITION_RUN)/views/qcu_hub.lef
	mkdir -p $(TOP_BUILD)/views
	cp $(foreach folder,$(TOP_PARTITION_VIEWS),$(folder)/*.lef $(folder)/*.lib $(folder)/*_latency.txt) $(TOP_BUILD)/views/
endif

# stages
# Each stage's key holds the content of its inputs and is rewritten only when
# that changes, so a stage reruns on changed content and never on a new date,
# as the partitions' stages do. The partitions' GDS enter only the merge.
TOP_RTL = rtl/qcu_pkg.sv rtl/qcu_sync.sv rtl/qcu_clock_gate.sv rtl/qcu_rf_128x64.sv $(sort $(wildcard rtl/top/*.sv))
TOP_SHELLS = $(TOP_BUILD)/shells/qcu_slice.v $(TOP_BUILD)/shells/qcu_hub.v
TOP_VIEW_FILES = $(foreach block,qcu_slice qcu_hub,$(addprefix $(TOP_BUILD)/views/$(block), \
	.lef _slow.lib _fast.lib _latency.txt))
TOP_PARTITION_GDS = $(if $(PARTITION_RUN),$(BUILD)/qcu_slice/$(PARTITION_RUN)/results/6_final.gds \
	$(BUILD)/qcu_hub/$(PARTITION_RUN)/results/6_final.gds)

$(TOP_BUILD)/synth.key: top-views $(TOP_SHELLS) FORCE
	@$(call key,$(TOP_RTL) $(TOP_SHELLS) $(TOP_VIEW_FILES) constraints/qcu_top_func.sdc \
	  flow/qcu_top/config.mk,$(TOP_SYNTH_DONT_USE))

$(TOP_RESULTS)/1_synth.odb: $(TOP_BUILD)/synth.key
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

$(TOP_BUILD)/floorplan.key: $(TOP_RESULTS)/1_synth.odb FORCE
	@$(call key,$(TOP_BUILD)/synth.key flow/qcu_top/floorplan.tcl flow/pins.tcl flow/qcu_top/pdn.tcl \
	  flow/scan_swap.tcl,$(TOP_DONT_USE))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan.key
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-floorplan

$(TOP_BUILD)/place.key: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@$(call key,$(TOP_BUILD)/floorplan.key flow/qcu_top/port_buffers.tcl flow/scan_stitch.tcl \
	  flow/place_post.tcl,)

$(TOP_RESULTS)/3_place.odb: $(TOP_BUILD)/place.key
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-place

$(TOP_BUILD)/cts.key: $(TOP_RESULTS)/3_place.odb FORCE
	@$(call key,$(TOP_BUILD)/place.key flow/qcu_top/clock.tcl flow/clock_pre.tcl flow/clock_post.tcl \
	  flow/qcu_top/level_balance.tcl,)

$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/cts.key
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-5_1_grt

$(TOP_BUILD)/route.key: $(TOP_RESULTS)/5_1_grt.odb FORCE
	@$(call key,$(TOP_BUILD)/cts.key flow/qcu_top/final_rc.tcl,)

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_BUILD)/route.key
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish

$(TOP_BUILD)/gds.key: $(TOP_RESULTS)/6_final.odb FORCE
	@$(call key,$(TOP_BUILD)/route.key $(TOP_PARTITION_GDS),$(PARTITION_RUN))

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/gds.key
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-gds

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-finish: $(TOP_RESULTS)/6_final.gds

# routed ECO
# a copy of the routed top in TOP_ECO_FROM is repaired by its extracted
# parasitics in two rounds, as the partitions are (flow/eco_timing.tcl). Its
# key, beside the folder that the recipe replaces, holds the content of the
# routed top that it starts from, of the partitions' views and of the flat
# lists that it is given, so a repeated call with the same inputs keeps it.
TOP_ECO_FROM ?=
TOP_ECO_FROM_DB = $(TOP_ECO_FROM)/orfs/results/asap7/qcu_top/base/6_final.odb
TOP_ECO_VIEW_FILES = $(if $(PARTITION_RUN),$(foreach block,qcu_slice qcu_hub, \
	$(addprefix $(BUILD)/$(block)/$(PARTITION_RUN)/views/$(block),.lef _slow.lib _fast.lib _typ.lib _latency.txt)))

$(TOP_BUILD).eco.key: FORCE
	@test -n "$(TOP_ECO_FROM)" && test "$(TOP_ECO_FROM)" != "$(TOP_BUILD)" && test -f $(TOP_ECO_FROM_DB) \
	  || { echo "top-eco: TOP_ECO_FROM must name another routed top"; exit 1; }
	@$(call key,$(TOP_ECO_FROM_DB) $(TOP_ECO_VIEW_FILES) $(TOP_PARTITION_GDS) $(QCU_ECO_CLOCK_ARRIVALS) \
	  $(QCU_ECO_HOLD_ENDPOINTS) flow/eco_timing.tcl flow/eco_round.sh flow/qcu_top/eco_clock.tcl constraints/qcu_top_func.sdc \
	  flow/qcu_top/config.mk,$(TOP_DONT_USE))

$(TOP_BUILD).eco.done: $(TOP_BUILD).eco.key
	rm -rf $(TOP_BUILD)
	cp -a $(TOP_ECO_FROM) $(TOP_BUILD)
	cp constraints/qcu_top_func.sdc $(TOP_RESULTS)/6_eco.sdc
	$(if $(PARTITION_RUN),cp $(foreach folder,$(TOP_PARTITION_VIEWS),$(folder)/*.lef $(folder)/*.lib $(folder)/*_latency.txt) $(TOP_BUILD)/views/)
	flow/eco_round.sh $(TOP_RESULTS)/6_eco.access \
	  $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" QCU_ECO_CLOCK_TCL=flow/qcu_top/eco_clock.tcl RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco run
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-6_report
	flow/eco_round.sh $(TOP_RESULTS)/6_eco2.access \
	  $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" QCU_ECO_CLOCK_TCL=flow/qcu_top/eco_clock.tcl RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco2 run
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-6_report do-gds
	touch $@

top-eco: $(TOP_BUILD).eco.done

top-report: top-place
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_report run

top-image: top-place
	QT_QPA_PLATFORM=offscreen QCU_TOP_DB=$(TOP_RESULTS)/3_place.odb QCU_IMAGE=$(TOP_BUILD)/qcu_top_placed.png \
	  openroad -exit -no_init -threads $(TOP_CORES) flow/qcu_top/image.tcl

top-sources: top-floorplan
	QCU_TOP_DB=$(TOP_RESULTS)/2_floorplan.odb QCU_TOP_SOURCES=$(TOP_BUILD)/power_sources.toml \
	  openroad -exit -no_init -threads $(TOP_CORES) flow/qcu_top/bump_sources.tcl

TOP_SIGNOFF ?= signoff/qcu_top.toml

top-early: top-place
	signoff run $(TOP_SIGNOFF) -j $(TOP_CORES) --early $(TOP_RESULTS)/3_place.odb --out $(TOP_BUILD)/early

top-clean:
	rm -rf $(TOP_ORFS)
