# Own checks after sign-off: flat timing, layout figures, IR maps

CHECKS := build/checks
# A flat session takes about 10 GB. At four a time, two of the six were
# killed for memory beside a routing run, and wrote no result.
CHECK_JOBS ?= 2
CHECK_TIMEOUT ?= 3600
CHECK_PYTHON ?= $(PYTHON_EXE)
PART_SIGNOFF ?= build/signoff/edec_part
TOP_SIGNOFF ?= build/signoff/edec_top

.PHONY: flat-timing flat-timing-placed flat-timing-bad layout-figures layout-figures-bad ir-maps ir-maps-bad

# Flat timing
# Each mode and corner is a session of its own. The SPEF and SDC names take
# @corner@ and @mode@.
FLAT_MODES ?= func func_iso shift
FLAT_CORNERS ?= SS FF
FLAT_DIR ?= $(CHECKS)/flat
FLAT_SUMMARY ?= $(CHECKS)/flat_timing.txt
export FLAT_PART_NETLIST ?= $(PART_SIGNOFF)/layout/final.v
export FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
export FLAT_PART_SPEF ?= $(PART_SIGNOFF)/parasitics/@corner@.spef
export FLAT_TOP_SPEF ?= $(TOP_SIGNOFF)/parasitics/@corner@.spef
export FLAT_SDC ?= constraints/edec_top_@mode@.sdc
# The top's effective constraints of each mode and corner, as its sign-off
# wrote them, for the reference register of the port budgets
export FLAT_REFERENCE_SDC ?= $(TOP_SIGNOFF)/timing/@mode@/@corner@/effective.sdc
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

flat-timing:
	@echo "flat-timing: $(words $(FLAT_SESSIONS)) sessions, $(CHECK_JOBS) at a time, in $(FLAT_DIR)"
	@rm -rf $(FLAT_DIR)
	@$(MAKE) --no-print-directory -j$(CHECK_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS)) || true
	@tclsh scripts/flat_summary.tcl $(FLAT_SUMMARY) $(addprefix $(FLAT_DIR)/,$(FLAT_SESSIONS))

# One session; its failure is read from its result by the summary
flat-session-%:
	@mkdir -p $(FLAT_DIR)/$*
	@FLAT_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
		FLAT_DIR=$(FLAT_DIR)/$* timeout $(CHECK_TIMEOUT) sta -no_splash -exit scripts/flat_timing.tcl 2>&1 \
		| tee $(FLAT_DIR)/$*/flat.log || true

# Preview on the placed databases: estimated parasitics, ideal clocks
PLACED_DIR := $(CHECKS)/placed
flat-timing-placed:
	@mkdir -p $(PLACED_DIR)
	@for level in part top; do \
		echo "flat-timing-placed: estimating parasitics of build/flow/$$level/8_place.odb"; \
		LEVEL=$$level ESTIMATE_DB=build/flow/$$level/8_place.odb ESTIMATE_DIR=$(PLACED_DIR) \
			openroad -exit -no_splash -threads $(CHECK_JOBS) scripts/flat_estimate.tcl \
			> $(PLACED_DIR)/estimate_$$level.log 2>&1 || { echo "flat-timing-placed: FAIL, see $(PLACED_DIR)/estimate_$$level.log"; exit 1; }; \
	done
	@FLAT_CLOCKS=ideal $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(PLACED_DIR)/flat \
		FLAT_SUMMARY=$(PLACED_DIR)/flat_timing.txt \
		FLAT_PART_NETLIST=$(PLACED_DIR)/edec_part.v FLAT_TOP_NETLIST=$(PLACED_DIR)/edec_top.v \
		FLAT_PART_SPEF=$(PLACED_DIR)/edec_part.spef FLAT_TOP_SPEF=$(PLACED_DIR)/edec_top.spef

