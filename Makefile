# Rail profile engine

.DEFAULT_GOAL := ci
SHELL := /bin/bash

include flow/flow.mk
include flow/clock.mk
include flow/power.mk
include flow/eco.mk
include flow/views.mk
include flow/compare.mk
include flow/mutants.mk
include flow/abstracts.mk
include model/model.mk

SIGNOFF_CONFIG = signoff/rpe.toml

.PHONY: ci ci-steps bench bench-ext unit xcheck signoff-function signoff drc-extra picture placement-picture

# Run the testbench outside sign-off
bench:
	tests/run_bench.sh

# Run sign-off's runs and those of tests/bench/runs.txt on the extended bench (tests/bench/README.rst)
bench-ext:
	BENCH=extended tests/run_bench.sh

# Run the unit testbenches
unit:
	status=0; for script in tests/unit/run_*.sh; do echo "unit: $$script"; $$script || status=1; done; exit $$status

# Check control outputs for X after reset
xcheck:
	tests/run_bench.sh xcheck

# Run lock, design, bench, coverage and mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES)

# Build to GDS, repair with sign-off's parasitics and run the whole sign-off and the project's own checks
# Every check runs even when an earlier one fails.
# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: eco
	$(MAKE) --no-print-directory signoff-rpe

# Sign off the repaired database and run the project's checks on it
signoff-rpe:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D variant=$(ECO_VARIANT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) check-floorplan FLOW_VARIANT=$(ECO_VARIANT) FLOORPLAN_STAGE=6_final CHECK_DEPENDS= || status=1; \
	$(MAKE) check-power-sources || status=1; \
	$(MAKE) scan-check FLOW_VARIANT=$(ECO_VARIANT) SCAN_STAGE=6_final CHECK_DEPENDS= || status=1; \
	$(MAKE) clock-report FLOW_VARIANT=$(ECO_VARIANT) CLOCK_STAGE=6_final \
	  CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef || status=1; \
	$(MAKE) test-clock-report || status=1; \
	$(MAKE) test-clock-skew FLOW_VARIANT=$(ECO_VARIANT) CLOCK_STAGE=6_final || status=1; \
	$(MAKE) views FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	$(MAKE) -j3 compare-views FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=2 || status=1; \
	$(MAKE) test-views FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	$(MAKE) test-compare-views FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=2 || status=1; \
	exit $$status

# Run sign-off's DRC with the kit's extra rules on the ECO database
# The configuration leaves the extra rules out at this size, as a release does, so a copy with them
# on is written to the build folder. Their decks take over two hours here, hence the patience.
DRC_EXTRA_CONFIG ?= $(SIGNOFF_CONFIG)
DRC_EXTRA_VARIANT ?= $(ECO_VARIANT)
DRC_EXTRA_DIR ?= $(FLOW_WORK)/drc_extra/$(DRC_EXTRA_VARIANT)

drc-extra:
	mkdir -p $(DRC_EXTRA_DIR)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^design = ".*"$$/&\npatience = 4/' \
	  $(DRC_EXTRA_CONFIG) > $(DRC_EXTRA_DIR)/rpe_extra.toml
	grep -q "^extra_rules = true$$" $(DRC_EXTRA_DIR)/rpe_extra.toml
	grep -q "^patience = 4$$" $(DRC_EXTRA_DIR)/rpe_extra.toml
	signoff run $(DRC_EXTRA_DIR)/rpe_extra.toml --only drc -D variant=$(DRC_EXTRA_VARIANT) -j 3 --out $(DRC_EXTRA_DIR)/report

# Run every check of continuous integration
# The steps run side by side, so the flow runs during sign-off's mutants. No step reads the flow's
# metric reports, so they are skipped, which leaves the placed database unchanged.
CI_JOBS ?= 4

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) ci-steps SKIP_REPORT_METRICS=1
	@echo "ci: every step passed"

# List the steps longest path first
# Make starts them in this order, so the flow takes the first job and the longer checks of the
# placed design start ahead of the short ones when it ends.
ci-steps: early scan-check check-floorplan check-power-sources signoff-function xcheck unit bench-ext test-model \
  test-floorplan-check test-power-sources

# Draw the routed layout into runs/layout.png
# PICTURE_STAGE=3_place PICTURE_LAYERS= draws the placed cells instead.
PICTURE_STAGE ?= 6_final
PICTURE_PNG ?= runs/layout.png
PICTURE_LAYERS ?= Metal3 Metal4 Metal5 TopMetal1
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

picture:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(PICTURE_STAGE)_write_def \
	  PICTURE_STAGE=$(PICTURE_STAGE)
	klayout -zz -r scripts/layout_png.py -rd def_file=$(FLOW_RESULTS)/$(PICTURE_STAGE).def \
	  -rd png=$(PICTURE_PNG) -rd lefs="$(PICTURE_LEFS)" -rd layers="$(PICTURE_LAYERS)"

# Draw the placed cells by unit into runs/placement.png
PLACEMENT_PNG ?= runs/placement.png

placement-picture:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_write_def \
	  PICTURE_STAGE=3_place
	klayout -zz -r scripts/placement_png.py -rd def_file=$(FLOW_RESULTS)/3_place.def \
	  -rd png=$(PLACEMENT_PNG) -rd lefs="$(PICTURE_LEFS)"
