export DESIGN_NAME = qcu_top
export DESIGN_NICKNAME = qcu_top
export PLATFORM = asap7

TOP_BUILD ?= build/topflow

# partition views: stand-ins until the partition flows deliver abstracts
SLICE_LEF ?= $(TOP_BUILD)/views/qcu_slice.lef
SLICE_SLOW_LIB ?= $(TOP_BUILD)/views/qcu_slice_slow.lib
SLICE_FAST_LIB ?= $(TOP_BUILD)/views/qcu_slice_fast.lib
HUB_LEF ?= $(TOP_BUILD)/views/qcu_hub.lef
HUB_SLOW_LIB ?= $(TOP_BUILD)/views/qcu_hub_slow.lib
HUB_FAST_LIB ?= $(TOP_BUILD)/views/qcu_hub_fast.lib

# sources
export VERILOG_FILES = rtl/qcu_pkg.sv rtl/qcu_sync.sv rtl/qcu_clock_gate.sv rtl/qcu_rf_128x64.sv \
  $(sort $(wildcard rtl/top/*.sv)) $(TOP_BUILD)/shells/qcu_hub.v $(TOP_BUILD)/shells/qcu_slice.v
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/qcu_top_func.sdc

# macros
ROB_BANK_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(ROB_BANK_DIR)/lef/fakeregfile_128x64.lef $(SLICE_LEF) $(HUB_LEF)
BANK_LIB = $(ROB_BANK_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(BANK_LIB) $(SLICE_SLOW_LIB) $(HUB_SLOW_LIB)
PORT_DRIVER_LIB = $(ROB_BANK_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB) $(SLICE_SLOW_LIB) $(HUB_SLOW_LIB) $(call PORT_DRIVER_LIB,SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB) $(SLICE_FAST_LIB) $(HUB_FAST_LIB) $(call PORT_DRIVER_LIB,FF)
# the partitions' layouts go into the top's GDS. the memory models have no
# layout, and the stand-in views of an early top have none either.
PARTITION_RUN ?=
SLICE_GDS ?= $(if $(PARTITION_RUN),build/flow/qcu_slice/$(PARTITION_RUN)/results/6_final.gds)
HUB_GDS ?= $(if $(PARTITION_RUN),build/flow/qcu_hub/$(PARTITION_RUN)/results/6_final.gds)
export ADDITIONAL_GDS = $(SLICE_GDS) $(HUB_GDS)
export GDS_ALLOW_EMPTY = $(if $(PARTITION_RUN),fake.*,fake.*|qcu_slice|qcu_hub)

# synthesis
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 900
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# floorplan
SLICE_SIZE := $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(SLICE_LEF) 2>/dev/null)
HUB_SIZE := $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(HUB_LEF) 2>/dev/null)
DIE_WIDTH := $(shell echo $(SLICE_SIZE) | awk '{printf "%.3f", 4 + $$1 + 12 + $$1 + 4}')
DIE_HEIGHT := $(shell echo $(SLICE_SIZE) $(HUB_SIZE) | awk '{printf "%.3f", 6 + $$2 + 4 + $$4 + 4 + $$2 + 6}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0.54 0.54 $(shell echo $(DIE_WIDTH) $(DIE_HEIGHT) | awk '{printf "%.3f %.3f", $$1 - 0.54, $$2 - 0.54}')
export FOOTPRINT_TCL = flow/qcu_top/floorplan.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = flow/qcu_top/pdn.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_PLACE_TCL = flow/qcu_top/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = flow/place_post.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/qcu_top/clock.tcl
export POST_CTS_TCL = flow/clock_post.tcl
export QCU_LEVEL_BALANCE_TCL = flow/qcu_top/level_balance.tcl
export QCU_PARTITION_LATENCY = qcu_slice $(shell cat $(dir $(SLICE_LEF))qcu_slice_latency.txt 2>/dev/null) \
  qcu_hub $(shell cat $(dir $(HUB_LEF))qcu_hub_latency.txt 2>/dev/null)
# a shift path to the next flop on the same leaf has about 11 ps of hold slack
# at FF. paths across a partition edge are repaired again by the top's ECO
# from flat timing, which the partitions' views cannot give.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20
export QCU_SDC = constraints/qcu_top_func.sdc

# routing
# the spine's channels need more rip-up rounds than the stock 30: a trial on
# the first top cleared its overflow after 23 extra rounds
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export PRE_FINAL_REPORT_TCL = flow/qcu_top/final_rc.tcl