# Must fail: a missing partition SPEF, the core clock cut to 500 ps, the
# top's effective constraints without a reference register, and scan_en
# held high in func, where the scan inputs' false path is then unproven
BAD_DIR := $(CHECKS)/bad
flat-timing-bad:
	@mkdir -p $(BAD_DIR)/scan_en
	@echo "flat-timing-bad: a missing SPEF must fail"
	@! $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_DIR=$(BAD_DIR)/flat_spef \
		FLAT_SUMMARY=$(BAD_DIR)/flat_spef.txt FLAT_PART_SPEF=$(BAD_DIR)/missing.spef
	@echo "flat-timing-bad: a 500 ps clock must fail"
	@sed 's/-period 1000 /-period 500 /' constraints/edec_top_func.sdc > $(BAD_DIR)/edec_top_func.sdc
	@! $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_DIR=$(BAD_DIR)/flat_period \
		FLAT_SUMMARY=$(BAD_DIR)/flat_period.txt FLAT_SDC=$(BAD_DIR)/edec_top_@mode@.sdc
	@echo "flat-timing-bad: a missing reference register must fail"
	@grep -v reference_pin $(TOP_SIGNOFF)/timing/func/SS/effective.sdc > $(BAD_DIR)/effective.sdc
	@! $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_DIR=$(BAD_DIR)/flat_reference \
		FLAT_SUMMARY=$(BAD_DIR)/flat_reference.txt FLAT_REFERENCE_SDC=$(BAD_DIR)/effective.sdc
	@echo "flat-timing-bad: scan_en held high in func must fail the scan inputs' false path"
	@sed 's/set_case_analysis 0 \[get_ports scan_en\]/set_case_analysis 1 [get_ports scan_en]/' constraints/edec_top_func.sdc > $(BAD_DIR)/scan_en/edec_top_func.sdc
	@! $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_DIR=$(BAD_DIR)/flat_scan_en \
		FLAT_SUMMARY=$(BAD_DIR)/flat_scan_en.txt FLAT_SDC=$(BAD_DIR)/scan_en/edec_top_@mode@.sdc
	@echo "flat-timing-bad: PASS, all four failed"

# Layout figures of each level
# The names take @level@ (part, top) and @corner@.
LAYOUT_DB ?= build/flow/@level@/final.odb
LAYOUT_SPEF ?= build/flow/@level@/final.spef
LAYOUT_SDC ?= constraints/edec_@level@_func.sdc
LAYOUT_SLVT_MAX_PCT ?= 28
LAYOUT_OUT ?= $(CHECKS)
export LAYOUT_DB LAYOUT_SPEF LAYOUT_SDC

layout-figures:
	@status=0; \
	for level in part top; do \
		$(MAKE) --no-print-directory layout-figures-$$level || status=1; \
	done; \
	exit $$status

layout-figures-%:
	@mkdir -p $(LAYOUT_OUT)/layout
	@for corner in SS FF; do \
		LAYOUT_LEVEL=$* LAYOUT_CORNER=$$corner LAYOUT_DIR=$(LAYOUT_OUT)/layout timeout $(CHECK_TIMEOUT) \
			openroad -exit -no_splash -threads $(CHECK_JOBS) scripts/layout_figures.tcl 2>&1 \
			| tee $(LAYOUT_OUT)/layout/$*_$$corner.log || true; \
	done
	@tclsh scripts/layout_table.tcl $* $(LAYOUT_SLVT_MAX_PCT) $(LAYOUT_OUT)/layout_figures_$*.txt

# Must fail: the partition against a 1% SLVT bar
layout-figures-bad:
	@echo "layout-figures-bad: a 1% SLVT bar must fail"
	@! $(MAKE) --no-print-directory layout-figures-part LAYOUT_SLVT_MAX_PCT=1 LAYOUT_OUT=$(BAD_DIR)
	@echo "layout-figures-bad: PASS, it failed"

