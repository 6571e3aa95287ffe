# Abstracts of two releases

# A release that takes an earlier one's place at the top level must match its pins exactly
# OLD_ABSTRACT is the earlier release's rpe.lef; NEW_ABSTRACT is this build's.
OLD_ABSTRACT ?=
NEW_ABSTRACT ?= $(VIEWS_WORK)/$(ECO_VARIANT)/rpe.lef
ABSTRACTS_DIR ?= $(PROJECT_DIR)/build/compare_abstracts
COMPARE_ABSTRACTS = python3 $(PROJECT_DIR)/scripts/compare_abstracts.py

.PHONY: compare-abstracts test-compare-abstracts

compare-abstracts:
	@test -n "$(OLD_ABSTRACT)" || { echo "compare-abstracts: give OLD_ABSTRACT, the earlier release's rpe.lef"; exit 1; }
	$(COMPARE_ABSTRACTS) --old $(OLD_ABSTRACT) --new $(NEW_ABSTRACT)

# Show that the comparison finds every planted fault on its own line and passes an unchanged abstract
# The reordered copy and the copy with another obstruction must pass as well.
ABSTRACTS_CASE = $(PROJECT_DIR)/tests/cases/abstract_pins
ABSTRACTS_TEST = $(ABSTRACTS_DIR)/test

test-compare-abstracts:
	@test -n "$(OLD_ABSTRACT)" || { echo "compare-abstracts: give OLD_ABSTRACT, the earlier release's rpe.lef"; exit 1; }
	rm -rf $(ABSTRACTS_TEST) && mkdir -p $(ABSTRACTS_TEST)
	python3 $(ABSTRACTS_CASE)/make_case.py $(ABSTRACTS_CASE)/rpe.lef $(ABSTRACTS_TEST)
	@status=0; \
	compare() { \
	  name=$$1; expected=$$2; line=$$3; misses=$$4; new=$${5:-$(ABSTRACTS_TEST)/$$name.lef}; \
	  $(COMPARE_ABSTRACTS) --old $(ABSTRACTS_CASE)/rpe.lef --new $$new \
	    > $(ABSTRACTS_TEST)/$$name.log 2>&1; result=$$?; \
	  found=$$(grep -m1 -- "$$line" $(ABSTRACTS_TEST)/$$name.log); \
	  count=$$(grep -c "MISS  " $(ABSTRACTS_TEST)/$$name.log); \
	  if [ $$result -ne $$expected ]; then \
	    echo "test-compare-abstracts: $$name exit $$result, expected $$expected"; tail -3 $(ABSTRACTS_TEST)/$$name.log; status=1; \
	  elif [ -z "$$found" ]; then \
	    echo "test-compare-abstracts: $$name lacks: $$line"; tail -3 $(ABSTRACTS_TEST)/$$name.log; status=1; \
	  elif [ $$count -ne $$misses ]; then \
	    echo "test-compare-abstracts: $$name has $$count differences, expected $$misses"; status=1; \
	  else echo "test-compare-abstracts: $$name: $$found"; fi; \
	}; \
	compare same 0 "PASS, 8 pins and 11 shapes compared" 0 $(ABSTRACTS_CASE)/rpe.lef; \
	compare shuffled 0 "PASS, 8 pins and 11 shapes compared" 0; \
	compare obstruction 0 "PASS, 8 pins and 11 shapes compared" 0; \
	grep -q "new: OBS ignored, 4 shapes on 3 layers" $(ABSTRACTS_TEST)/obstruction.log || \
	  { echo "test-compare-abstracts: obstruction does not say that OBS was ignored"; status=1; }; \
	compare moved 1 "MISS  pin clk_core RECT Metal2 1187.42 0 1187.62 0.6 moved by 0.48 0 to Metal2 1187.9 0 1188.1 0.6$$" 1; \
	compare layer 1 "MISS  pin cam_a_tdata\[0\] RECT 0 597.91 0.6 598.11 is on Metal3 in the old abstract and on Metal4 in the new$$" 1; \
	compare no_supply 1 "MISS  ground pin VSS is in the old abstract only$$" 1; \
	compare extra_pin 1 "MISS  signal pin scan_out\[8\] is in the new abstract only$$" 1; \
	compare direction 1 "MISS  pin host_tready DIRECTION is OUTPUT in the old abstract and INPUT in the new$$" 1; \
	compare size 1 "MISS  SIZE is 2375.52 BY 1409.94 in the old abstract and 2375.52 BY 1410.3 in the new$$" 1; \
	compare unparsed 1 "FAIL (.*unparsed.lef:[0-9]*: PIN clk_core: statement ANTENNAGATEAREA is not read)" 0; \
	compare no_port 1 "FAIL (.*no_port.lef:[0-9]*: PIN meas_tvalid has no PORT)" 0; \
	compare no_macro 1 "FAIL (.*no_macro.lef: has no MACRO rpe)" 0; \
	compare off_grid 1 "FAIL (.*off_grid.lef:[0-9]*: 1188.3805 is off the 1000 per micron database grid)" 0; \
	compare absent 1 "FAIL (.*absent.lef: cannot read (No such file or directory))" 0; \
	if [ $$status -ne 0 ]; then echo "test-compare-abstracts: FAIL"; exit 1; fi; \
	echo "test-compare-abstracts: every planted fault failed with its own message and the unchanged abstract passed"
