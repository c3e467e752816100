# Physical flow through placement, run from the project's root:
#   make -f flow/Makefile part-place top-place part-check

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
THREADS := 4
OPENROAD := openroad -exit -no_splash -threads $(THREADS)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

PART_RTL := $(sort $(wildcard rtl/part/*.v rtl/lib/*.v))
TOP_RTL := $(sort $(wildcard rtl/top/*.v rtl/lib/*.v))
PART_SDC := $(wildcard constraints/edec_part_*.sdc)
TOP_SDC := $(wildcard constraints/edec_top_*.sdc)

.PHONY: part-synth part-place part-views part-check top-synth top-place clean
part-synth: $(BUILD)/part/synth.v
part-place: $(BUILD)/part/8_place.odb
part-views: $(BUILD)/part/views.done
part-check: $(BUILD)/part/8_place.odb
	LEVEL=part CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl
top-synth: $(BUILD)/top/synth.v
top-place: $(BUILD)/top/8_place.odb

# Synthesis
$(BUILD)/part/synth.v: flow/part/config.mk flow/synth.tcl $(PART_RTL) $(PART_SDC)
	mkdir -p $(@D)
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/part/orfs \
		do-yosys-canonicalize do-yosys > $(@D)/synth.log 2>&1
	cp $(BUILD)/part/orfs/results/asap7/edec_part/base/1_2_yosys.v $@

$(BUILD)/top/synth.v: flow/top/config.mk flow/synth.tcl $(TOP_RTL) $(TOP_SDC) $(BUILD)/part/views.done
	mkdir -p $(@D)
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/top/orfs \
		do-yosys-canonicalize do-yosys > $(@D)/synth.log 2>&1
	cp $(BUILD)/top/orfs/results/asap7/edec_top/base/1_2_yosys.v $@

# Stages after synthesis, each from the database of the one before
define stages
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/synth.v flow/$(1)/floorplan.tcl flow/$(1)/settings.tcl flow/load.tcl
	LEVEL=$(1) $(OPENROAD) flow/$(1)/floorplan.tcl 2>&1 | tee $(BUILD)/$(1)/1_floorplan.log
$(BUILD)/$(1)/2_scan.odb: $(BUILD)/$(1)/1_floorplan.odb flow/scan.tcl
	LEVEL=$(1) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/$(1)/2_scan.log
$(BUILD)/$(1)/3_macros.odb: $(BUILD)/$(1)/2_scan.odb flow/$(1)/macros.tcl
	LEVEL=$(1) $(OPENROAD) flow/$(1)/macros.tcl 2>&1 | tee $(BUILD)/$(1)/3_macros.log
$(BUILD)/$(1)/4_pins.odb: $(BUILD)/$(1)/3_macros.odb flow/$(1)/pins.tcl
	LEVEL=$(1) $(OPENROAD) flow/$(1)/pins.tcl 2>&1 | tee $(BUILD)/$(1)/4_pins.log
$(BUILD)/$(1)/5_taps.odb: $(BUILD)/$(1)/4_pins.odb flow/taps.tcl
	LEVEL=$(1) $(OPENROAD) flow/taps.tcl 2>&1 | tee $(BUILD)/$(1)/5_taps.log
$(BUILD)/$(1)/6_pdn.odb: $(BUILD)/$(1)/5_taps.odb flow/$(1)/pdn.tcl
	LEVEL=$(1) $(OPENROAD) flow/$(1)/pdn.tcl 2>&1 | tee $(BUILD)/$(1)/6_pdn.log
$(BUILD)/$(1)/8_place.odb: $(BUILD)/$(1)/6_pdn.odb flow/place.tcl flow/stitch.tcl
	LEVEL=$(1) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/$(1)/8_place.log
endef
$(eval $(call stages,part))
$(eval $(call stages,top))

# Partition views for the top: abstract LEF, and Liberty one corner a session
$(BUILD)/part/views.done: $(BUILD)/part/8_place.odb flow/part/views.tcl
	LEVEL=part $(OPENROAD) flow/part/views.tcl 2>&1 | tee $(BUILD)/part/views_lef.log
	LEVEL=part VIEW_CORNER=slow $(OPENROAD) flow/part/views.tcl 2>&1 | tee $(BUILD)/part/views_slow.log
	LEVEL=part VIEW_CORNER=typical $(OPENROAD) flow/part/views.tcl 2>&1 | tee $(BUILD)/part/views_typical.log
	LEVEL=part VIEW_CORNER=fast $(OPENROAD) flow/part/views.tcl 2>&1 | tee $(BUILD)/part/views_fast.log
	touch $@

clean:
	rm -rf $(BUILD)/part $(BUILD)/top
