# Gate-level scan shift and reset simulations

GATES_TOP_NETLIST ?= build/flow/top/final.v
GATES_PART_NETLIST ?= build/flow/part/final.v
GATES_DIR := build/gates-scan
GATES_SEED ?= 1
PYTHON ?= python3
GATES_SRAMS := rtl/sim/fakeram7_64x256.v rtl/sim/fakeram_256x64.v

# Shift in Verilator, because Icarus needs more than 20 minutes for the
# 4,600 shift cycles
VERILATOR_FLAGS := --binary --timing --assert -j 4 --build-jobs 4 \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
	--x-initial unique --x-assign unique -CFLAGS -O1 --top-module scan_shift_tb

.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad
.PHONY: gates-scan-run gates-scan-bad-run gates-reset-run gates-reset-bad-run

# Check that the tools and netlists are present
define gates_inputs
	@for file in $(1); do \
	    test -f $$file || { echo "$(2): FAIL missing netlist $$file"; exit 1; }; \
	done
	@command -v $(3) > /dev/null || { echo "$(2): FAIL $(3) not found"; exit 1; }
endef

# Build the scan bench in $(1) from top netlist $(2) and run it
define scan_run
	@mkdir -p $(1)
	@rm -f $(1)/scan_shift.log
	@echo "$(3): cell models for $(2) and $(GATES_PART_NETLIST)"
	$(PYTHON) scripts/cell_models.py $(1)/cells.v $(2) $(GATES_PART_NETLIST)
	@echo "$(3): building with Verilator in $(1) (about 10 minutes)"
	@timeout 1200 verilator $(VERILATOR_FLAGS) -Mdir $(1)/obj -o scan_shift \
	    tb/gates/scan_shift_tb.sv $(1)/cells.v $(GATES_SRAMS) $(2) $(GATES_PART_NETLIST) \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "$(3): FAIL Verilator build"; exit 1; }
	@flops=$$(( $$(grep -cE '^\s*SDFHx' $(2)) + \
	    $$(grep -cE '^\s*edec_part\s' $(2)) * $$(grep -cE '^\s*SDFHx' $(GATES_PART_NETLIST)) )); \
	echo "$(3): running, $$flops scan flops in the netlists"; \
	timeout 900 $(1)/obj/scan_shift +seed=$(GATES_SEED) +scan_flops=$$flops \
	    +verilator+rand+reset+2 +verilator+seed+$(GATES_SEED) 2>&1 | tee $(1)/scan_shift.log; \
	grep -q '^scan_shift: PASS' $(1)/scan_shift.log
endef

# Shift through every chain of the top with all eight partitions
scan-sim:
	$(call gates_inputs,$(GATES_TOP_NETLIST) $(GATES_PART_NETLIST),scan-sim,verilator)
	@$(MAKE) --no-print-directory gates-scan-run && echo "scan-sim: PASS" || { echo "scan-sim: FAIL"; exit 1; }

gates-scan-run:
	$(call scan_run,$(GATES_DIR)/scan,$(GATES_TOP_NETLIST),scan-sim)

# Break one chain of the top and expect the shift to fail
scan-sim-bad:
	$(call gates_inputs,$(GATES_TOP_NETLIST) $(GATES_PART_NETLIST),scan-sim-bad,verilator)
	@mkdir -p $(GATES_DIR)/scan-bad
	$(PYTHON) tb/gates/scan_break.py $(GATES_TOP_NETLIST) $(GATES_DIR)/scan-bad/edec_top_broken.v
	@if $(MAKE) --no-print-directory gates-scan-bad-run; then \
	    echo "scan-sim-bad: FAIL the broken chain passed"; exit 1; \
	elif grep -q 'scan_shift: .*FAIL' $(GATES_DIR)/scan-bad/scan_shift.log; then \
	    echo "scan-sim-bad: the broken chain was caught"; \
	else \
	    echo "scan-sim-bad: FAIL the bench did not run"; exit 1; \
	fi
	@echo "scan-sim-bad: rerunning with 3 idle periods after each scan_en change"
	@timeout 900 $(GATES_DIR)/scan-bad/obj/scan_shift +seed=$(GATES_SEED) +dead_periods=3 \
	    > $(GATES_DIR)/scan-bad/dead_time.log 2>&1; \
	grep -m 4 'edge .* after a scan_en change' $(GATES_DIR)/scan-bad/dead_time.log \
	    && echo "scan-sim-bad: PASS both faults were caught" \
	    || { echo "scan-sim-bad: FAIL the short dead time passed"; exit 1; }

gates-scan-bad-run:
	$(call scan_run,$(GATES_DIR)/scan-bad,$(GATES_DIR)/scan-bad/edec_top_broken.v,scan-sim-bad)

# Release both resets from an unknown state and look for unknown outputs
define reset_run
	@mkdir -p $(1)
	@rm -f $(1)/reset_x.log
	$(PYTHON) scripts/cell_models.py $(1)/cells.v $(2) $(GATES_PART_NETLIST)
	@echo "$(3): compiling with Icarus in $(1)"
	@timeout 900 iverilog -g2012 -o $(1)/reset_x.vvp -s reset_x_tb tb/gates/reset_x_tb.v \
	    $(1)/cells.v $(GATES_SRAMS) $(2) $(GATES_PART_NETLIST) \
	    > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; echo "$(3): FAIL Icarus compile"; exit 1; }
	@echo "$(3): running"
	@timeout 900 vvp -n $(1)/reset_x.vvp 2>&1 | tee $(1)/reset_x.log; \
	grep -q '^reset_x: PASS' $(1)/reset_x.log
endef

reset-sim:
	$(call gates_inputs,$(GATES_TOP_NETLIST) $(GATES_PART_NETLIST),reset-sim,iverilog)
	@$(MAKE) --no-print-directory gates-reset-run && echo "reset-sim: PASS" || { echo "reset-sim: FAIL"; exit 1; }

gates-reset-run:
	$(call reset_run,$(GATES_DIR)/reset,$(GATES_TOP_NETLIST),reset-sim)

# Cut the reset of the sw_en flop and expect unknown outputs
reset-sim-bad:
	$(call gates_inputs,$(GATES_TOP_NETLIST) $(GATES_PART_NETLIST),reset-sim-bad,iverilog)
	@mkdir -p $(GATES_DIR)/reset-bad
	$(PYTHON) tb/gates/reset_cut.py $(GATES_TOP_NETLIST) $(GATES_DIR)/reset-bad/edec_top_cut.v sw_en
	@if $(MAKE) --no-print-directory gates-reset-bad-run; then \
	    echo "reset-sim-bad: FAIL the cut reset passed"; exit 1; \
	elif grep -q 'reset_x: FAIL' $(GATES_DIR)/reset-bad/reset_x.log; then \
	    echo "reset-sim-bad: PASS the cut reset was caught"; \
	else \
	    echo "reset-sim-bad: FAIL the bench did not run"; exit 1; \
	fi

gates-reset-bad-run:
	$(call reset_run,$(GATES_DIR)/reset-bad,$(GATES_DIR)/reset-bad/edec_top_cut.v,reset-sim-bad)
