# RXFE build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4

include flow/flow.mk
include tests/unit/fft/fft.mk
include tests/unit/clkgen/clkgen.mk
include tests/unit/intake/intake.mk
include scripts/checks.mk
include flow/backend.mk
include flow/handoff.mk

.PHONY: help cases model-test bench mutants coverage test test-function test-flow test-placed

help:
	@echo "make test       CI: model tests, FFT unit test, bench, mutants and coverage, flow to global placement, early sign-off, floorplan check"
	@echo "make bench      signoff lock, design and bench checks"
	@echo "make place      synthesis, floorplan and global placement"
	@echo "make signoff    the whole flow to GDS and a full sign-off run"
	@echo "make handoff    views for the chip from the final database (HANDOFF_RESULTS=folder of 6_final.odb)"

# reference model and cases
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

# bench checks by signoff
bench:
	signoff run signoff/rxfe.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench

mutants:
	signoff run signoff/rxfe.toml --only mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	signoff run signoff/rxfe.toml --only coverage -j $(THREADS) --out build/signoff/coverage

# CI: the function checks and the flow to global placement run side by side, then the placed checks
test:
	$(MAKE) -j 2 test-function test-flow
	$(MAKE) test-placed

test-function: model-test fft-unit clkgen-unit clkgen-unit-bad intake-unit intake-unit-bad bench mutants coverage reset-4state reset-4state-bad

test-flow:
	$(MAKE) place FLOW_CORES=8

test-placed: early check-floorplan check-floorplan-bad utilization utilization-bad
