# Physical flow through placement, run from the project's root:
#   make -f flow/Makefile part-place top-place part-check

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
# Thread counts are pinned, since the router's result depends on them.
# Synthesis keeps its own count, so that a change of the others leaves the
# netlists as they were.
THREADS := 8
PART_THREADS := 14
TOP_THREADS := 12
OPENROAD = openroad -exit -no_splash -threads $(if $(findstring /top/,$@),$(TOP_THREADS),$(PART_THREADS))

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

PART_RTL := $(sort $(wildcard rtl/part/*.v rtl/lib/*.v))
TOP_RTL := $(sort $(wildcard rtl/top/*.v rtl/lib/*.v))
PART_SDC := $(wildcard constraints/edec_part_*.sdc)
TOP_SDC := $(wildcard constraints/edec_top_*.sdc)

.PHONY: part-synth part-place part-route part-gds part-views part-views-check part-views-record part-check top-synth top-place top-route top-gds top-views handoff clean
part-synth: $(BUILD)/part/synth.v
part-place: $(BUILD)/part/8_place.odb
part-views: $(BUILD)/part/views.done
part-views-check: $(BUILD)/part/views.checked
part-check: $(BUILD)/part/8_place.odb
	LEVEL=part CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl
top-synth: $(BUILD)/top/synth.v
top-place: $(BUILD)/top/8_place.odb
part-route: $(BUILD)/part/final.odb
part-gds: $(BUILD)/part/final.gds
top-route: $(BUILD)/top/final.odb
top-gds: $(BUILD)/top/final.gds
top-views: $(BUILD)/top/views.done

# The top reads the routed partition's views of record from synthesis on:
# its abstract, its Liberty and its registers' mean clock arrival per
# corner. They are set ahead of the rules that name them, since make
# expands a rule's prerequisites as it reads the rule. Only the top's GDS waits for the rebuilt partition, whose views
# must equal the record.
RECORD_VIEWS := views/edec_part
PART_VIEWS := $(RECORD_VIEWS)/edec_part.lef \
	$(foreach corner,slow typical fast,$(RECORD_VIEWS)/edec_part_$(corner).lib $(RECORD_VIEWS)/edec_part_$(corner).clock)

# Synthesis
$(BUILD)/part/synth.v: flow/part/config.mk flow/synth.tcl $(PART_RTL) $(PART_SDC)
	mkdir -p $(@D)
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/part/orfs \
		do-yosys-canonicalize do-yosys > $(@D)/synth.log 2>&1
	cp $(BUILD)/part/orfs/results/asap7/edec_part/base/1_2_yosys.v $@

$(BUILD)/top/synth.v: flow/top/config.mk flow/synth.tcl $(TOP_RTL) $(TOP_SDC) $(PART_VIEWS)
	mkdir -p $(@D)
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/top/orfs \
		do-yosys-canonicalize do-yosys > $(@D)/synth.log 2>&1
	cp $(BUILD)/top/orfs/results/asap7/edec_top/base/1_2_yosys.v $@

# Stages after synthesis, each from the database of the one before. A
# stage whose inputs were rebuilt with the same content is kept.
COMMON := flow/load.tcl flow/test_inputs.tcl flow/report.tcl
STAGE = flow/run_stage.sh $@ $(basename $@).log $^ -- env LEVEL=$(notdir $(@D)) $(OPENROAD)
define stages
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/synth.v flow/$(1)/floorplan.tcl flow/$(1)/settings.tcl $(COMMON)
	$$(STAGE) flow/$(1)/floorplan.tcl
$(BUILD)/$(1)/2_scan.odb: $(BUILD)/$(1)/1_floorplan.odb flow/scan.tcl flow/$(1)/settings.tcl $(COMMON)
	$$(STAGE) flow/scan.tcl
$(BUILD)/$(1)/3_macros.odb: $(BUILD)/$(1)/2_scan.odb flow/$(1)/macros.tcl flow/$(1)/settings.tcl $(COMMON)
	$$(STAGE) flow/$(1)/macros.tcl
$(BUILD)/$(1)/4_pins.odb: $(BUILD)/$(1)/3_macros.odb flow/$(1)/pins.tcl flow/spread_pins.tcl flow/$(1)/settings.tcl $(COMMON)
	$$(STAGE) flow/$(1)/pins.tcl
$(BUILD)/$(1)/5_taps.odb: $(BUILD)/$(1)/4_pins.odb flow/taps.tcl flow/$(1)/settings.tcl $(COMMON)
	$$(STAGE) flow/taps.tcl
$(BUILD)/$(1)/6_pdn.odb: $(BUILD)/$(1)/5_taps.odb flow/$(1)/pdn.tcl flow/$(1)/settings.tcl $(COMMON)
	$$(STAGE) flow/$(1)/pdn.tcl
$(BUILD)/$(1)/8_place.odb: $(BUILD)/$(1)/6_pdn.odb flow/place.tcl flow/stitch.tcl flow/$(1)/settings.tcl $(COMMON)
	$$(STAGE) flow/place.tcl
$(BUILD)/$(1)/9_cts.odb: $(BUILD)/$(1)/8_place.odb flow/cts.tcl flow/$(1)/clock.tcl flow/report.tcl flow/$(1)/settings.tcl $(COMMON)
	$$(STAGE) flow/cts.tcl
$(BUILD)/$(1)/10_grt.odb: $(BUILD)/$(1)/9_cts.odb flow/grt.tcl flow/$(1)/settings.tcl $(COMMON)
	$$(STAGE) flow/grt.tcl
$(BUILD)/$(1)/11_route.odb: $(BUILD)/$(1)/10_grt.odb flow/route.tcl flow/$(1)/settings.tcl $(COMMON)
	flock $(BUILD)/route.lock $$(STAGE) flow/route.tcl
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/11_route.odb flow/final.tcl flow/$(1)/settings.tcl $(COMMON)
	$$(STAGE) flow/final.tcl
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.sh
	flow/run_stage.sh $$@ $(BUILD)/$(1)/gds.log $$^ -- flow/gds.sh $(BUILD)/$(1) edec_$(1) $(2)
endef
$(eval $(call stages,part))
$(eval $(call stages,top,$(BUILD)/part/final.gds))
$(BUILD)/top/final.gds: $(BUILD)/part/final.gds $(BUILD)/part/views.checked
$(BUILD)/top/8_place.odb: flow/top/stages.tcl flow/top/partition_clock.tcl
$(BUILD)/top/9_cts.odb: flow/top/partition_clock.tcl
$(foreach stage,10_grt 12_eco 13_eco 14_eco 15_eco,$(BUILD)/top/$(stage).odb): flow/top/cross_guides.tcl

# Every stage reads them, so their content is among each stage's inputs
$(foreach stage,1_floorplan 2_scan 3_macros 4_pins 5_taps 6_pdn 8_place 9_cts 10_grt 11_route 12_eco final,\
	$(BUILD)/top/$(stage).odb): $(PART_VIEWS)

# Every stage reads its level's constraints as well
$(foreach stage,1_floorplan 2_scan 3_macros 4_pins 5_taps 6_pdn 8_place 9_cts 10_grt 11_route 12_eco 13_eco 14_eco 15_eco final,\
	$(BUILD)/top/$(stage).odb): $(TOP_SDC)
$(foreach stage,1_floorplan 2_scan 3_macros 4_pins 5_taps 6_pdn 8_place 9_cts 10_grt 11_route 12_eco 13_eco 14_eco 15_eco final,\
	$(BUILD)/part/$(stage).odb): $(PART_SDC)

# Timing ECO on each routed level in rounds, each on the routed result of
# the one before; the final stage reads the last (eco_database in the
# level's settings)
$(BUILD)/part/12_eco.odb: $(BUILD)/part/11_route.odb flow/eco.tcl flow/part/settings.tcl $(COMMON)
	flow/run_stage.sh $@ $(basename $@).log $^ -- env LEVEL=part ECO_INPUT=11_route.odb ECO_OUTPUT=12_eco.odb $(OPENROAD) flow/eco.tcl
$(BUILD)/part/13_eco.odb: $(BUILD)/part/12_eco.odb flow/eco.tcl flow/part/settings.tcl $(COMMON)
	flow/run_stage.sh $@ $(basename $@).log $^ -- env LEVEL=part ECO_INPUT=12_eco.odb ECO_OUTPUT=13_eco.odb $(OPENROAD) flow/eco.tcl
$(BUILD)/part/14_eco.odb: $(BUILD)/part/13_eco.odb flow/eco.tcl flow/part/settings.tcl $(COMMON)
	flow/run_stage.sh $@ $(basename $@).log $^ -- env LEVEL=part ECO_INPUT=13_eco.odb ECO_OUTPUT=14_eco.odb $(OPENROAD) flow/eco.tcl
$(BUILD)/part/final.odb: $(BUILD)/part/14_eco.odb

# The top's, four rounds
$(BUILD)/top/12_eco.odb: $(BUILD)/top/11_route.odb flow/eco.tcl flow/top/settings.tcl $(COMMON)
	flow/run_stage.sh $@ $(basename $@).log $^ -- env LEVEL=top ECO_INPUT=11_route.odb ECO_OUTPUT=12_eco.odb $(OPENROAD) flow/eco.tcl
$(BUILD)/top/13_eco.odb: $(BUILD)/top/12_eco.odb flow/eco.tcl flow/top/settings.tcl $(COMMON)
	flow/run_stage.sh $@ $(basename $@).log $^ -- env LEVEL=top ECO_INPUT=12_eco.odb ECO_OUTPUT=13_eco.odb $(OPENROAD) flow/eco.tcl
$(BUILD)/top/14_eco.odb: $(BUILD)/top/13_eco.odb flow/eco.tcl flow/top/settings.tcl $(COMMON)
	flow/run_stage.sh $@ $(basename $@).log $^ -- env LEVEL=top ECO_INPUT=13_eco.odb ECO_OUTPUT=14_eco.odb $(OPENROAD) flow/eco.tcl
$(BUILD)/top/15_eco.odb: $(BUILD)/top/14_eco.odb flow/eco.tcl flow/top/settings.tcl $(COMMON)
	flow/run_stage.sh $@ $(basename $@).log $^ -- env LEVEL=top ECO_INPUT=14_eco.odb ECO_OUTPUT=15_eco.odb $(OPENROAD) flow/eco.tcl
$(BUILD)/top/final.odb: $(BUILD)/top/15_eco.odb

# Views of each routed level: abstract LEF, Liberty one corner a session
# from the extracted routing, and for the top the flat SDC of each mode
$(BUILD)/part/views.done: $(BUILD)/part/final.odb flow/views.tcl flow/views.sh flow/part/settings.tcl $(COMMON)
	flow/run_stage.sh $@ $(BUILD)/part/views.log $^ -- flow/views.sh part "$(OPENROAD)"
$(BUILD)/top/views.done: $(BUILD)/top/final.odb flow/views.tcl flow/views.sh flow/top/settings.tcl $(COMMON) $(TOP_SDC)
	flow/run_stage.sh $@ $(BUILD)/top/views.log $^ -- flow/views.sh top "$(OPENROAD)" func func_iso shift

# Compare the rebuilt partition's views with the record, or make them the
# record after a change of the partition
$(BUILD)/part/views.checked: $(BUILD)/part/views.done $(PART_VIEWS) scripts/check_views.sh
	scripts/check_views.sh $(BUILD)/part $(RECORD_VIEWS)
	touch $@
part-views-record: $(BUILD)/part/views.done
	mkdir -p $(RECORD_VIEWS)
	cp $(subst $(RECORD_VIEWS),$(BUILD)/part,$(PART_VIEWS)) $(RECORD_VIEWS)/

# Hand-off set of both levels
# The partition's views carry no SDC, so its modes are written here. The
# script fails when a view, or a result of the isolation and IR checks, is
# missing.
HANDOFF := build/handoff
handoff: $(BUILD)/part/views.done $(BUILD)/part/final.gds $(BUILD)/top/views.done $(BUILD)/top/final.gds \
		$(PART_SDC) views/edec_top.upf scripts/handoff.sh
	for mode in func shift; do \
		LEVEL=part VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl > $(BUILD)/part/views_$$mode.log 2>&1 || exit 1; \
	done
	scripts/handoff.sh $(BUILD) $(HANDOFF)

clean:
	rm -rf $(BUILD)/part $(BUILD)/top
