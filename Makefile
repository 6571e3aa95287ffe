# Rail profile engine

.DEFAULT_GOAL := ci
SHELL := /bin/bash

include flow/flow.mk
include model/model.mk

SIGNOFF_CONFIG = signoff/rpe.toml

.PHONY: ci bench xcheck signoff-function signoff-early signoff

# Run the testbench outside sign-off
bench:
	tests/run_bench.sh

# Check control outputs for X after reset
xcheck:
	tests/run_bench.sh xcheck

# Run lock, design, bench and mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

# Hold the placed design's constraints to the limits
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# Run every check of continuous integration
ci: test-model xcheck signoff-function test-floorplan-check check-floorplan signoff-early
	@echo "ci: every step passed"