# IR-drop maps of each rail
# Drop counts from the supply of the power corner (TT, 0.70 V), which
# sign-off's power and IR checks use.
IR_SUPPLY_V ?= 0.70
IR_GROUND_NETS ?= VSS
IR_PART_NETS ?= VDD VSS
IR_TOP_NETS ?= VDD VDD_SW VSS
# Drop limits of each level in percent, derived in the specification
IR_PART_LIMIT ?= 0.5
IR_TOP_LIMIT ?= 1.9
IR_MAPS = $(CHECK_PYTHON) scripts/ir_maps.py --supply $(IR_SUPPLY_V) --ground $(IR_GROUND_NETS) --out $(CHECKS)
# Both levels' drops together at 1.25 times the power, against 3%. The
# partitions on VDD_SW run on their own VDD.
IR_SUM_SCALE ?= 1.25
IR_SUM_BUDGET ?= 3.0
IR_SUM_NETS ?= VDD VDD_SW=VDD VSS
IR_SUM = $(CHECK_PYTHON) scripts/ir_sum.py --scale $(IR_SUM_SCALE) --budget $(IR_SUM_BUDGET) --nets $(IR_SUM_NETS)

# The top's maps draw the solution of make ir-spread, which must have run
# after sign-off. Sign-off draws each partition's whole current at one
# node, and that node would be the worst of every map. Without ir-spread's
# files, or with files older than sign-off's layout, the top's maps fail.
ir-maps:
	@status=0; \
	$(IR_MAPS) --level part --limit $(IR_PART_LIMIT) --signoff $(PART_SIGNOFF) --nets $(IR_PART_NETS) || status=1; \
	$(IR_MAPS) --level top --limit $(IR_TOP_LIMIT) --signoff $(TOP_SIGNOFF) --voltages $(IR_SPREAD_DIR) \
		--nets $(IR_TOP_NETS) || status=1; \
	$(IR_SUM) --part $(CHECKS)/ir_part_worst.tsv --top $(CHECKS)/ir_top_worst.tsv || status=1; \
	if [ $$status = 0 ]; then echo "ir-maps: PASS"; else echo "ir-maps: FAIL"; fi; \
	exit $$status

