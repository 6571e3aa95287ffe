# Timing views against the routed block

COMPARE_DIR ?= $(VIEWS_DIR)/compare
# A view may differ from the block by a tenth of the 0.05 ns hold uncertainty, which the top level's
# margins take up. The output tables interpolate between load points, which put the views of the
# ECO database 3.6 ps off at most.
COMPARE_TOLERANCE ?= 0.005
COMPARE_INPUT_TRANSITION ?= 0.0
COMPARE_SCRIPT = $(FLOW_DIR)/scripts/compare_ports.tcl
COMPARE_VIEWS = python3 $(PROJECT_DIR)/scripts/compare_views.py --corners $(VIEWS_CORNERS) \
  --input-transition $(COMPARE_INPUT_TRANSITION) --tolerance $(COMPARE_TOLERANCE)

.PHONY: compare-views compare-prepare test-compare-views

# Time one side of one corner in a session of its own
# A session with two corners loaded would time every port with the slow corner's cells.
define COMPARE_SESSION
	@echo "compare-views: $(2) session at the $(3) corner"
	@env time -f 'Elapsed time: %E[h:]min:sec. Peak memory: %MKB.' -o $(1)/logs/$(2)_$(3).time \
	  $(ORFS) run RUN_SCRIPT=$(COMPARE_SCRIPT) LOG_DIR=$(1)/logs RUN_LOG_NAME_STEM=$(2)_$(3) \
	  VIEWS_DIR=$(4) COMPARE_DIR=$(1) COMPARE_SIDE=$(2) COMPARE_CORNER=$(3) > /dev/null || \
	  { tail -n 20 $(1)/logs/$(2)_$(3).log; echo "compare-views: the $(2) session at $(3) failed"; exit 1; }
	@grep -h "^compare_ports: wrote" $(1)/logs/$(2)_$(3).log
	@cat $(1)/logs/$(2)_$(3).time
endef

# Write the comparison constraints and each corner's wrapper
compare-prepare:
	rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)/logs
	$(COMPARE_VIEWS) prepare --views $(VIEWS_DIR) --out $(COMPARE_DIR)

compare-corner-%: compare-prepare
	$(call COMPARE_SESSION,$(COMPARE_DIR),block,$*,$(VIEWS_DIR))
	$(call COMPARE_SESSION,$(COMPARE_DIR),model,$*,$(VIEWS_DIR))

# Compare every corner, side by side under make -j
compare-views: $(foreach corner,$(VIEWS_CORNERS),compare-corner-$(corner))
	$(COMPARE_VIEWS) diff --views $(VIEWS_DIR) --out $(COMPARE_DIR) > $(COMPARE_DIR)/compare.log 2>&1; \
	status=$$?; cat $(COMPARE_DIR)/summary.txt 2> /dev/null || tail -n 20 $(COMPARE_DIR)/compare.log; \
	echo "compare-views: every miss is listed in $(COMPARE_DIR)/compare.log"; exit $$status

# Show that the comparison rejects a slow view with planted faults
# The view loses pin host_tlast and has meas_tvalid's clock-to-output raised by a fifth. The good
# view runs alongside, and must show neither fault.
COMPARE_TEST = $(COMPARE_DIR)_test
COMPARE_TEST_MISSES = "slow view has every netlist port, lacks host_tlast" \
  "slow host_tlast on clk_fabric setup slack is on the block side only" \
  "slow meas_tvalid on clk_core max arrival differs by +0.[2-9]"
COMPARE_TEST_VIEWS = python3 $(PROJECT_DIR)/scripts/compare_views.py --corners slow \
  --input-transition $(COMPARE_INPUT_TRANSITION) --tolerance $(COMPARE_TOLERANCE)

