# Routed-database ECO targets

ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rpe/$(ECO_VARIANT)
ECO_PARASITICS = $(FLOW_WORK)/eco_parasitics/$(FLOW_VARIANT)
ECO_SPEF = slow $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef \
  fast $(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef \
  typ $(ECO_PARASITICS)/parasitics/typ_1p20V_25C.spef
ECO_HOLD_PARASITICS = $(FLOW_WORK)/eco_parasitics/$(ECO_VARIANT)
ECO_HOLD_SPEF = slow $(ECO_HOLD_PARASITICS)/parasitics/slow_1p08V_125C.spef \
  fast $(ECO_HOLD_PARASITICS)/parasitics/fast_1p32V_m40C.spef \
  typ $(ECO_HOLD_PARASITICS)/parasitics/typ_1p20V_25C.spef
ECO_HOLD_MARGIN ?= 0.05
ECO_SKEW_WINDOW ?= 0.15
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) TMPDIR=/tmp

.PHONY: eco

# Repair the routed database with sign-off's parasitics, then finish it and stream the GDS
# The ECO variant starts from a copy of the final database and keeps the synthesized netlist and
# the records that the checks read. Hold is repaired in a second round, on sign-off's parasitics
# of the first round's routed result.
eco: final
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(FLOW_VARIANT) -j $(NUM_CORES) --out $(ECO_PARASITICS)
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_route.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_route.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/outline.json $(FLOW_RESULTS)/scan_chains.json \
	  $(ECO_RESULTS)/
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  CORNERS="slow fast typ" ECO_SPEF="$(ECO_SPEF)" ECO_SKEW_WINDOW=$(ECO_SKEW_WINDOW)
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(ECO_VARIANT) -D stage=6_0_eco -j $(NUM_CORES) \
	  --out $(ECO_HOLD_PARASITICS)
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold \
	  CORNERS="slow fast typ" ECO_SPEF="$(ECO_HOLD_SPEF)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