# Must fail: a voltage file without its Voltage column, a partition drop
# over its limit, then a top solution over its limit, one below 0 V on VSS,
# one missing and one older than the layout, and a sum of both levels over
# the budget, with a rail missing or a line unreadable
IR_MAPS_BAD = $(CHECK_PYTHON) scripts/ir_maps.py --supply $(IR_SUPPLY_V) --ground $(IR_GROUND_NETS) --out $(BAD_DIR)
ir-maps-bad:
	@mkdir -p $(BAD_DIR)/ir_signoff/ir $(BAD_DIR)/ir_signoff/layout $(BAD_DIR)/ir_spread_maps
	@printf 'Instance,Terminal,Layer,X location,Y location\nu_cell,VDD,M1,1.0,2.0\n' \
		> $(BAD_DIR)/ir_signoff/ir/VDD.voltage.csv
	@echo "ir-maps-bad: a voltage file without a Voltage column must fail"
	@! $(IR_MAPS_BAD) --limit $(IR_PART_LIMIT) --level part --signoff $(BAD_DIR)/ir_signoff --nets VDD
	@printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu_cell,VDD,M1,1.0,2.0,0.69\nu_other,VDD,M1,3.0,4.0,0.60\n' \
		> $(BAD_DIR)/ir_signoff/ir/VDD.voltage.csv
	@echo "ir-maps-bad: a drop of 14% against the partition's 0.5% must fail"
	@! $(IR_MAPS_BAD) --limit $(IR_PART_LIMIT) --level part --signoff $(BAD_DIR)/ir_signoff --nets VDD
	@printf 'VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 10000 ) ;\n' \
		> $(BAD_DIR)/ir_signoff/layout/final.def
	@printf 'Instance,Node,Layer,X location,Y location,Voltage\nu_cell,ITermNode_M1_1000_2000,M1,1.0,2.0,0.69\nu_part0,Node_M6_3000_4000,M6,3.0,4.0,0.60\n' \
		> $(BAD_DIR)/ir_spread_maps/VDD.spread_voltage.csv
	@echo "ir-maps-bad: a top solution 14% down against the top's 1.9% must fail"
	@! $(IR_MAPS_BAD) --limit $(IR_TOP_LIMIT) --level top --signoff $(BAD_DIR)/ir_signoff \
		--voltages $(BAD_DIR)/ir_spread_maps --nets VDD | tee $(BAD_DIR)/ir_maps_spread.log
	@grep -q '^ir top VDD: FAIL .* over the limit' $(BAD_DIR)/ir_maps_spread.log
	@printf 'Instance,Node,Layer,X location,Y location,Voltage\nu_cell,ITermNode_M1_1000_2000,M1,1.0,2.0,-0.0101\n' \
		> $(BAD_DIR)/ir_spread_maps/VSS.spread_voltage.csv
	@echo "ir-maps-bad: a VSS solution below 0 V must fail"
	@! $(IR_MAPS_BAD) --limit $(IR_TOP_LIMIT) --level top --signoff $(BAD_DIR)/ir_signoff \
		--voltages $(BAD_DIR)/ir_spread_maps --nets VSS | tee $(BAD_DIR)/ir_maps_spread.log
	@grep -q '^ir top VSS: FAIL .* below 0 V' $(BAD_DIR)/ir_maps_spread.log
	@rm $(BAD_DIR)/ir_spread_maps/VSS.spread_voltage.csv
	@echo "ir-maps-bad: a missing top solution must fail"
	@! $(IR_MAPS_BAD) --limit $(IR_TOP_LIMIT) --level top --signoff $(BAD_DIR)/ir_signoff \
		--voltages $(BAD_DIR)/ir_spread_maps --nets VSS | tee $(BAD_DIR)/ir_maps_spread.log
	@grep -q '^ir top VSS: FAIL .* does not exist' $(BAD_DIR)/ir_maps_spread.log
	@printf 'Instance,Node,Layer,X location,Y location,Voltage\nu_cell,ITermNode_M1_1000_2000,M1,1.0,2.0,0.6995\n' \
		> $(BAD_DIR)/ir_spread_maps/VDD.spread_voltage.csv
	@touch -d '1 hour ago' $(BAD_DIR)/ir_spread_maps/VDD.spread_voltage.csv
	@echo "ir-maps-bad: a top solution older than the layout must fail"
	@! $(IR_MAPS_BAD) --limit $(IR_TOP_LIMIT) --level top --signoff $(BAD_DIR)/ir_signoff \
		--voltages $(BAD_DIR)/ir_spread_maps --nets VDD | tee $(BAD_DIR)/ir_maps_spread.log
	@grep -q '^ir top VDD: FAIL .* is older than' $(BAD_DIR)/ir_maps_spread.log
	@printf 'VDD\t0.5000\nVSS\t0.4000\n' > $(BAD_DIR)/ir_part_worst.tsv
	@printf 'VDD\t1.9500\nVDD_SW\t1.8000\nVSS\t1.5000\n' > $(BAD_DIR)/ir_top_worst.tsv
	@echo "ir-maps-bad: VDD at 1.95% and 0.5%, 3.06% at 1.25 times the power, must fail the 3% budget"
	@! $(IR_SUM) --part $(BAD_DIR)/ir_part_worst.tsv --top $(BAD_DIR)/ir_top_worst.tsv | tee $(BAD_DIR)/ir_sum.log
	@grep -q '^ir sum VDD: .*: FAIL' $(BAD_DIR)/ir_sum.log
	@printf 'VDD\t1.0000\nVSS\t1.0000\n' > $(BAD_DIR)/ir_top_worst.tsv
	@echo "ir-maps-bad: a rail missing at the top must fail"
	@! $(IR_SUM) --part $(BAD_DIR)/ir_part_worst.tsv --top $(BAD_DIR)/ir_top_worst.tsv | tee $(BAD_DIR)/ir_sum.log
	@grep -q '^ir sum VDD_SW: FAIL no worst drop' $(BAD_DIR)/ir_sum.log
	@printf 'VDD 1.0\n' > $(BAD_DIR)/ir_top_worst.tsv
	@echo "ir-maps-bad: an unreadable line must fail"
	@! $(IR_SUM) --part $(BAD_DIR)/ir_part_worst.tsv --top $(BAD_DIR)/ir_top_worst.tsv | tee $(BAD_DIR)/ir_sum.log
	@grep -q '^ir sum: FAIL .*cannot read' $(BAD_DIR)/ir_sum.log
	@echo "ir-maps-bad: PASS, each failed"