test-compare-views:
	rm -rf $(COMPARE_TEST) && mkdir -p $(COMPARE_TEST)/views $(COMPARE_TEST)/good/logs $(COMPARE_TEST)/bad/logs
	ln -s $(VIEWS_DIR)/rpe.v $(VIEWS_DIR)/rpe.lef $(VIEWS_DIR)/rpe_slow.spef $(COMPARE_TEST)/views
	cp $(VIEWS_DIR)/rpe_slow.lib $(COMPARE_TEST)/views
	sed -i 's/pin("host_tlast")/pin("host_tlast_open")/' $(COMPARE_TEST)/views/rpe_slow.lib
	perl -0pi -e 's/(pin\("meas_tvalid"\).*?cell_rise.*?values\(")([^"]*)/$$1.join(",",map{1.2*$$_}split(",",$$2))/se' \
	  $(COMPARE_TEST)/views/rpe_slow.lib
	grep -q 'pin("host_tlast_open")' $(COMPARE_TEST)/views/rpe_slow.lib
	! cmp -s $(VIEWS_DIR)/rpe_slow.lib $(COMPARE_TEST)/views/rpe_slow.lib
	$(COMPARE_TEST_VIEWS) prepare --views $(VIEWS_DIR) --out $(COMPARE_TEST)/good
	$(COMPARE_TEST_VIEWS) prepare --views $(COMPARE_TEST)/views --out $(COMPARE_TEST)/bad
	$(call COMPARE_SESSION,$(COMPARE_TEST)/good,block,slow,$(VIEWS_DIR))
	$(call COMPARE_SESSION,$(COMPARE_TEST)/good,model,slow,$(VIEWS_DIR))
	# Reuse the block's figures, because the faults are in the view alone
	cp $(COMPARE_TEST)/good/block_slow.txt $(COMPARE_TEST)/bad
	$(call COMPARE_SESSION,$(COMPARE_TEST)/bad,model,slow,$(COMPARE_TEST)/views)
	$(COMPARE_TEST_VIEWS) diff --views $(COMPARE_TEST)/views --out $(COMPARE_TEST)/bad > $(COMPARE_TEST)/bad.log 2>&1; \
	status=$$?; sed -n '/^Corner/,$$p' $(COMPARE_TEST)/bad.log; \
	if [ $$status -ne 1 ]; then echo "test-compare-views: exit $$status, expected 1"; exit 1; fi
	$(COMPARE_TEST_VIEWS) diff --views $(VIEWS_DIR) --out $(COMPARE_TEST)/good > $(COMPARE_TEST)/good.log 2>&1; \
	status=$$?; if [ $$status -ne 0 ]; then grep "MISS" $(COMPARE_TEST)/good.log | head; \
	  echo "test-compare-views: the good view's comparison exits $$status, expected 0"; exit 1; fi
	@for miss in $(COMPARE_TEST_MISSES); do \
	  grep "MISS  $$miss" $(COMPARE_TEST)/bad.log || { echo "test-compare-views: the check let pass: $$miss"; exit 1; }; \
	  ! grep "MISS  $$miss" $(COMPARE_TEST)/good.log || { echo "test-compare-views: the good view shows: $$miss"; exit 1; }; \
	done
	@echo "test-compare-views: the check rejected every planted fault and found none in the good view"

# Port arcs of an earlier release's views against this build's
# OLD_VIEWS is the folder of the earlier release's timing views. For a release's own views, give
# FLOW_VARIANT=eco, or give NEW_VIEWS.
OLD_VIEWS ?=
NEW_VIEWS ?= $(VIEWS_DIR)
RELEASES_DIR ?= $(PROJECT_DIR)/build/compare_releases
COMPARE_RELEASES = python3 $(PROJECT_DIR)/scripts/compare_releases.py

.PHONY: compare-releases test-compare-releases

compare-releases:
	@test -n "$(OLD_VIEWS)" || { echo "compare-releases: give OLD_VIEWS, the earlier release's views folder"; exit 1; }
	mkdir -p $(RELEASES_DIR) && rm -f $(RELEASES_DIR)/rpe_*.txt
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  echo "compare-releases: $$corner corner"; \
	  $(COMPARE_RELEASES) --old $(OLD_VIEWS)/rpe_$$corner.lib --new $(NEW_VIEWS)/rpe_$$corner.lib \
	    --report $(RELEASES_DIR)/rpe_$$corner.txt || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "compare-releases: a corner failed"; exit 1; fi; \
	echo "compare-releases: reports in $(RELEASES_DIR)"

# Show that the comparison finds planted changes, none in a view against itself, and stops on faults
# The planted copy has meas_tvalid's clock-to-output 0.100 ns later and cam_a_tlast's hold
# 0.050 ns lower. The fast view of OLD_VIEWS is used, or this build's without it.
RELEASES_TEST = $(RELEASES_DIR)/test
RELEASES_BASE = $(or $(OLD_VIEWS),$(NEW_VIEWS))/rpe_fast.lib

