# Lane partition synthesis
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = edec_part
export DESIGN_NICKNAME = edec_part
export PLATFORM = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/part/*.v)) $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/edec_part_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Mapping at the slow corner, LVT first for flops and the clock tree
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep units as modules, so their cell counts show
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_MEMORY_MAX_BITS = 8192

# Clock gates
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 8
