# Hand-off views

# Views of the final database, or trial views of an earlier stage in a folder of their own
VIEWS_STAGE ?= 6_final
VIEWS_WORK ?= $(PROJECT_DIR)/build/views
VIEWS_DIR = $(VIEWS_WORK)/$(FLOW_VARIANT)$(if $(filter-out 6_final,$(VIEWS_STAGE)),_$(VIEWS_STAGE))
VIEWS_ODB = $(FLOW_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_CORNERS = slow fast typ
VIEWS_MODES = func shift
VIEWS_KEEPOUT := $(shell sed -n 's/^export KEEPOUT_SIZE *= *//p' $(FLOW_DIR)/config.mk)

# Extraction by corner
# Sign-off extracts with the kit's OpenRCX rules (the platform's are the same file), which are
# nominal only, and takes the slow and fast corners' capacitance as 1.12 and 0.88 times nominal.
# The views do the same with adjust_rc. The kit's max and min Magic rule files are not used: they
# give about three times the nominal wire capacitance at both corners.
KIT_RCX = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
VIEWS_RCX = $(KIT_RCX)/IHP_rcx_patterns.rules
VIEWS_CAP_slow = 1.12
VIEWS_CAP_typ = 1.0
VIEWS_CAP_fast = 0.88

VIEWS_FILES = rpe.lef rpe.v $(foreach mode,$(VIEWS_MODES),rpe_$(mode).sdc) $(foreach corner,$(VIEWS_CORNERS),rpe_$(corner).lib) \
  $(if $(filter 6_final,$(VIEWS_STAGE)),rpe.gds)
VIEWS = $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))

VIEWS_SCRIPT = $(FLOW_DIR)/scripts/write_views.tcl
VIEWS_RUN = $(ORFS) run RUN_SCRIPT=$(VIEWS_SCRIPT) LOG_DIR=$(VIEWS_DIR)/logs \
  VIEWS_DIR=$(VIEWS_DIR) VIEWS_STAGE=$(VIEWS_STAGE)
VIEWS_CHECK = python3 $(FLOW_DIR)/scripts/check_views.py --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) \
  --stage $(VIEWS_STAGE) --keepout $(VIEWS_KEEPOUT)

.PHONY: views check-views test-views

views: $(VIEWS)
	$(VIEWS_CHECK) --views $(VIEWS_DIR)

check-views:
	$(VIEWS_CHECK) --views $(VIEWS_DIR)