test-compare-releases:
	rm -rf $(RELEASES_TEST) && mkdir -p $(RELEASES_TEST)
	python3 $(PROJECT_DIR)/tests/cases/release_views/make_case.py $(RELEASES_BASE) $(RELEASES_TEST)
	@status=0; \
	compare() { \
	  name=$$1; expected=$$2; old=$$3; new=$$4; \
	  $(COMPARE_RELEASES) --old $$old --new $$new --report $(RELEASES_TEST)/$$name.txt \
	    > $(RELEASES_TEST)/$$name.log 2>&1; result=$$?; \
	  if [ $$result -ne $$expected ]; then \
	    echo "test-compare-releases: $$name exit $$result, expected $$expected"; tail -3 $(RELEASES_TEST)/$$name.log; \
	    status=1; return 1; \
	  fi; \
	}; \
	expect() { \
	  name=$$1; shift; \
	  for line in "$$@"; do \
	    found=$$(grep -m1 -- "$$line" $(RELEASES_TEST)/$$name.log); \
	    if [ -n "$$found" ]; then echo "test-compare-releases: $$name: $$found"; \
	    else echo "test-compare-releases: $$name lacks: $$line"; status=1; fi; \
	  done; \
	}; \
	compare same 0 $(RELEASES_BASE) $(RELEASES_BASE) && \
	  expect same "Largest increase: none" "Largest decrease: none" "Every value is unchanged" "PASS"; \
	compare planted 0 $(RELEASES_BASE) $(RELEASES_TEST)/planted.lib && \
	  expect planted "Largest increase: +0.10000 at meas_tvalid from clk_core .*, rising_edge cell_rise" \
	    "Largest decrease: -0.05000 at cam_a_tlast from clk_core, hold_rising rise_constraint" \
	    "^rising_edge  *cell_fall  .* none  *none$$" "^hold_rising  *fall_constraint .* none  *none$$"; \
	compare garbled 2 $(RELEASES_BASE) $(RELEASES_TEST)/garbled.lib && \
	  expect garbled "FAIL (.*garbled.lib:[0-9]*: '[-0-9.]*e' is not a number)"; \
	compare truncated 2 $(RELEASES_BASE) $(RELEASES_TEST)/truncated.lib && \
	  expect truncated "FAIL (.*truncated.lib:[0-9]*: expected } to close .* found the end of the file)"; \
	compare absent 2 $(RELEASES_BASE) $(RELEASES_TEST)/absent.lib && \
	  expect absent "FAIL (.*absent.lib: no such file)"; \
	compare reindexed 1 $(RELEASES_BASE) $(RELEASES_TEST)/reindexed.lib && \
	  expect reindexed "MISS  cell_rise of the rising_edge arc of meas_tvalid from clk_core has other index values"; \
	compare unpaired 1 $(RELEASES_BASE) $(RELEASES_TEST)/unpaired.lib && \
	  expect unpaired "MISS  pin host_tlast is in the old view only" "MISS  pin host_tlast_open is in the new view only" \
	    "MISS  setup_rising arc of cam_b_tlast from clk_core is in the old view only"; \
	compare no_arcs 1 $(RELEASES_TEST)/no_arcs.lib $(RELEASES_TEST)/no_arcs.lib && \
	  expect no_arcs "FAIL (no arc compared)"; \
	if [ $$status -ne 0 ]; then echo "test-compare-releases: FAIL"; exit 1; fi; \
	echo "test-compare-releases: the planted changes were found, the view against itself is unchanged and every fault stopped the comparison"

