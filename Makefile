# Linaria-EDEC

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON ?= /usr/bin/python3
FLOW := $(MAKE) --no-print-directory -f flow/Makefile
JOBS ?= 8

.PHONY: test model cases bench mutants coverage part-place part-check top-synth early signoff handoff clean

# Everything that CI runs
test:
	bash scripts/run_tests.sh

# Reference model self-tests
model:
	$(PYTHON) model/test_model.py

# Regenerate the test cases from the model
cases:
	$(PYTHON) model/gen_cases.py

# Bench on the RTL, then mutants
bench:
	signoff run signoff/edec_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/edec_top.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/mutants

# Partition through placement, and its floorplan check
part-place:
	$(FLOW) part-place

part-check:
	$(FLOW) part-check

top-synth:
	$(FLOW) top-synth

# Constraints and taps of each level before routing
early: part-place top-synth
	signoff run signoff/edec_part.toml -j $(JOBS) --early build/flow/part/8_place.odb --out build/signoff/edec_part.early
	signoff run signoff/edec_top.toml -j $(JOBS) --early build/flow/top/synth.v -D part_views=views/edec_part --out build/signoff/edec_top.early

# Both levels to GDS, the sign-off command on each, and the own checks
signoff:
	bash scripts/signoff.sh

# Hand-off views of both levels, after the checks whose results they carry
handoff:
	$(FLOW) handoff

# Own sign-off scripts, one makefile each
include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf build/flow build/signoff
