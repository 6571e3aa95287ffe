# Release 1.3 functional ECO on release 1.2's routed database

ECO2_DIR ?= $(PROJECT_DIR)/build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/release-1.3/*.patch))
ECO2_CONFIG = signoff/rpe_eco2.toml

.PHONY: eco2-sources

# Copy the frozen sources and apply release 1.2's patches, then release 1.3's, to the copy
# Release 1.3's patches sit in a folder of their own, so that release 1.2's copy never takes them.
# The copy is synchronised by content, as in eco1-sources.
eco2-sources:
	test -n "$(ECO1_PATCHES)"
	mkdir -p $(ECO2_SRC)
	scratch=$$(mktemp -d $(ECO2_DIR)/scratch.XXXXXX) && \
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/model $(PROJECT_DIR)/tests \
	  $(PROJECT_DIR)/design.json $$scratch/ && \
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	  echo "eco2-sources: applying $${patch#$(PROJECT_DIR)/}"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $$scratch < $$patch || exit 1; \
	done && \
	rsync -r --checksum --delete --exclude /build $$scratch/ $(ECO2_SRC)/ && \
	rm -rf $$scratch
	python3 scripts/eco_design.py --design $(ECO2_SRC)/design.json \
	  --root $(patsubst $(PROJECT_DIR)/%,%,$(ECO2_SRC)) --out $(ECO2_DIR)/design.json

# Show that release 1.2's copy holds no whole-frame compare and release 1.3's does
# ECO2_OLD_RTL names the copy that must lack it, so that the check can be seen failing on release
# 1.3's own copy.
ECO2_OLD_RTL ?= $(ECO1_SRC)/rtl
ECO2_COMPARE_LINE = point_current = row_frame_number == frame_number

.PHONY: eco2-isolation

eco2-isolation: eco1-sources eco2-sources
	grep -q "$(ECO2_COMPARE_LINE)" $(ECO2_SRC)/rtl/rpe_rail_memory.sv
	@if grep -rq "$(ECO2_COMPARE_LINE)\|point_current" $(ECO2_OLD_RTL); then \
	  echo "eco2-isolation: FAIL, $(ECO2_OLD_RTL) holds release 1.3's whole-frame compare"; exit 1; fi
	@echo "eco2-isolation: $(ECO2_OLD_RTL) holds no whole-frame compare, and release 1.3's copy does"

# Synthesise release 1.3's RTL with the release's synthesis settings
# Its netlist is sign-off's reference for equivalence and the source of the ECO's new logic.
ECO2_SYNTH_VARIANT = eco2_synth
ECO2_SYNTH_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rpe/$(ECO2_SYNTH_VARIANT)
ECO2_VERILOG = $(addprefix $(ECO2_SRC)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
ECO2_SYNTH_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(ECO2_SYNTH_VARIANT) NUM_CORES=$(NUM_CORES) TMPDIR=/tmp

.PHONY: eco2-synth eco2-patch eco2

eco2-synth: eco2-sources
	$(ECO2_SYNTH_ORFS) synth VERILOG_FILES="$(ECO2_VERILOG)"

# Work out the patch between release 1.2's final netlist and release 1.3's synthesised RTL
# Every register input whose function differs gets its new cone, built from the released nets
# that already compute a part of it. The registers named here must be among them.
ECO2_PATCH ?= $(ECO2_DIR)/eco2_patch.tcl
ECO2_EXPECT = u_resid/wait_valid_a u_resid/wait_valid_b u_pose/pass_rails[0] u_pose/pass_rails[1]

eco2-patch: eco2-synth
	mkdir -p $(ECO2_DIR)
	python3 scripts/eco_rebuild.py --old $(ECO1_RESULTS)/6_final.v --def $(ECO1_RESULTS)/6_final.def \
	  --new $(ECO2_SYNTH_RESULTS)/1_2_yosys.v \
	  $(addprefix --lib ,$(ECO1_LIBS)) --inserted scan_out --prefix eco2 $(addprefix --expect ,$(ECO2_EXPECT)) \
	  --out $(ECO2_PATCH)

# Patch release 1.2's final database, repair slew and hold, finish it and stream the GDS
# The patch adds the gates, rewires the changed register inputs and routes the changed nets. Slew
# is then repaired on sign-off's parasitics of that result, and hold on sign-off's parasitics of
# the slew repair, each round routing its own changes. ECO2_DEPENDS= starts from the patch as it
# stands, and release 1.2's database as it stands, without building either again.
ECO2_DEPENDS ?= eco2-patch
ECO2_VARIANT ?= eco2
ECO2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rpe/$(ECO2_VARIANT)
eco2_spef = slow $(1)/parasitics/slow_1p08V_125C.spef fast $(1)/parasitics/fast_1p32V_m40C.spef \
  typ $(1)/parasitics/typ_1p20V_25C.spef
ECO2_START_PARASITICS = $(FLOW_WORK)/eco_parasitics/$(ECO1_VARIANT)_final
ECO2_PATCH_PARASITICS = $(FLOW_WORK)/eco_parasitics/$(ECO2_VARIANT)_patch
ECO2_HOLD_PARASITICS = $(FLOW_WORK)/eco_parasitics/$(ECO2_VARIANT)
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(ECO2_VARIANT) NUM_CORES=$(NUM_CORES) TMPDIR=/tmp \
  RPE_SDC=$(PROJECT_DIR)/constraints/rpe_eco2.sdc CORNERS="slow fast typ"

eco2: $(ECO2_DEPENDS)
	signoff run $(ECO1_CONFIG) --only parasitics -D variant=$(ECO1_VARIANT) -j $(NUM_CORES) \
	  --out $(ECO2_START_PARASITICS)
	rm -rf $(ECO2_RESULTS) && mkdir -p $(ECO2_RESULTS)
	cp $(ECO1_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_0_route.odb
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_0_route.sdc
	cp $(ECO2_SYNTH_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/outline.json $(ECO1_RESULTS)/scan_chains.json \
	  $(ECO2_RESULTS)/
	$(ECO2_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco2.tcl RUN_LOG_NAME_STEM=6_0_eco2 \
	  ECO_SPEF="$(call eco2_spef,$(ECO2_START_PARASITICS))" ECO2_PATCH=$(ECO2_PATCH)
	$(MAKE) --no-print-directory eco2-repair

# Repair slew and hold on the routed patch, finish and stream the GDS
# This restarts the ECO from its routed patch (6_0_patch.odb) when only the repair rounds change.
.PHONY: eco2-repair

eco2-repair:
	signoff run $(ECO2_CONFIG) --only parasitics -D variant=$(ECO2_VARIANT) -D stage=6_0_patch -j $(NUM_CORES) \
	  --out $(ECO2_PATCH_PARASITICS)
	$(ECO2_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco2_slew.tcl RUN_LOG_NAME_STEM=6_0_eco2_slew \
	  ECO_SPEF="$(call eco2_spef,$(ECO2_PATCH_PARASITICS))"
	signoff run $(ECO2_CONFIG) --only parasitics -D variant=$(ECO2_VARIANT) -D stage=6_0_eco -j $(NUM_CORES) \
	  --out $(ECO2_HOLD_PARASITICS)
	$(ECO2_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold \
	  ECO_SPEF="$(call eco2_spef,$(ECO2_HOLD_PARASITICS))" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(ECO2_ORFS) do-finish
	$(ECO2_ORFS) do-gds

# Build the ECO on release 1.2's database, sign it off and run the project's checks on it
# The bench's own checks of release 1.3 need no layout and run beside the ECO on one thread.
# Release 1.2's views are the reference of the port-arc and abstract comparisons.
.PHONY: signoff-eco2 eco2-bench-checks eco2-xcheck eco2-function

signoff-eco2:
	status=0; \
	$(MAKE) -k -j2 --no-print-directory eco2 eco2-bench-checks || status=1; \
	signoff run $(ECO2_CONFIG) -j $(NUM_CORES) -D variant=$(ECO2_VARIANT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-floorplan FLOW_VARIANT=$(ECO2_VARIANT) FLOORPLAN_STAGE=6_final CHECK_DEPENDS= || status=1; \
	$(MAKE) scan-check FLOW_VARIANT=$(ECO2_VARIANT) SCAN_STAGE=6_final CHECK_DEPENDS= || status=1; \
	$(MAKE) clock-report FLOW_VARIANT=$(ECO2_VARIANT) CLOCK_STAGE=6_final \
	  CLOCK_SPEF=$(ECO2_RESULTS)/6_final.spef || status=1; \
	$(MAKE) test-clock-skew FLOW_VARIANT=$(ECO2_VARIANT) CLOCK_STAGE=6_final || status=1; \
	$(MAKE) views FLOW_VARIANT=$(ECO2_VARIANT) || status=1; \
	$(MAKE) -j3 compare-views FLOW_VARIANT=$(ECO2_VARIANT) NUM_CORES=2 || status=1; \
	$(MAKE) test-views FLOW_VARIANT=$(ECO2_VARIANT) || status=1; \
	$(MAKE) compare-releases OLD_VIEWS=$(VIEWS_WORK)/$(ECO1_VARIANT) FLOW_VARIANT=$(ECO2_VARIANT) || status=1; \
	$(MAKE) compare-abstracts OLD_ABSTRACT=$(VIEWS_WORK)/$(ECO1_VARIANT)/rpe.lef \
	  NEW_ABSTRACT=$(VIEWS_WORK)/$(ECO2_VARIANT)/rpe.lef || status=1; \
	exit $$status

# Run release 1.3's cases against release 1.2's RTL, the record comparison, the double cut and
# the hand-written mutants
eco2-bench-checks:
	status=0; \
	$(MAKE) compare-records-eco2 || status=1; \
	$(MAKE) test-compare-records-eco2 || status=1; \
	$(MAKE) eco2-bench-cut-twice || status=1; \
	$(MAKE) eco2-mutants || status=1; \
	$(MAKE) eco2-xcheck || status=1; \
	exit $$status

# Check release 1.3's control outputs for X after reset
eco2-xcheck: eco2-sources
	cd $(ECO2_SRC) && tests/run_bench.sh xcheck

# Run release 1.3's lock, design and bench checks
eco2-function: eco2-sources
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(NUM_CORES)
