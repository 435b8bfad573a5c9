# OpenROAD-flow-scripts design configuration, used for synthesis only

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = souris_mrtt
export DESIGN_NICKNAME = souris_mrtt
export PLATFORM = asap7

# sources
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/souris_mrtt_func.sdc
export SYNTH_HDL_FRONTEND = slang

# the SRAMs stay black boxes with the platform's abstract and typical Liberty
MACRO_NAMES = fakeram_256x64 fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# libraries: LVT gives the flops and clock buffers, SLVT only where ABC needs speed
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# mapping for 1.0625 GHz at the slow corner
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# unit hierarchy kept in instance names for the floorplan's queries
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
