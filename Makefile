# RXFE build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4

include flow/flow.mk
include tests/unit/fft/fft.mk
include scripts/checks.mk

.PHONY: help cases model-test bench mutants coverage test ci signoff

help:
	@echo "make test       CI: model tests, FFT unit test, bench and mutants, flow to global placement, early sign-off, floorplan check"
	@echo "make bench      signoff lock, design and bench checks"
	@echo "make place      synthesis, floorplan and global placement"
	@echo "make signoff    the whole flow to GDS and a full sign-off run"

# reference model and cases
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q model/test_model.py

# bench checks by signoff
bench:
	signoff run signoff/rxfe.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench

mutants:
	signoff run signoff/rxfe.toml --only mutants -j $(THREADS) --out build/signoff/mutants

test: model-test fft-unit bench mutants place early check-floorplan check-floorplan-bad
