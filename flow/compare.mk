# Timing views against the routed block

COMPARE_DIR ?= $(VIEWS_DIR)/compare
COMPARE_TOLERANCE ?= 0.02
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
	$(COMPARE_VIEWS) diff --views $(VIEWS_DIR) --out $(COMPARE_DIR)
