# Clock tree report targets

CLOCK_STAGE ?= 4_cts
CLOCK_SPEF ?=
CLOCK_THREADS ?= 2
CLOCK_WORK ?= $(FLOW_WORK)/clock_report/$(FLOW_VARIANT)
CLOCK_TEST_SRAM = u_mem_a/u_profile/u_macro
CLOCK_TEST_CORNER = fast
CLOCK_TEST_REGISTER = u_reset_core.u_sync/data_out$$_DFF_PN0_

# Skew bound over each clock's registers, by corner
CLOCK_SKEW_LIMIT_slow = clk_core 0.30

# Libraries of each corner
# The SRAM views are those of the flow settings, with the fast view at -55 C.
CLOCK_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CLOCK_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CLOCK_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CLOCK_LIBS_slow = $(CLOCK_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(CLOCK_SRAMS),$(CLOCK_SRAM_LIB)/$(macro)_slow_1p08V_125C.lib)
CLOCK_LIBS_fast = $(CLOCK_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(CLOCK_SRAMS),$(CLOCK_SRAM_LIB)/$(macro)_fast_1p32V_m55C.lib)

# One corner in a session of its own: $(1) corner, $(2) report name
clock_session = CLOCK_ODB=$(FLOW_RESULTS)/$(CLOCK_STAGE).odb CLOCK_SDC=$(PROJECT_DIR)/constraints/rpe.sdc \
  CLOCK_CORNER=$(1) CLOCK_LIBS="$(CLOCK_LIBS_$(1))" CLOCK_SPEF="$(CLOCK_SPEF)" \
  CLOCK_SKEW_LIMIT="$(CLOCK_SKEW_LIMIT_$(1))" \
  CLOCK_REPORT=$(CLOCK_WORK)/$(2).rpt \
  openroad -no_splash -threads $(CLOCK_THREADS) -log $(CLOCK_WORK)/$(2).log \
  -exit $(PROJECT_DIR)/scripts/clock_report.tcl

.PHONY: clock-report test-clock-report test-clock-skew

# Report the clock tree at both corners
clock-report:
	mkdir -p $(CLOCK_WORK)
	status=0; \
	$(call clock_session,slow,$(CLOCK_STAGE)_slow) || status=1; \
	$(call clock_session,fast,$(CLOCK_STAGE)_fast) || status=1; \
	exit $$status

# Show that the report rejects an SRAM clocked after its capture registers
test-clock-report:
	mkdir -p $(CLOCK_WORK)
	CLOCK_DELAY_SRAM=$(CLOCK_TEST_SRAM) $(call clock_session,$(CLOCK_TEST_CORNER),$(CLOCK_STAGE)_$(CLOCK_TEST_CORNER)_delayed); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "test-clock-report: exit $$status, expected 1"; exit 1; fi
	@grep -q "^clock-report: FAIL (.*$(CLOCK_TEST_SRAM) clocked" $(CLOCK_WORK)/$(CLOCK_STAGE)_$(CLOCK_TEST_CORNER)_delayed.log || \
	  { echo "test-clock-report: the report let the delayed $(CLOCK_TEST_SRAM) pass"; exit 1; }
	@echo "test-clock-report: the report rejected the delayed SRAM clock"

# Clock network power and arrival
# The defaults read this build's ECO database and sign-off's own files. Arrivals are taken at the
# slow corner, power from sign-off's table at the typical corner and the workload's activity.
SIGNOFF_WORK ?= $(PROJECT_DIR)/build/signoff/rpe
CLOCK_POWER_ODB ?= $(ECO_RESULTS)/6_final.odb
CLOCK_POWER_SPEF ?= $(SIGNOFF_WORK)/parasitics/slow_1p08V_125C.spef
CLOCK_POWER_INSTANCES ?= $(SIGNOFF_WORK)/power/instances.tsv
CLOCK_POWER_ACTIVITY ?= $(SIGNOFF_WORK)/activity/activity.tcl
CLOCK_POWER_NAME ?= $(ECO_VARIANT)
CLOCK_POWER_WORK = $(FLOW_WORK)/clock_power/$(CLOCK_POWER_NAME)
CLOCK_POWER_CASE = $(PROJECT_DIR)/tests/cases/clock_power_bad

.PHONY: clock-power test-clock-power

