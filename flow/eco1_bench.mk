# Release 1.2 bench on the ECO's patched copy, and release 1.1's RTL against it

# Release 1.1's RTL with the patched bench and cases, in a folder of its own so that each side
# keeps its own Verilator build
ECO1_FROZEN_DIR = $(ECO1_DIR)/bench-frozen
ECO1_COMPARE_DIR = $(ECO1_DIR)/bench-compare
ECO1_SWEEP = cut_sweep
# Plusargs of the sweep as design.json lists them, then those that sign-off adds
ECO1_SWEEP_ARGS = $$(jq -r '.bench.plusargs[] | select(test("\\+test=$(ECO1_SWEEP)( |$$)"))' design.json) \
  +period_ns=$$(jq -r '.clocks[0].period_ns' design.json)
COMPARE_RECORDS = python3 $(PROJECT_DIR)/scripts/compare_records.py
COMPARE_RECORDS_CASES = $(PROJECT_DIR)/tests/cases/compare_records_bad

.PHONY: eco1-bench eco1-bench-frozen eco1-frozen-copy compare-records test-compare-records \
  eco1-bench-cut-twice

# Run every bench run of the patched copy
eco1-bench: eco1-sources
	cd $(ECO1_SRC) && tests/run_bench.sh

# Run the double cut before a whole frame, a known failure on both releases
# The fault is left in because release 1.2 must not change the sums. The target exits with the
# bench's status, so it fails until the fault is fixed.
ECO1_CUT_TWICE_LOG = $(ECO1_SRC)/build/tb/cut_twice.log

eco1-bench-cut-twice: eco1-sources
	rm -f $(ECO1_CUT_TWICE_LOG)
	cd $(ECO1_SRC) && tests/run_bench.sh cut_twice; \
	status=$$?; \
	if [ -f $(ECO1_CUT_TWICE_LOG) ]; then grep '^ERROR\|^BENCH' $(ECO1_CUT_TWICE_LOG); fi; \
	exit $$status

# Copy the patched bench and cases beside release 1.1's RTL
# The copy is synchronised by content, as in eco1-sources, so that Verilator's build is kept.
eco1-frozen-copy: eco1-sources
	mkdir -p $(ECO1_FROZEN_DIR)
	rsync -r --checksum --delete --exclude /build --exclude /rtl $(ECO1_SRC)/ $(ECO1_FROZEN_DIR)/
	rsync -r --checksum --delete $(PROJECT_DIR)/rtl/ $(ECO1_FROZEN_DIR)/rtl/
	diff -r $(PROJECT_DIR)/rtl $(ECO1_FROZEN_DIR)/rtl
	! diff -rq $(ECO1_SRC)/rtl $(ECO1_FROZEN_DIR)/rtl > /dev/null

# Run the sweep on release 1.1's RTL, which must fail with row-latency errors alone
# The log is kept in build/eco1/bench-frozen/build/tb/.
eco1-bench-frozen: eco1-frozen-copy
	cd $(ECO1_FROZEN_DIR) && tests/run_bench.sh $(ECO1_SWEEP); \
	status=$$?; log=$(ECO1_FROZEN_DIR)/build/tb/$(ECO1_SWEEP).log; \
	test -f $$log || { echo "eco1-bench-frozen: no log, so the bench did not run"; exit 1; }; \
	grep '^ERROR\|^FIGURE' $$log; \
	verdict=$$(grep '^BENCH' $$log); \
	if [ $$status -eq 0 ]; then echo "eco1-bench-frozen: the sweep passes on release 1.1's RTL"; exit 1; fi; \
	if ! echo "$$verdict" | grep -q '^BENCH FAIL: [0-9]* row latency$$'; then \
	  echo "eco1-bench-frozen: the sweep fails with '$$verdict', not with row-latency errors alone"; exit 1; fi; \
	echo "eco1-bench-frozen: the sweep fails on release 1.1's RTL as it must ($$verdict), see $$log"

# Print every record of the sweep on release 1.1's RTL and on the patched RTL, and compare them
# outside the write cycle of the point records
compare-records: eco1-bench-frozen
	cd $(ECO1_SRC) && tests/run_bench.sh $(ECO1_SWEEP)
	mkdir -p $(ECO1_COMPARE_DIR)
	cd $(ECO1_FROZEN_DIR) && build/tb/Vrpe_tb $(ECO1_SWEEP_ARGS) +print_records \
	  > $(ECO1_COMPARE_DIR)/release-1.1.log 2>&1
	cd $(ECO1_SRC) && build/tb/Vrpe_tb $(ECO1_SWEEP_ARGS) +print_records \
	  > $(ECO1_COMPARE_DIR)/release-1.2.log 2>&1
	$(COMPARE_RECORDS) --list $(ECO1_COMPARE_DIR)/release-1.1.log $(ECO1_COMPARE_DIR)/release-1.2.log

# Show that the comparison fails on planted differences and passes on the write cycle alone
test-compare-records:
	@dir=$(COMPARE_RECORDS_CASES); failed=0; tested=0; \
	while IFS=$$'\t' read -r name status text; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  orders="reference.log:$$name $$name:reference.log"; \
	  [ "$$name" = reference.log ] && orders=reference.log:reference.log; \
	  for order in $$orders; do \
	    set -- $${order%%:*} $${order#*:}; tested=$$((tested + 1)); \
	    out=$$($(COMPARE_RECORDS) $$dir/$$1 $$dir/$$2); got=$$?; \
	    if [ $$got -ne $$status ] || ! echo "$$out" | grep -qF -- "$$text"; then \
	      echo "$$out"; echo "test-compare-records: FAIL $$1 against $$2: exit $$got, expected $$status with '$$text'"; \
	      failed=$$((failed + 1)); \
	    else \
	      echo "test-compare-records: $$1 against $$2: exit $$got, $$(echo "$$out" | grep -F -- "$$text" | head -n 1)"; \
	    fi; \
	  done; \
	done < $$dir/expected.txt; \
	if [ $$tested -eq 0 ]; then echo "test-compare-records: $$dir/expected.txt lists no file"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "test-compare-records: $$failed of $$tested comparisons went wrong"; exit 1; fi; \
	echo "test-compare-records: all $$tested comparisons gave the expected outcome"
