# Release 1.2 functional ECO on release 1.1's routed database

ECO1_DIR = $(PROJECT_DIR)/build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))
ECO1_CONFIG = signoff/rpe_eco1.toml

.PHONY: eco1-sources

# Copy the frozen sources and apply the ECO's patches to the copy
# The copy is written to a scratch folder of its own and synchronised by content, so that a file whose
# content is unchanged keeps its date and the patched RTL is synthesised again only when it changes.
eco1-sources:
	test -n "$(ECO1_PATCHES)"
	mkdir -p $(ECO1_SRC)
	scratch=$$(mktemp -d $(ECO1_DIR)/scratch.XXXXXX) && \
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/model $(PROJECT_DIR)/tests \
	  $(PROJECT_DIR)/design.json $$scratch/ && \
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1-sources: applying $$(basename $$patch)"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $$scratch < $$patch || exit 1; \
	done && \
	rsync -r --checksum --delete --exclude /build $$scratch/ $(ECO1_SRC)/ && \
	rm -rf $$scratch
	python3 scripts/eco_design.py --design $(ECO1_SRC)/design.json --root build/eco1/src \
	  --out $(ECO1_DIR)/design.json

# Synthesise the patched RTL with the release's synthesis settings
# Its netlist is sign-off's reference for equivalence and the source of the ECO's new logic.
ECO1_SYNTH_VARIANT = eco1_synth
ECO1_SYNTH_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rpe/$(ECO1_SYNTH_VARIANT)
ECO1_VERILOG = $(addprefix $(ECO1_SRC)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
ECO1_SYNTH_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(ECO1_SYNTH_VARIANT) NUM_CORES=$(NUM_CORES) TMPDIR=/tmp

.PHONY: eco1-synth

eco1-synth: eco1-sources
	$(ECO1_SYNTH_ORFS) synth VERILOG_FILES="$(ECO1_VERILOG)"

# Work out the patch between release 1.1's netlist and the patched RTL's
ECO1_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
ECO1_PATCH = $(ECO1_DIR)/eco1_patch.tcl

.PHONY: eco1-patch eco1

eco1-patch: eco1-synth synth
	python3 scripts/eco_patch.py --old $(FLOW_RESULTS)/1_2_yosys.v --new $(ECO1_SYNTH_RESULTS)/1_2_yosys.v \
	  $(addprefix --lib ,$(ECO1_LIBS)) --out $(ECO1_PATCH)

# Patch release 1.1's final database, then repair hold, finish it and stream the GDS
# The first round adds the cells, rewires the changed registers, gives the new flip-flops their
# clock leaves and scan links, and routes the changed nets. Hold is then repaired on sign-off's
# parasitics of that routed result by the release's own hold round. ECO1_DEPENDS= starts from the
# release's database as it stands, without building it again.
ECO1_DEPENDS ?= eco
ECO1_VARIANT ?= eco1
ECO1_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rpe/$(ECO1_VARIANT)
ECO1_START_PARASITICS = $(FLOW_WORK)/eco_parasitics/$(ECO_VARIANT)_final
ECO1_START_SPEF = slow $(ECO1_START_PARASITICS)/parasitics/slow_1p08V_125C.spef \
  fast $(ECO1_START_PARASITICS)/parasitics/fast_1p32V_m40C.spef \
  typ $(ECO1_START_PARASITICS)/parasitics/typ_1p20V_25C.spef
ECO1_HOLD_PARASITICS = $(FLOW_WORK)/eco_parasitics/$(ECO1_VARIANT)
ECO1_HOLD_SPEF = slow $(ECO1_HOLD_PARASITICS)/parasitics/slow_1p08V_125C.spef \
  fast $(ECO1_HOLD_PARASITICS)/parasitics/fast_1p32V_m40C.spef \
  typ $(ECO1_HOLD_PARASITICS)/parasitics/typ_1p20V_25C.spef
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(ECO1_VARIANT) NUM_CORES=$(NUM_CORES) TMPDIR=/tmp

eco1: $(ECO1_DEPENDS) eco1-patch
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(ECO_VARIANT) -j $(NUM_CORES) \
	  --out $(ECO1_START_PARASITICS)
	rm -rf $(ECO1_RESULTS) && mkdir -p $(ECO1_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_0_route.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_0_route.sdc
	cp $(ECO1_SYNTH_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/outline.json $(ECO1_RESULTS)/
	$(ECO1_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 \
	  CORNERS="slow fast typ" ECO_SPEF="$(ECO1_START_SPEF)" ECO1_PATCH=$(ECO1_PATCH)
	signoff run $(ECO1_CONFIG) --only parasitics -D variant=$(ECO1_VARIANT) -D stage=6_0_eco -j $(NUM_CORES) \
	  --out $(ECO1_HOLD_PARASITICS)
	$(ECO1_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold \
	  CORNERS="slow fast typ" ECO_SPEF="$(ECO1_HOLD_SPEF)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(ECO1_ORFS) do-finish
	$(ECO1_ORFS) do-gds

# Build the ECO on release 1.1's database, sign it off and run the project's checks on it
.PHONY: signoff-eco1 eco1-xcheck

signoff-eco1:
	status=0; \
	$(MAKE) eco1 ECO1_DEPENDS= || status=1; \
	signoff run $(ECO1_CONFIG) -j $(NUM_CORES) -D variant=$(ECO1_VARIANT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco1-xcheck || status=1; \
	$(MAKE) check-floorplan FLOW_VARIANT=$(ECO1_VARIANT) FLOORPLAN_STAGE=6_final CHECK_DEPENDS= || status=1; \
	$(MAKE) scan-check FLOW_VARIANT=$(ECO1_VARIANT) SCAN_STAGE=6_final CHECK_DEPENDS= || status=1; \
	$(MAKE) clock-report FLOW_VARIANT=$(ECO1_VARIANT) CLOCK_STAGE=6_final \
	  CLOCK_SPEF=$(ECO1_RESULTS)/6_final.spef || status=1; \
	$(MAKE) test-clock-skew FLOW_VARIANT=$(ECO1_VARIANT) CLOCK_STAGE=6_final || status=1; \
	$(MAKE) views FLOW_VARIANT=$(ECO1_VARIANT) || status=1; \
	$(MAKE) -j3 compare-views FLOW_VARIANT=$(ECO1_VARIANT) NUM_CORES=2 || status=1; \
	$(MAKE) test-views FLOW_VARIANT=$(ECO1_VARIANT) || status=1; \
	exit $$status

# Check the patched RTL's control outputs for X after reset
eco1-xcheck: eco1-sources
	cd $(ECO1_SRC) && tests/run_bench.sh xcheck

# Run the patched design's lock, design and bench checks
.PHONY: eco1-function

eco1-function: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(NUM_CORES)

# Run the patched bench's gate simulation on release 1.1's netlists, where the sweep must fail
# The configuration is rpe_eco1's with release 1.1's synthesised and final netlists in place of
# the ECO's, written to the build folder. Only the row-latency check may fail.
ECO1_FROZEN_GATES = $(ECO1_DIR)/frozen_gates
ECO1_FROZEN_GATES_CONFIG = $(ECO1_FROZEN_GATES)/rpe_eco1_frozen_gates.toml

.PHONY: eco1-gates-frozen

eco1-gates-frozen: eco1-sources
	mkdir -p $(ECO1_FROZEN_GATES)
	sed -e 's|^name = "rpe_eco1"$$|name = "rpe_eco1_frozen_gates"|' \
	  -e 's|rpe/eco1_synth/1_2_yosys.v|rpe/$(FLOW_VARIANT)/1_2_yosys.v|' \
	  -e 's|^variant = "eco1"$$|variant = "$(ECO_VARIANT)"|' -e '/^\[frozen\]$$/,/^$$/d' \
	  $(ECO1_CONFIG) > $(ECO1_FROZEN_GATES_CONFIG)
	grep -q '^name = "rpe_eco1_frozen_gates"$$' $(ECO1_FROZEN_GATES_CONFIG)
	! grep -q 'eco1_synth\|^variant = "eco1"\|^\[frozen\]' $(ECO1_FROZEN_GATES_CONFIG)
	signoff run $(ECO1_FROZEN_GATES_CONFIG) --only gatesim -j $(NUM_CORES) --out $(ECO1_FROZEN_GATES)/report \
	  > $(ECO1_FROZEN_GATES)/signoff.log 2>&1; \
	status=$$?; cat $(ECO1_FROZEN_GATES)/signoff.log; \
	if [ $$status -eq 0 ]; then echo "eco1-gates-frozen: release 1.1's netlists pass the sweep"; exit 1; fi; \
	grep -rh --include="*.log" "^ERROR row latency" $(ECO1_FROZEN_GATES)/report | head -n 4; \
	grep -rh --include="*.log" "^BENCH FAIL" $(ECO1_FROZEN_GATES)/report | sort | uniq -c
