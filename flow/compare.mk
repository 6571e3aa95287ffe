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