# Walk the tree at the slow corner, then add power and activity
clock-power:
	mkdir -p $(CLOCK_POWER_WORK)
	CLOCK_ODB=$(CLOCK_POWER_ODB) CLOCK_SDC=$(PROJECT_DIR)/constraints/rpe.sdc CLOCK_CORNER=slow \
	  CLOCK_LIBS="$(CLOCK_LIBS_slow)" CLOCK_SPEF=$(CLOCK_POWER_SPEF) CLOCK_TREE=$(CLOCK_POWER_WORK)/tree.tsv \
	  openroad -no_splash -threads $(CLOCK_THREADS) -log $(CLOCK_POWER_WORK)/tree.log \
	  -exit $(PROJECT_DIR)/scripts/clock_power.tcl
	python3 $(PROJECT_DIR)/scripts/clock_power.py --tree $(CLOCK_POWER_WORK)/tree.tsv \
	  --instances $(CLOCK_POWER_INSTANCES) --activity $(CLOCK_POWER_ACTIVITY) \
	  --output $(CLOCK_POWER_WORK)/clock_power.rpt \
	  --title "Clock network of $(CLOCK_POWER_ODB), arrivals with $(CLOCK_POWER_SPEF)"

# Show that each stage stops on a missing or garbled input
# The report stage reads the tree that clock-power wrote, so that target runs first.
test-clock-power:
	@test -s $(CLOCK_POWER_WORK)/tree.tsv || { echo "test-clock-power: no tree, run make clock-power first"; exit 1; }
	python3 $(CLOCK_POWER_CASE)/make_case.py $(CLOCK_POWER_INSTANCES) $(CLOCK_POWER_ACTIVITY) $(CLOCK_POWER_WORK)/bad
	@status=0; \
	check() { \
	  name=$$1; expected=$$2; shift 2; \
	  "$$@" > $(CLOCK_POWER_WORK)/bad/$$name.log 2>&1; result=$$?; \
	  if [ $$result -ne 1 ]; then echo "test-clock-power: $$name exit $$result, expected 1"; status=1; \
	  elif ! grep -q "FAIL (.*$$expected" $(CLOCK_POWER_WORK)/bad/$$name.log; then \
	    echo "test-clock-power: $$name failed for another reason:"; tail -1 $(CLOCK_POWER_WORK)/bad/$$name.log; status=1; \
	  else echo "test-clock-power: $$name rejected: $$(grep -o 'FAIL (.*' $(CLOCK_POWER_WORK)/bad/$$name.log)"; fi; \
	}; \
	report() { python3 $(PROJECT_DIR)/scripts/clock_power.py --tree $(CLOCK_POWER_WORK)/tree.tsv \
	  --output $(CLOCK_POWER_WORK)/bad/report.rpt "$$@"; }; \
	check missing_spef "cannot read" env CLOCK_ODB=$(CLOCK_POWER_ODB) CLOCK_SDC=$(PROJECT_DIR)/constraints/rpe.sdc \
	  CLOCK_CORNER=slow CLOCK_LIBS="$(CLOCK_LIBS_slow)" CLOCK_SPEF=$(CLOCK_POWER_WORK)/bad/absent.spef \
	  CLOCK_TREE=$(CLOCK_POWER_WORK)/bad/tree.tsv openroad -no_splash -threads 1 -exit $(PROJECT_DIR)/scripts/clock_power.tcl; \
	check missing_activity "No such file" report --instances $(CLOCK_POWER_INSTANCES) \
	  --activity $(CLOCK_POWER_WORK)/bad/absent.tcl; \
	check garbled_activity "unparsed line" report --instances $(CLOCK_POWER_INSTANCES) \
	  --activity $(CLOCK_POWER_WORK)/bad/garbled_activity.tcl; \
	check gate_activity "no activity for .*GCLK" report --instances $(CLOCK_POWER_INSTANCES) \
	  --activity $(CLOCK_POWER_WORK)/bad/no_gate_activity.tcl; \
	check buffer_power "no power for" report --instances $(CLOCK_POWER_WORK)/bad/no_buffer_power.tsv \
	  --activity $(CLOCK_POWER_ACTIVITY); \
	check garbled_power "not a number" report --instances $(CLOCK_POWER_WORK)/bad/garbled_power.tsv \
	  --activity $(CLOCK_POWER_ACTIVITY); \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "test-clock-power: every planted fault stopped the report"

# Show that the report rejects a register clocked 2.4 ns after the others at the slow corner
test-clock-skew:
	mkdir -p $(CLOCK_WORK)
	CLOCK_DELAY_REGISTER='$(CLOCK_TEST_REGISTER)' $(call clock_session,slow,$(CLOCK_STAGE)_slow_skewed); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "test-clock-skew: exit $$status, expected 1"; exit 1; fi
	@sed -n 's/^clock-report: FAIL (.*clk_core skew \([0-9.]*\) ns over its registers exceeds 0.30 ns.*/\1/p' \
	  $(CLOCK_WORK)/$(CLOCK_STAGE)_slow_skewed.log | awk '$$1 >= 2.0 {found = 1} END {exit !found}' || \
	  { echo "test-clock-skew: the report did not find the 2.4 ns skew of the delayed register"; exit 1; }
	@echo "test-clock-skew: the report rejected the skewed register"

