# Gate-level isolation and memory BIST simulations

GATES_TOP_NETLIST ?= build/flow/top/final.v
GATES_PART_NETLIST ?= build/flow/part/final.v
POWER_DIR := build/gates-power
POWER_SRAMS := rtl/sim/fakeram7_64x256.v rtl/sim/fakeram_256x64.v
POWER_BENCH := tb/edec_tb_pkg.sv tb/edec_tb_switch.sv
ISO_CASE ?= iso_long
ISO_TIMEOUT ?= 14400
MBIST_SEED ?= 1
POWER_JOBS ?= 4

# Verilator for MBIST: the run is short, but Icarus would simulate all eight partitions
MBIST_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
	-Wno-LATCH --x-assign unique --x-initial unique --build-jobs $(POWER_JOBS) --verilate-jobs $(POWER_JOBS) \
	--top-module mbist_tb

.PHONY: iso-sim iso-sim-bad mbist-sim mbist-sim-bad
.PHONY: power-iso-run power-iso-bad-run

# Stop when a netlist, the case or a tool is missing
define power_inputs
	@for file in $(GATES_TOP_NETLIST) $(GATES_PART_NETLIST) $(3); do \
	    test -f $$file || { echo "$(1): FAIL missing $$file"; exit 1; }; \
	done
	@command -v $(2) > /dev/null || { echo "$(1): FAIL $(2) not found"; exit 1; }
endef

# Build the isolation bench in $(1), with extra iso_netlist.py options $(2), and run it
define iso_run
	@mkdir -p $(1)
	@rm -f $(1)/iso.log
	@echo "$(3): cell models, netlist copy with partitions 4 to 7 unpowered, flop list"
	$(PYTHON) scripts/cell_models.py $(1)/cells.v $(GATES_TOP_NETLIST) $(GATES_PART_NETLIST)
	$(PYTHON) tb/gates/iso_netlist.py $(GATES_TOP_NETLIST) $(1)/edec_top_iso.v $(2)
	$(PYTHON) tb/gates/iso_flops.py $(1)/cells.v $(GATES_TOP_NETLIST) $(GATES_PART_NETLIST) $(1)/iso_flops.vh \
	    --partitions 0,1,2,3 --memories $(POWER_SRAMS)
	@echo "$(3): compiling with Icarus in $(1)"
	@timeout 1200 iverilog -g2012 -DGATES -I $(1) -o $(1)/iso.vvp -s iso_tb $(POWER_BENCH) tb/gates/iso_part_off.v \
	    $(1)/cells.v $(POWER_SRAMS) $(GATES_PART_NETLIST) $(1)/edec_top_iso.v tb/gates/iso_tb.sv \
	    > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; echo "$(3): FAIL Icarus compile"; exit 1; }
	@echo "$(3): running case $(ISO_CASE), time-out $(ISO_TIMEOUT) s"
	@start=$$(date +%s); \
	timeout $(ISO_TIMEOUT) vvp -n $(1)/iso.vvp +case=$(ISO_CASE) 2>&1 | tee $(1)/iso.log; \
	seconds=$$(( $$(date +%s) - start )); \
	cycles=$$(sed -n 's/^FIGURE iso_cycles //p' $(1)/iso.log); \
	echo "$(3): $${cycles:-no} cycles in $$seconds s$${cycles:+, $$(( cycles / (seconds > 0 ? seconds : 1) )) cycles/s}"; \
	grep -q '^ISO PASS' $(1)/iso.log
endef

# Decode with partitions 4 to 7 unknown and watch the always-on logic
iso-sim:
	$(call power_inputs,iso-sim,iverilog,tests/cases/$(ISO_CASE)/meta.hex)
	@echo "iso-sim: regenerating $(ISO_CASE) from the model to compare with the committed case"
	@$(PYTHON) tb/gates/iso_case.py --out $(POWER_DIR)/case > /dev/null && \
	diff -rq $(POWER_DIR)/case/$(ISO_CASE) tests/cases/$(ISO_CASE) || { echo "iso-sim: FAIL the committed case differs from the model"; exit 1; }
	@$(MAKE) --no-print-directory power-iso-run && echo "iso-sim: PASS" || { echo "iso-sim: FAIL"; exit 1; }

power-iso-run:
	$(call iso_run,$(POWER_DIR)/iso,,iso-sim)

