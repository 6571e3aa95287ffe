# Clock tree report targets

CLOCK_STAGE ?= 4_cts
CLOCK_SPEF ?=
CLOCK_THREADS ?= 2
CLOCK_WORK ?= $(FLOW_WORK)/clock_report/$(FLOW_VARIANT)
CLOCK_TEST_SRAM = u_mem_a/u_profile/u_macro
CLOCK_TEST_CORNER = fast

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
  CLOCK_REPORT=$(CLOCK_WORK)/$(2).rpt \
  openroad -no_splash -threads $(CLOCK_THREADS) -log $(CLOCK_WORK)/$(2).log \
  -exit $(PROJECT_DIR)/scripts/clock_report.tcl

.PHONY: clock-report test-clock-report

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
