# Supply feed point targets

POWER_SOURCES = $(PROJECT_DIR)/signoff/power_sources.toml
POWER_ODB = $(FLOW_RESULTS)/3_place.odb
POWER_WORK = $(FLOW_WORK)/power_sources
POWER_SOURCES_RUN = openroad -python -no_splash -exit $(PROJECT_DIR)/scripts/power_sources.py

.PHONY: power-sources check-power-sources test-power-sources

# Write the feed points of the placed design into the sign-off settings
power-sources: place
	$(POWER_SOURCES_RUN) --odb $(POWER_ODB) --output $(POWER_SOURCES)

# Compare the committed feed points with those of the placed design
check-power-sources: place
	mkdir -p $(POWER_WORK)
	$(POWER_SOURCES_RUN) --odb $(POWER_ODB) --output $(POWER_WORK)/power_sources.toml
	@diff -q $(POWER_SOURCES) $(POWER_WORK)/power_sources.toml > /dev/null || \
	  { diff $(POWER_SOURCES) $(POWER_WORK)/power_sources.toml | head -20; \
	    echo "check-power-sources: signoff/power_sources.toml differs from the placed design, run make power-sources"; \
	    exit 1; }
	@echo "check-power-sources: the committed feed points match the placed design"

POWER_CASE = $(PROJECT_DIR)/tests/cases/power_sources_bad
POWER_CASE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
POWER_CASE_FAILS = "VDD has no TopMetal1 strap that its TopMetal2 straps cross" \
  "VSS has no north-south strap on TopMetal1"

# Show that the script rejects supply nets that no TopMetal2 strap can feed
test-power-sources:
	python3 $(POWER_CASE)/make_case.py
	mkdir -p $(POWER_WORK)
	rm -f $(POWER_WORK)/power_sources_bad.toml
	$(POWER_SOURCES_RUN) --def $(POWER_CASE)/power_sources_bad.def $(addprefix --lef ,$(POWER_CASE_LEFS)) \
	  --output $(POWER_WORK)/power_sources_bad.toml > $(POWER_WORK)/test_power_sources.log 2>&1; \
	status=$$?; cat $(POWER_WORK)/test_power_sources.log; \
	if [ $$status -ne 1 ]; then echo "test-power-sources: exit $$status, expected 1"; exit 1; fi
	@for fail in $(POWER_CASE_FAILS); do \
	  grep -q "FAIL  $$fail" $(POWER_WORK)/test_power_sources.log || \
	    { echo "test-power-sources: the script let pass: $$fail"; exit 1; }; \
	done
	@if [ -e $(POWER_WORK)/power_sources_bad.toml ]; then \
	  echo "test-power-sources: the script wrote feed points for a grid that it rejected"; exit 1; fi
	@echo "test-power-sources: the script rejected both supply nets"

# Clock tree power estimate at the workload
# The activity is that of a sign-off run's power check, which keeps it in its build folder.
TREE_STAGE ?= 4_cts
TREE_ACTIVITY ?= $(PROJECT_DIR)/build/signoff/rpe/activity/activity.tcl
TREE_WORK = $(FLOW_WORK)/tree_power/$(FLOW_VARIANT)
TREE_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(CLOCK_SRAMS),$(CLOCK_SRAM_LIB)/$(macro)_typ_1p20V_25C.lib)

.PHONY: tree-power

tree-power:
	mkdir -p $(TREE_WORK)
	TREE_ODB=$(FLOW_RESULTS)/$(TREE_STAGE).odb TREE_SDC=$(PROJECT_DIR)/constraints/rpe.sdc \
	  TREE_LIBS="$(TREE_LIBS)" TREE_CLOCK_GATE=sg13g2_slgcp_1 TREE_ACTIVITY=$(TREE_ACTIVITY) TREE_REPORT=$(TREE_WORK)/$(TREE_STAGE).rpt \
	  openroad -no_splash -threads 2 -log $(TREE_WORK)/$(TREE_STAGE).log -exit $(PROJECT_DIR)/scripts/tree_power.tcl
