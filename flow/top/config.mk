# Top level synthesis
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = edec_top
export DESIGN_NICKNAME = edec_top
export PLATFORM = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.v)) $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/edec_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Hardened partition, by its views of record
export ADDITIONAL_LEFS = $(PROJECT_DIR)/views/edec_part/edec_part.lef
export ADDITIONAL_LIBS = $(PROJECT_DIR)/views/edec_part/edec_part_slow.lib

# Mapping at the slow corner, LVT first for flops and the clock tree
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep units as modules, so their cell counts show
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Clock gates
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 8
