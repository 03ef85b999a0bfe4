FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# DESIGN
export PLATFORM    = asap7
export DESIGN_NAME = rhea_ess
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/rhea_pkg.sv \
                       $(filter-out %/rhea_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))) \
                       $(EXTRA_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rhea_ess.sdc

# MACROS
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT. SLVT is kept under a quarter of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