# Copy the constraints without their drivers and loads, and with scan_en free
# The timing views carry scan_en's setup and hold arcs, so that the top level times it at its shift
# clock; the functional constraints view still holds it at 0.
# write_timing_model counts the clock port's driving cell into every arc, and the output load into
# every output table, which then gave clock-to-output 4 to 71 ps late at the top level's own load.
# The timing views are written from a copy without set_driving_cell and set_load, and the top level
# adds its own.
$(VIEWS_DIR)/work/constraints/func.sdc: $(wildcard $(PROJECT_DIR)/constraints/*.sdc) $(FLOW_DIR)/views.mk
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(filter %.sdc,$^) $(@D)
	grep -n "^[[:space:]]*\(set_driving_cell\|set_load\) " $(@D)/*.sdc || true
	sed -i "/^[[:space:]]*\(set_driving_cell\|set_load\) /d" $(@D)/*.sdc
	@! grep -n "set_driving_cell\|set_load" $(@D)/*.sdc || { echo "views: a set_driving_cell or set_load is left"; exit 1; }
	grep -q "^ *set_case_analysis 0 \[rpe_ports scan_en\]$$" $(@D)/rpe.sdc
	sed -i "/^ *set_case_analysis 0 \[rpe_ports scan_en\]$$/d" $(@D)/rpe.sdc
	@! grep -n "case_analysis.*scan_en" $(@D)/*.sdc || { echo "views: scan_en is still held"; exit 1; }

# Extract and write one corner's timing view in a session of its own
$(VIEWS_DIR)/rpe_%.lib: $(VIEWS_ODB) $(VIEWS_SCRIPT) $(VIEWS_DIR)/work/constraints/func.sdc
	mkdir -p $(@D)
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=$* VIEWS_CORNER=$* VIEWS_WRITE=timing VIEWS_RCX=$(VIEWS_RCX) VIEWS_CAP=$(VIEWS_CAP_$*) \
	  VIEWS_SDC=$(VIEWS_DIR)/work/constraints/func.sdc

# Write the functional constraints, netlist and abstract with the slow corner's parasitics
$(VIEWS_DIR)/rpe_func.sdc $(VIEWS_DIR)/rpe.v $(VIEWS_DIR)/rpe.lef &: $(VIEWS_ODB) $(VIEWS_SCRIPT) $(VIEWS_DIR)/rpe_slow.lib \
  $(FLOW_DIR)/scripts/common.tcl
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=block VIEWS_CORNER=slow VIEWS_WRITE=block \
	  VIEWS_SDC=$(PROJECT_DIR)/constraints/func.sdc

# Write the shift constraints
$(VIEWS_DIR)/rpe_shift.sdc: $(VIEWS_ODB) $(VIEWS_SCRIPT) $(VIEWS_DIR)/rpe_slow.lib
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=shift VIEWS_CORNER=slow VIEWS_WRITE=constraints VIEWS_MODE=shift \
	  VIEWS_SDC=$(PROJECT_DIR)/constraints/shift.sdc

$(VIEWS_DIR)/rpe.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Show that the check rejects views with planted faults
# The fast view is replaced by the slow one, as a session with both corners loaded would write it.
VIEWS_BAD = $(VIEWS_DIR)_bad
VIEWS_BAD_MISSES = "rpe_shift.sdc is missing" "rpe_typ.lib holds 0 bytes" "fast clock-to-output is below slow at 0 of" \
  "rpe_fast.lib has all .* lacks meas_tvalid" "rpe.lef has all .* lacks host_tready" \
  "rpe.lef has no obstruction below TopMetal1 in the keep-out, has Metal3" \
  "rpe_func.sdc holds scan_en at 0" "rpe_slow.lib has setup_rising arcs of scan_en to clk_core and clk_fabric, has them to clk_fabric"

test-views: $(VIEWS)
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	cp $(filter-out %.gds,$(VIEWS)) $(VIEWS_BAD)
	$(if $(wildcard $(VIEWS_DIR)/*.gds $(VIEWS_DIR)/*.spef),ln -s $(wildcard $(VIEWS_DIR)/*.gds $(VIEWS_DIR)/*.spef) $(VIEWS_BAD))
	rm $(VIEWS_BAD)/rpe_shift.sdc
	sed -i 's/set_case_analysis 0 \[get_ports {scan_en}\]/set_case_analysis 1 [get_ports {scan_en}]/' $(VIEWS_BAD)/rpe_func.sdc
	grep -q "set_case_analysis 1 \[get_ports {scan_en}\]" $(VIEWS_BAD)/rpe_func.sdc
	perl -0pi -e 's/(pin\("scan_en"\).*?related_pin : "clk_core";\s*timing_type : )setup_rising/$${1}removed_rising/s' \
	  $(VIEWS_BAD)/rpe_slow.lib
	grep -q "removed_rising" $(VIEWS_BAD)/rpe_slow.lib
	: > $(VIEWS_BAD)/rpe_typ.lib
	cp $(VIEWS_DIR)/rpe_slow.lib $(VIEWS_BAD)/rpe_fast.lib
	sed -i 's/pin("meas_tvalid")/pin("meas_tvalid_open")/' $(VIEWS_BAD)/rpe_fast.lib
	grep -q 'pin("meas_tvalid_open")' $(VIEWS_BAD)/rpe_fast.lib
	sed -i '/^ *PIN host_tready$$/,/^ *END host_tready$$/d' $(VIEWS_BAD)/rpe.lef
	! grep -q "PIN host_tready$$" $(VIEWS_BAD)/rpe.lef
	awk '$$1 == "SIZE" {size = $$2 " " $$4} {print} /^ *OBS *$$/ {obs = 1} \
	  obs && /LAYER Metal3 ;/ {print "      RECT  0 0 " size " ;"; obs = 0}' \
	  $(VIEWS_BAD)/rpe.lef > $(VIEWS_BAD)/rpe.lef.planted
	mv $(VIEWS_BAD)/rpe.lef.planted $(VIEWS_BAD)/rpe.lef
	$(VIEWS_CHECK) --views $(VIEWS_BAD) > $(VIEWS_BAD)/check.log 2>&1; \
	status=$$?; cat $(VIEWS_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "test-views: exit $$status, expected 1"; exit 1; fi
	@for miss in $(VIEWS_BAD_MISSES); do \
	  grep -q "MISS  $$miss" $(VIEWS_BAD)/check.log || { echo "test-views: the check let pass: $$miss"; exit 1; }; \
	done
	@echo "test-views: the check rejected every planted fault"
