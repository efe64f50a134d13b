DESIGN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = bitonto_itc
export PLATFORM = asap7

# sources
# the behavioural SRAM models in rtl/models stay out, since the macros are
# black boxes with the kit's LEF and Liberty.
export VERILOG_FILES = $(sort $(wildcard $(DESIGN_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DESIGN_ROOT)/constraints/flow.sdc
export ADDITIONAL_LEFS = $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# libraries
# the first threshold voltage named gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# mapping
# the stock adder map (FAx1, HAxp5) gives slow carry chains at this clock, so
# adders are left to ABC, which also skips its generic pass.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# hierarchy kept for reports by unit
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# later stages read both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
