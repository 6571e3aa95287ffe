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

# Run the bench on mutants of the patched rail memory's write-cycle count, one at a time
# A mutant runs cut_sweep and then, while it survives, the other runs of the copy's design.json.
# Mutants listed as equivalent must pass every run, so that a wrong claim of equivalence fails too.
# ECO1_MUTANTS=NAME ... runs only the mutants named, and ECO1_MUTANT_SRC starts from another
# patched copy, such as one with a bench change under review.
ECO1_MUTANT_DIR = $(ECO1_DIR)/mutants
ECO1_MUTANT_SRC = $(ECO1_SRC)
ECO1_MUTANT_LIST = $(PROJECT_DIR)/tests/cases/eco1_mutants/mutants.txt
ECO1_MUTANT_RTL = rtl/rpe_rail_memory.sv
ECO1_MUTANTS ?=

.PHONY: eco1-mutants

eco1-mutants: eco1-sources
	@list=$(ECO1_MUTANT_LIST); work=$(ECO1_MUTANT_DIR); src=$(ECO1_MUTANT_SRC); file=$(ECO1_MUTANT_RTL); \
	log=$$work/summary.txt; \
	test -f $$list || { echo "eco1-mutants: no mutant list $$list"; exit 1; }; \
	mkdir -p $$work; : > $$log; \
	say() { echo "eco1-mutants: $$*" | tee -a $$log; }; \
	\
	runs=$$(jq -r '.bench.plusargs[]' $$src/design.json | sed -n 's/^+test=\([^ ]*\).*/\1/p'); \
	if ! echo "$$runs" | grep -qx $(ECO1_SWEEP); then \
	  say "the copy's design.json lists no $(ECO1_SWEEP) run"; exit 1; fi; \
	runs="$(ECO1_SWEEP) $$(echo "$$runs" | grep -vx $(ECO1_SWEEP))"; \
	\
	copy() { rm -rf $$work/$$1 && mkdir -p $$work/$$1 && rsync -r --exclude /build $$src/ $$work/$$1/; }; \
	bench() { \
	  ( cd $$work/$$1 && tests/run_bench.sh $$2 ) > $$work/$$1/bench-$$2.txt 2>&1; status=$$?; \
	  verdict=$$(grep -s '^BENCH' $$work/$$1/build/tb/$$2.log | tail -n 1); \
	  if [ $$status -eq 0 ]; then echo pass; \
	  elif [ "$${verdict#BENCH FAIL}" != "$$verdict" ]; then echo "fail $$verdict"; \
	  else echo "none $$(grep -m 1 '^run_bench: build failed\|^FAIL' $$work/$$1/bench-$$2.txt)"; fi; \
	}; \
	\
	echo "eco1-mutants: original copy, runs $$(echo $$runs | tr ' ' ,)"; \
	copy original; \
	for run in $$runs; do \
	  outcome=$$(bench original $$run); \
	  if [ "$$outcome" != pass ]; then say "the original copy does not pass $$run: $${outcome#* }"; exit 1; fi; \
	done; \
	say "original copy passes $$(echo $$runs | wc -w) runs"; \
	\
	tested=0; caught=0; equivalent=0; survivors=""; broken=""; \
	while IFS=$$'\t' read -r -u 3 name kind before after; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  if [ -n "$(ECO1_MUTANTS)" ] && ! echo " $(ECO1_MUTANTS) " | grep -q " $$name "; then continue; fi; \
	  tested=$$((tested + 1)); start=$$(date +%s); \
	  \
	  if [ "$$kind" != live ] && [ "$$kind" != equivalent ]; then \
	    say "$$name ERROR, kind '$$kind' is neither live nor equivalent"; broken="$$broken $$name"; continue; fi; \
	  \
	  # Apply the change to a fresh copy and check that it changed exactly one line \
	  copy $$name; target=$$work/$$name/$$file; \
	  count=$$(grep -oF -- "$$before" $$target | wc -l); \
	  if [ $$count -ne 1 ]; then \
	    say "$$name ERROR, the change applies $$count times, not once"; broken="$$broken $$name"; continue; fi; \
	  text=$$(< $$target); printf '%s\n' "$${text/"$$before"/"$$after"}" > $$target; \
	  changed=$$(diff $$src/$$file $$target | grep -c '^[<>]'); \
	  if [ "$$changed" -ne 2 ]; then \
	    say "$$name ERROR, the mutant differs from the copy in $$changed lines, not in one"; broken="$$broken $$name"; continue; fi; \
	  \
	  # Run the sweep first, then the other runs until one fails \
	  outcome=pass; by=""; \
	  for run in $$runs; do \
	    outcome=$$(bench $$name $$run); by=$$run; \
	    [ "$$outcome" = pass ] || break; \
	  done; \
	  seconds=$$(( $$(date +%s) - start )); \
	  case "$$kind:$${outcome%% *}" in \
	    live:fail) caught=$$((caught + 1)); say "$$name CAUGHT by $$by, $${outcome#fail } ($$seconds s)" ;; \
	    live:pass) survivors="$$survivors $$name"; say "$$name SURVIVED every run ($$seconds s)" ;; \
	    equivalent:pass) equivalent=$$((equivalent + 1)); say "$$name EQUIVALENT, passes every run as listed ($$seconds s)" ;; \
	    equivalent:fail) broken="$$broken $$name"; say "$$name ERROR, listed as equivalent but caught by $$by, $${outcome#fail }" ;; \
	    *) broken="$$broken $$name"; say "$$name ERROR, $$by ended without a verdict: $${outcome#none }" ;; \
	  esac; \
	done 3< $$list; \
	\
	if [ $$tested -eq 0 ]; then say "$$list names no mutant to run"; exit 1; fi; \
	say "$$caught caught, $$equivalent equivalent, $$(echo $$survivors | wc -w) survived, $$(echo $$broken | wc -w) broken of $$tested"; \
	[ -z "$$survivors" ] || say "survivors:$$survivors"; \
	[ -z "$$broken" ] || say "broken:$$broken"; \
	[ -z "$$survivors$$broken" ]