# Clock tree picture
# The default draws this build's ECO database. CLOCK_PICTURE_ODB names any other database.
CLOCK_PICTURE_STAGE ?= 6_final
CLOCK_PICTURE_ODB ?= $(ECO_RESULTS)/$(CLOCK_PICTURE_STAGE).odb
CLOCK_PICTURE_PORT ?= clk_core
CLOCK_PICTURE_PNG ?= runs/clock-tree.png
CLOCK_PICTURE_NAME = $(notdir $(patsubst %/,%,$(dir $(CLOCK_PICTURE_ODB))))
CLOCK_PICTURE_WORK = $(FLOW_WORK)/clock_picture/$(CLOCK_PICTURE_NAME)
CLOCK_PICTURE_CASE = $(PROJECT_DIR)/tests/cases/clock_tree_empty

# One picture: $(1) database, $(2) work folder, $(3) PNG
clock_picture = CLOCK_PICTURE_ODB=$(1) CLOCK_PICTURE_PORT=$(CLOCK_PICTURE_PORT) \
  CLOCK_PICTURE_TREE=$(2)/tree.tsv CLOCK_PICTURE_OUTLINE=$(2)/outline.tsv \
  openroad -no_splash -threads $(CLOCK_THREADS) -log $(2)/dump.log -exit $(PROJECT_DIR)/scripts/clock_tree_dump.tcl && \
  klayout -zz -r $(PROJECT_DIR)/scripts/clock_tree_png.py -rd tree=$(2)/tree.tsv -rd outline=$(2)/outline.tsv \
  -rd png=$(3) -rd title="$(CLOCK_PICTURE_PORT) tree of $(notdir $(patsubst %/,%,$(dir $(1))))/$(notdir $(1))"

.PHONY: clock-tree-picture test-clock-tree-picture

# Draw the clock tree by level into runs/clock-tree.png
clock-tree-picture:
	mkdir -p $(CLOCK_PICTURE_WORK)
	$(call clock_picture,$(CLOCK_PICTURE_ODB),$(CLOCK_PICTURE_WORK),$(CLOCK_PICTURE_PNG))

# Show that the picture stops on a missing database and on a tree without loads
test-clock-tree-picture:
	mkdir -p $(CLOCK_PICTURE_WORK)/bad
	CASE_ODB=$(CLOCK_PICTURE_ODB) CASE_PORT=$(CLOCK_PICTURE_PORT) CASE_OUTPUT=$(CLOCK_PICTURE_WORK)/bad/empty.odb \
	  openroad -no_splash -threads 1 -exit $(CLOCK_PICTURE_CASE)/make_case.tcl
	@status=0; \
	check() { \
	  name=$$1; expected=$$2; odb=$$3; \
	  rm -f $(CLOCK_PICTURE_WORK)/bad/$$name.png; \
	  mkdir -p $(CLOCK_PICTURE_WORK)/bad/$$name; \
	  ( $(call clock_picture,$$odb,$(CLOCK_PICTURE_WORK)/bad/$$name,$(CLOCK_PICTURE_WORK)/bad/$$name.png) ) \
	    > $(CLOCK_PICTURE_WORK)/bad/$$name.log 2>&1; result=$$?; \
	  if [ $$result -ne 1 ]; then echo "test-clock-tree-picture: $$name exit $$result, expected 1"; status=1; \
	  elif [ -e $(CLOCK_PICTURE_WORK)/bad/$$name.png ]; then echo "test-clock-tree-picture: $$name drew a picture"; status=1; \
	  elif ! grep -q "FAIL (.*$$expected" $(CLOCK_PICTURE_WORK)/bad/$$name.log; then \
	    echo "test-clock-tree-picture: $$name failed for another reason:"; tail -1 $(CLOCK_PICTURE_WORK)/bad/$$name.log; status=1; \
	  else echo "test-clock-tree-picture: $$name rejected: $$(grep -o 'FAIL (.*' $(CLOCK_PICTURE_WORK)/bad/$$name.log)"; fi; \
	}; \
	check missing_database "cannot read" $(CLOCK_PICTURE_WORK)/bad/absent.odb; \
	check empty_tree "0 clock buffers and 0 registers" $(CLOCK_PICTURE_WORK)/bad/empty.odb; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "test-clock-tree-picture: every planted fault stopped the picture"