# Setup paths of two sign-off runs, endpoint by endpoint
# OLD_SIGNOFF and NEW_SIGNOFF are sign-off output folders (build/signoff/rpe of a run), whose
# timing scripts and the files they name must still be in place. Each is read in an OpenROAD
# session of its own at one corner and mode; the earlier run reports the later one's worst
# endpoints. scripts/compare_setup.py then splits each path's slack into its clock and data terms.
OLD_SIGNOFF ?=
NEW_SIGNOFF ?= $(PROJECT_DIR)/build/signoff/rpe
SETUP_CORNER ?= slow_1p08V_125C
SETUP_MODE ?= func
SETUP_WORST ?= 10
SETUP_DIR ?= $(PROJECT_DIR)/build/compare_setup
SETUP_SESSION = SETUP_PATHS_STA=$(1)/timing/$(SETUP_MODE)/$(SETUP_CORNER)/sta.tcl SETUP_PATHS_OUT=$(SETUP_DIR)/$(2) \
  SETUP_PATHS_WORST=$(SETUP_WORST) SETUP_PATHS_COUNT=3000 \
  openroad -no_splash -no_init -threads 2 -log $(SETUP_DIR)/$(2).log -exit $(PROJECT_DIR)/scripts/setup_paths.tcl

.PHONY: compare-setup

compare-setup:
	@test -n "$(OLD_SIGNOFF)" || { echo "compare-setup: give OLD_SIGNOFF, the earlier run's sign-off folder"; exit 1; }
	rm -rf $(SETUP_DIR) && mkdir -p $(SETUP_DIR)/old $(SETUP_DIR)/new
	SETUP_PATHS_ENDS= $(call SETUP_SESSION,$(NEW_SIGNOFF),new)
	SETUP_PATHS_ENDS="$$(cat $(SETUP_DIR)/new/worst.txt)" $(call SETUP_SESSION,$(OLD_SIGNOFF),old)
	python3 $(PROJECT_DIR)/scripts/compare_setup.py --old $(SETUP_DIR)/old --new $(SETUP_DIR)/new \
	  > $(SETUP_DIR)/compare.txt; status=$$?; cat $(SETUP_DIR)/compare.txt; exit $$status

# Show that the comparison stops on a report that it cannot read, on a missing file and on terms
# that do not add up to the slack, using copies of compare-setup's folders
SETUP_TEST = $(SETUP_DIR)/test

.PHONY: test-compare-setup

test-compare-setup:
	@test -f $(SETUP_DIR)/new/worst.txt || { echo "test-compare-setup: run compare-setup first"; exit 1; }
	@rm -rf $(SETUP_TEST) && mkdir -p $(SETUP_TEST); status=0; \
	first=$$(head -n1 $(SETUP_DIR)/new/worst.txt | sed 's/[^A-Za-z0-9_.]/_/g').rpt; \
	plant() { \
	  name=$$1; rm -rf $(SETUP_TEST)/$$name && cp -r $(SETUP_DIR)/new $(SETUP_TEST)/$$name; \
	}; \
	check() { \
	  name=$$1; expected=$$2; \
	  python3 $(PROJECT_DIR)/scripts/compare_setup.py --old $(SETUP_DIR)/old --new $(SETUP_TEST)/$$name \
	    > $(SETUP_TEST)/$$name.log 2>&1; result=$$?; \
	  if [ $$result -ne 2 ]; then \
	    echo "test-compare-setup: $$name exit $$result, expected 2"; status=1; \
	  elif grep -q -- "$$expected" $(SETUP_TEST)/$$name.log; then \
	    echo "test-compare-setup: $$name: $$(grep -m1 -- "$$expected" $(SETUP_TEST)/$$name.log)"; \
	  else echo "test-compare-setup: $$name lacks: $$expected"; status=1; fi; \
	}; \
	plant garbled; sed -i '0,/library setup time/s/library setup time/library setup tim/' $(SETUP_TEST)/garbled/$$first; \
	check garbled "FAIL (.*: cannot read '.*library setup tim')"; \
	plant absent; rm $(SETUP_TEST)/absent/worst.txt; check absent "FAIL (.*worst.txt: no such file)"; \
	plant summed; sed -i '0,/clock reconvergence pessimism/s/^\( *\)[0-9.][0-9.]*\( .*clock reconvergence pessimism\)/\19.9999\2/' \
	  $(SETUP_TEST)/summed/$$first; \
	check summed "FAIL (.*: the terms' change .* is not the slack's change)"; \
	if python3 $(PROJECT_DIR)/scripts/compare_setup.py --old $(SETUP_DIR)/old --new $(SETUP_DIR)/new > /dev/null; then :; \
	else echo "test-compare-setup: the unchanged folders fail"; status=1; fi; \
	[ $$status -eq 0 ] && echo "test-compare-setup: the comparison rejected every planted fault"; exit $$status
