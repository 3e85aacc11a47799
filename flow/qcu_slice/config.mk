export DESIGN_NAME = qcu_slice
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
include flow/qcu_slice/sources.mk
export VERILOG_FILES = $(QCU_SLICE_RTL)
export SDC_FILE = constraints/qcu_slice.sdc

# libraries
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

include flow/qcu_slice/layout.mk