# Hold the clamp of bit 0 of partition 4's gather response to partition 3 open. Its
# register in the router has no reset, so the flop check must find it unknown.
iso-sim-bad:
	$(call power_inputs,iso-sim-bad,iverilog,tests/cases/$(ISO_CASE)/meta.hex)
	@if $(MAKE) --no-print-directory power-iso-bad-run; then \
	    echo "iso-sim-bad: FAIL the open clamp passed"; exit 1; \
	elif grep -q 'ISO FAIL: .*unknown' $(POWER_DIR)/iso-bad/iso.log; then \
	    echo "iso-sim-bad: PASS the open clamp was caught"; \
	else \
	    echo "iso-sim-bad: FAIL the bench did not run"; exit 1; \
	fi

power-iso-bad-run:
	$(call iso_run,$(POWER_DIR)/iso-bad,--unclamp 4 24,iso-sim-bad)

# Build an MBIST bench in $(1) from top netlist $(2) and the extra files $(3)
define mbist_build
	@mkdir -p $(1)
	@echo "$(4): cell models for $(2) and $(GATES_PART_NETLIST)"
	$(PYTHON) scripts/cell_models.py $(1)/cells.v $(2) $(GATES_PART_NETLIST) $(3)
	@echo "$(4): building with Verilator in $(1) (about 10 minutes)"
	@rm -rf $(1)/obj
	@timeout 1800 verilator $(MBIST_FLAGS) -Mdir $(1)/obj -o mbist_sim $(POWER_BENCH) $(1)/cells.v $(POWER_SRAMS) \
	    $(GATES_PART_NETLIST) $(3) $(2) tb/gates/mbist_tb.sv \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "$(4): FAIL Verilator build"; exit 1; }
endef

MBIST_DEPENDS := $(GATES_TOP_NETLIST) $(GATES_PART_NETLIST) $(POWER_BENCH) $(POWER_SRAMS) tb/gates/mbist_tb.sv \
	scripts/cell_models.py
MBIST_SIM := $(POWER_DIR)/mbist/obj/mbist_sim
MBIST_BAD_SIM := $(POWER_DIR)/mbist-bad/obj/mbist_sim

$(MBIST_SIM): $(MBIST_DEPENDS)
	$(call mbist_build,$(POWER_DIR)/mbist,$(GATES_TOP_NETLIST),,mbist-sim)

# Anchor bank 2 of partition 5 with read bit 13 stuck high, which is fail bit 28
$(MBIST_BAD_SIM): $(MBIST_DEPENDS) tb/gates/mbist_netlist.py tb/gates/mbist_ram_stuck.v
	$(PYTHON) tb/gates/mbist_netlist.py $(GATES_TOP_NETLIST) $(GATES_PART_NETLIST) $(POWER_DIR)/mbist-bad \
	    --partition 5 --sram u_anchor2
	$(call mbist_build,$(POWER_DIR)/mbist-bad,$(POWER_DIR)/mbist-bad/edec_top_stuck.v,$(POWER_DIR)/mbist-bad/edec_part_stuck.v tb/gates/mbist_ram_stuck.v,mbist-sim-bad)

# March over APB on all 40 SRAMs of the eight partitions
mbist-sim:
	$(call power_inputs,mbist-sim,verilator,)
	@$(MAKE) --no-print-directory $(MBIST_SIM) || { echo "mbist-sim: FAIL"; exit 1; }
	@echo "mbist-sim: running"
	@timeout 900 $(MBIST_SIM) +verilator+rand+reset+2 +verilator+seed+$(MBIST_SEED) 2>&1 | tee $(POWER_DIR)/mbist/mbist.log; \
	grep -q '^MBIST PASS' $(POWER_DIR)/mbist/mbist.log && echo "mbist-sim: PASS" || { echo "mbist-sim: FAIL"; exit 1; }

# The corrupted SRAM must fail with its own fail bit alone
mbist-sim-bad:
	$(call power_inputs,mbist-sim-bad,verilator,)
	@$(MAKE) --no-print-directory $(MBIST_BAD_SIM) || { echo "mbist-sim-bad: FAIL"; exit 1; }
	@echo "mbist-sim-bad: running"
	@timeout 900 $(MBIST_BAD_SIM) +verilator+rand+reset+2 +verilator+seed+$(MBIST_SEED) 2>&1 | tee $(POWER_DIR)/mbist-bad/mbist.log; \
	if grep -q '^MBIST PASS' $(POWER_DIR)/mbist-bad/mbist.log; then \
	    echo "mbist-sim-bad: FAIL the stuck bit passed"; exit 1; \
	elif grep -q 'MBIST FAIL: fail bits 0x0010000000$$' $(POWER_DIR)/mbist-bad/mbist.log; then \
	    echo "mbist-sim-bad: PASS the stuck bit was caught by its own fail bit"; \
	else \
	    echo "mbist-sim-bad: FAIL the bench did not run or flagged other SRAMs"; exit 1; \
	fi
