# Release 1.3 bench on the patched copy, and release 1.2's RTL against it

# Release 1.2's RTL with release 1.3's bench, model and cases, in a folder of its own so that each
# side keeps its own Verilator build
ECO2_FROZEN_DIR = $(ECO2_DIR)/bench-frozen
ECO2_FROZEN_SRC = $(ECO2_FROZEN_DIR)/src
ECO2_FROZEN_PATCHES = $(filter-out %/rtl.patch,$(ECO2_PATCHES))
ECO2_COMPARE_DIR = $(ECO2_DIR)/bench-compare

# Runs that hold release 1.3's cases, and the records of those runs that release 1.2's RTL gets
# wrong, as the bench names them
ECO2_NEW_RUNS = cut_sweep
ECO2_FROZEN_MISSES = frame record 0,frame record 1,pose record 4,frame record 4,pose record 5,frame record 5

.PHONY: eco2-bench eco2-bench-cut-twice eco2-frozen-copy eco2-bench-frozen compare-records-eco2 \
  eco2-compare-logs test-compare-records-eco2

# Run every bench run of the patched copy
eco2-bench: eco2-sources
	cd $(ECO2_SRC) && tests/run_bench.sh

# Run the double cut before a whole frame, which release 1.3 must pass
ECO2_CUT_TWICE_LOG = $(ECO2_SRC)/build/tb/cut_twice.log

eco2-bench-cut-twice: eco2-sources
	rm -f $(ECO2_CUT_TWICE_LOG)
	cd $(ECO2_SRC) && tests/run_bench.sh cut_twice; \
	status=$$?; \
	if [ -f $(ECO2_CUT_TWICE_LOG) ]; then grep '^ERROR\|^BENCH' $(ECO2_CUT_TWICE_LOG); fi; \
	exit $$status

# Apply every patch but release 1.3's RTL patch to a copy of its own
# The copy must differ from the patched copy in rtl/ alone, and its RTL must be release 1.2's.
eco2-frozen-copy: eco2-sources
	test -n "$(filter %/rtl.patch,$(ECO2_PATCHES))"
	$(MAKE) --no-print-directory eco2-sources ECO2_DIR=$(ECO2_FROZEN_DIR) ECO2_PATCHES="$(ECO2_FROZEN_PATCHES)"
	rm -rf $(ECO2_FROZEN_DIR)/rtl-1.2 && cp -r $(PROJECT_DIR)/rtl $(ECO2_FROZEN_DIR)/rtl-1.2
	patch -p2 --batch --no-backup-if-mismatch -d $(ECO2_FROZEN_DIR)/rtl-1.2 < $(PROJECT_DIR)/eco/rtl.patch > /dev/null
	diff -r $(ECO2_FROZEN_DIR)/rtl-1.2 $(ECO2_FROZEN_SRC)/rtl
	diff -r -x build -x rtl $(ECO2_SRC) $(ECO2_FROZEN_SRC)
	! diff -rq $(ECO2_SRC)/rtl $(ECO2_FROZEN_SRC)/rtl > /dev/null

# Run every run on release 1.2's RTL: the runs of release 1.3's cases must fail on exactly the
# records of ECO2_FROZEN_MISSES, with no other error, and every other run must pass
# The failing lines are kept in build/.../bench-frozen/misses.txt.
eco2-bench-frozen: eco2-frozen-copy
	@cd $(ECO2_FROZEN_SRC) && tests/run_bench.sh > $(ECO2_FROZEN_DIR)/bench.txt 2>&1; \
	cat $(ECO2_FROZEN_DIR)/bench.txt; \
	failed=0; : > $(ECO2_FROZEN_DIR)/misses.txt; \
	runs=$$(jq -r '.bench.plusargs[]' $(ECO2_FROZEN_SRC)/design.json | sed -n 's/^+test=\([^ ]*\).*/\1/p'); \
	for run in $$runs; do \
	  log=$(ECO2_FROZEN_SRC)/build/tb/$$run.log; \
	  if [ ! -f $$log ]; then echo "eco2-bench-frozen: $$run has no log"; failed=1; continue; fi; \
	  verdict=$$(grep '^BENCH' $$log | tail -n 1); \
	  if ! echo " $(ECO2_NEW_RUNS) " | grep -q " $$run "; then \
	    if [ "$$verdict" != "BENCH PASS" ]; then \
	      echo "eco2-bench-frozen: $$run holds no new case but gives '$$verdict'"; failed=1; fi; \
	    continue; \
	  fi; \
	  grep '^ERROR\|^BENCH' $$log | sed "s/^/$$run: /" >> $(ECO2_FROZEN_DIR)/misses.txt; \
	  misses=$$(sed -n 's/^ERROR record mismatch: cycle [0-9]*: \(.* record [0-9]*\) differs:.*/\1/p' $$log | paste -sd, -); \
	  others=$$(grep '^ERROR' $$log | grep -vc '^ERROR record mismatch: cycle [0-9]*: .* record [0-9]* differs:'); \
	  count=$$(echo "$(ECO2_FROZEN_MISSES)" | tr ',' '\n' | wc -l); \
	  if [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "eco2-bench-frozen: $$run passes on release 1.2's RTL"; failed=1; \
	  elif [ "$$misses" != "$(ECO2_FROZEN_MISSES)" ] || [ "$$others" -ne 0 ] \
	      || [ "$$verdict" != "BENCH FAIL: $$count record mismatch" ]; then \
	    echo "eco2-bench-frozen: $$run fails on '$$misses' with $$others other errors ($$verdict), not on '$(ECO2_FROZEN_MISSES)' alone"; \
	    failed=1; \
	  else \
	    echo "eco2-bench-frozen: $$run fails on release 1.2's RTL as it must ($$verdict: $$misses)"; \
	  fi; \
	done; \
	echo "eco2-bench-frozen: failing lines in $(ECO2_FROZEN_DIR)/misses.txt"; \
	exit $$failed

# Print the records of every run outside ECO2_NEW_RUNS on release 1.2's RTL and on release 1.3's,
# and compare them
eco2-compare-runs = jq -r '.bench.plusargs[]' $(1)/design.json | while read -r entry; do \
	  run=$$(echo "$$entry" | sed -n 's/^+test=\([^ ]*\).*/\1/p'); \
	  echo " $(ECO2_NEW_RUNS) " | grep -q " $$run " || echo "$$run $$entry"; \
	done

# The patched copy's bench is built afresh by a run of its own, whose verdict eco2-bench gives.
compare-records-eco2: eco2-bench-frozen
	rm -f $(ECO2_SRC)/build/tb/Vrpe_tb
	cd $(ECO2_SRC) && tests/run_bench.sh $(ECO2_NEW_RUNS) || true
	test -x $(ECO2_SRC)/build/tb/Vrpe_tb
	rm -rf $(ECO2_COMPARE_DIR) && mkdir -p $(ECO2_COMPARE_DIR)/release-1.2 $(ECO2_COMPARE_DIR)/release-1.3
	period=$$(jq -r '.clocks[0].period_ns' $(ECO2_SRC)/design.json); \
	$(call eco2-compare-runs,$(ECO2_SRC)) | while read -r run entry; do \
	  echo "compare-records-eco2: printing the records of $$run"; \
	  (cd $(ECO2_FROZEN_SRC) && build/tb/Vrpe_tb $$entry +period_ns=$$period +print_records \
	    > $(ECO2_COMPARE_DIR)/release-1.2/$$run.log 2>&1); \
	  (cd $(ECO2_SRC) && build/tb/Vrpe_tb $$entry +period_ns=$$period +print_records \
	    > $(ECO2_COMPARE_DIR)/release-1.3/$$run.log 2>&1); \
	  echo $$run >> $(ECO2_COMPARE_DIR)/runs.txt; \
	done
	$(MAKE) --no-print-directory eco2-compare-logs ECO2_COMPARE_LOGS=$(ECO2_COMPARE_DIR)

# Compare the logs of each run that runs.txt lists under ECO2_COMPARE_LOGS
# Both releases count the write cycle alike, so a point record that differs in its write cycle
# alone fails here too.
ECO2_COMPARE_LOGS ?= $(ECO2_COMPARE_DIR)

eco2-compare-logs:
	@dir=$(ECO2_COMPARE_LOGS); failed=0; compared=0; \
	test -f $$dir/runs.txt || { echo "eco2-compare-logs: no list of runs in $$dir"; exit 1; }; \
	for run in $$(cat $$dir/runs.txt); do \
	  compared=$$((compared + 1)); \
	  out=$$($(COMPARE_RECORDS) --list $$dir/release-1.2/$$run.log $$dir/release-1.3/$$run.log); status=$$?; \
	  if [ $$status -ne 0 ] || ! echo "$$out" | grep -q '^compare_records: 0 point records differ in bits 33:17 alone$$'; then \
	    echo "$$out" | grep 'ERROR\|DIFFERENT\|write cycle\|bits 33:17'; \
	    echo "eco2-compare-logs: $$run FAILS, its records differ between the releases"; failed=$$((failed + 1)); \
	  else \
	    echo "eco2-compare-logs: $$run equal, $$(echo "$$out" | sed -n 's/^compare_records: \(.*\) records in .*/\1/p')"; \
	  fi; \
	done; \
	if [ $$compared -eq 0 ]; then echo "eco2-compare-logs: $$dir/runs.txt lists no run"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "eco2-compare-logs: FAIL, $$failed of $$compared runs differ"; exit 1; fi; \
	echo "eco2-compare-logs: PASS, every record of $$compared runs is equal on releases 1.2 and 1.3"

# Show that the comparison fails on differences planted in copies of the compared logs
# Each case copies the logs, plants one change, and gives the exit status and text expected.
ECO2_PLANTED_DIR = $(ECO2_DIR)/bench-compare-planted
eco2-flip-bit = python3 -c 'import sys; path, kind, index, beat, bit = sys.argv[1:]; \
	key = f"RECORD {kind} {index} {beat} "; lines = open(path).read().split("\n"); \
	hits = [n for n, line in enumerate(lines) if line.startswith(key)]; assert len(hits) == 1, key; \
	value = int(lines[hits[0]].split()[-1], 16) ^ (1 << int(bit)); \
	lines[hits[0]] = key + f"{value:016x}"; open(path, "w").write("\n".join(lines))' $(1)

test-compare-records-eco2:
	@test -f $(ECO2_COMPARE_DIR)/runs.txt || { echo "test-compare-records-eco2: run make compare-records-eco2 first"; exit 1; }; \
	failed=0; tested=0; \
	plant() { rm -rf $(ECO2_PLANTED_DIR)/$$1 && cp -r $(ECO2_COMPARE_DIR) $(ECO2_PLANTED_DIR)/$$1; }; \
	mkdir -p $(ECO2_PLANTED_DIR); \
	first=$$(head -n 1 $(ECO2_COMPARE_DIR)/runs.txt); last=$$(tail -n 1 $(ECO2_COMPARE_DIR)/runs.txt); \
	plant unchanged; \
	plant frame_bit && $(call eco2-flip-bit,$(ECO2_PLANTED_DIR)/frame_bit/release-1.3/$$first.log frame 0 1 0); \
	plant pose_bit && $(call eco2-flip-bit,$(ECO2_PLANTED_DIR)/pose_bit/release-1.2/$$last.log pose 0 2 40); \
	plant write_cycle && $(call eco2-flip-bit,$(ECO2_PLANTED_DIR)/write_cycle/release-1.3/$$last.log point_a 0 0 17); \
	plant missing_log && rm $(ECO2_PLANTED_DIR)/missing_log/release-1.3/$$last.log; \
	plant no_runs && : > $(ECO2_PLANTED_DIR)/no_runs/runs.txt; \
	for case in "unchanged 0 PASS, every record" "frame_bit 1 $$first FAILS" "pose_bit 1 $$last FAILS" \
	    "write_cycle 1 1 point record differs in bits 33:17 alone" "missing_log 1 $$last FAILS" \
	    "no_runs 1 lists no run"; do \
	  set -- $$case; name=$$1; want=$$2; shift 2; text="$$*"; tested=$$((tested + 1)); \
	  out=$$($(MAKE) --no-print-directory eco2-compare-logs ECO2_COMPARE_LOGS=$(ECO2_PLANTED_DIR)/$$name 2>&1); \
	  got=$$([ $$? -eq 0 ] && echo 0 || echo 1); \
	  if [ $$got -ne $$want ] || ! echo "$$out" | grep -qF -- "$$text"; then \
	    echo "$$out" | tail -n 5; \
	    echo "test-compare-records-eco2: FAIL $$name: exit $$got, expected $$want with '$$text'"; failed=$$((failed + 1)); \
	  else \
	    echo "test-compare-records-eco2: $$name: exit $$got, $$(echo "$$out" | grep -F -- "$$text" | head -n 1)"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "test-compare-records-eco2: $$failed of $$tested cases went wrong"; exit 1; fi; \
	echo "test-compare-records-eco2: all $$tested cases gave the expected outcome"

# Run every check on hand-written mutants of release 1.3's new logic, one at a time
# Each mutant is a patch on the patched copy's RTL. A mutant runs every run of the copy's
# design.json, cut_twice and the unit testbenches of run_resid.sh, and is caught when one of them
# fails. Every check runs, so that the summary names all that catch the mutant.
# ECO2_MUTANTS=NAME ... runs only the mutants named.
ECO2_MUTANT_DIR = $(ECO2_DIR)/mutants
ECO2_MUTANT_CASES = $(PROJECT_DIR)/tests/cases/eco2_mutants
ECO2_MUTANTS ?=

.PHONY: eco2-mutants

eco2-mutants: eco2-sources
	@list=$(ECO2_MUTANT_CASES)/mutants.txt; work=$(ECO2_MUTANT_DIR); src=$(ECO2_SRC); \
	log=$$work/summary.txt; \
	test -f $$list || { echo "eco2-mutants: no mutant list $$list"; exit 1; }; \
	mkdir -p $$work; : > $$log; \
	say() { echo "eco2-mutants: $$*" | tee -a $$log; }; \
	\
	runs="$$(jq -r '.bench.plusargs[]' $$src/design.json | sed -n 's/^+test=\([^ ]*\).*/\1/p' | paste -sd' ' -) cut_twice"; \
	copy() { rm -rf $$work/$$1 && mkdir -p $$work/$$1 && rsync -r --exclude /build $$src/ $$work/$$1/; }; \
	checks() { \
	  ( cd $$work/$$1 && tests/run_bench.sh $$runs ) > $$work/$$1/bench.txt 2>&1; \
	  ( cd $$work/$$1 && UNIT_WORK=$$work/$$1/build/unit tests/unit/run_resid.sh ) > $$work/$$1/unit.txt 2>&1; \
	  unit=$$?; \
	  for run in $$runs; do \
	    line=$$(grep "^PASS $$run \|^FAIL $$run " $$work/$$1/bench.txt); \
	    case "$$line" in \
	      PASS*) ;; \
	      FAIL*) echo "$$run ($$(grep -s '^BENCH' $$work/$$1/build/tb/$$run.log | tail -n 1))" ;; \
	      *) echo "$$run (no verdict: $$(grep -m 1 '^run_bench: build failed' $$work/$$1/bench.txt))" ;; \
	    esac; \
	  done; \
	  if [ $$unit -ne 0 ]; then \
	    echo "run_resid.sh ($$(grep -h -m 1 '^ERROR\|build failed\|no point dump' $$work/$$1/unit.txt $$work/$$1/build/unit/*.log 2>/dev/null | head -n 1))"; \
	  fi; \
	}; \
	\
	echo "eco2-mutants: original copy, runs $$(echo $$runs | tr ' ' ,) and run_resid.sh"; \
	copy original; \
	failing=$$(checks original); \
	if [ -n "$$failing" ]; then say "the original copy fails: $$(echo $$failing)"; exit 1; fi; \
	say "original copy passes $$(echo $$runs | wc -w) runs and run_resid.sh"; \
	\
	tested=0; caught=0; survivors=""; broken=""; \
	while IFS=$$'\t' read -r -u 3 name kind text; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  if [ -n "$(ECO2_MUTANTS)" ] && ! echo " $(ECO2_MUTANTS) " | grep -q " $$name "; then continue; fi; \
	  tested=$$((tested + 1)); start=$$(date +%s); \
	  if [ "$$kind" != live ]; then say "$$name ERROR, kind '$$kind' is not live"; broken="$$broken $$name"; continue; fi; \
	  \
	  # Apply the mutant's patch to a fresh copy, which must change the RTL alone \
	  copy $$name; \
	  if ! patch -p1 --batch --no-backup-if-mismatch -d $$work/$$name < $(ECO2_MUTANT_CASES)/$$name.patch > $$work/$$name.patch.txt 2>&1; then \
	    say "$$name ERROR, its patch does not apply"; broken="$$broken $$name"; continue; fi; \
	  changed=$$(diff -rq -x build $$src $$work/$$name | grep -vc '^Files [^ ]*/rtl/[^ ]* and '); \
	  if [ "$$changed" -ne 0 ] || diff -rq -x build $$src $$work/$$name > /dev/null; then \
	    say "$$name ERROR, the patch must change the RTL and nothing else"; broken="$$broken $$name"; continue; fi; \
	  \
	  # Run every check and name those that fail \
	  failing=$$(checks $$name | paste -sd';' -); \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ -n "$$failing" ]; then caught=$$((caught + 1)); say "$$name CAUGHT by $$failing ($$seconds s)"; \
	  else survivors="$$survivors $$name"; say "$$name SURVIVED every check ($$seconds s)"; fi; \
	done 3< $$list; \
	\
	if [ $$tested -eq 0 ]; then say "$$list names no mutant to run"; exit 1; fi; \
	say "$$caught caught, $$(echo $$survivors | wc -w) survived, $$(echo $$broken | wc -w) broken of $$tested"; \
	[ -z "$$survivors" ] || say "survivors:$$survivors"; \
	[ -z "$$broken" ] || say "broken:$$broken"; \
	[ -z "$$survivors$$broken" ]

# Measure the line and branch coverage of the patched copy's runs, as sign-off does
# The configuration is release 1.3's with ECO2_DIR's design description, written beside it.
ECO2_COVERAGE_DIR = $(ECO2_DIR)/coverage
ECO2_COVERAGE_CONFIG = $(ECO2_COVERAGE_DIR)/rpe_eco2_coverage.toml

.PHONY: eco2-coverage

eco2-coverage: eco2-sources
	mkdir -p $(ECO2_COVERAGE_DIR)
	sed -e 's|^name = "rpe_eco2"$$|name = "rpe_eco2_coverage"|' \
	  -e 's|^design = ".*"$$|design = "$(patsubst $(PROJECT_DIR)/%,%,$(ECO2_DIR))/design.json"|' \
	  $(ECO2_CONFIG) > $(ECO2_COVERAGE_CONFIG)
	grep -q '^name = "rpe_eco2_coverage"$$' $(ECO2_COVERAGE_CONFIG)
	grep -q '^design = "$(patsubst $(PROJECT_DIR)/%,%,$(ECO2_DIR))/design.json"$$' $(ECO2_COVERAGE_CONFIG)
	signoff run $(ECO2_COVERAGE_CONFIG) --only coverage -j $(NUM_CORES) --out $(ECO2_COVERAGE_DIR)/report

# Run the release 1.3 bench's gate simulation on release 1.2's netlists, where cut_sweep must fail
# The configuration is rpe_eco2's with release 1.2's synthesised and final netlists in place of
# release 1.3's, written to the build folder.
ECO2_FROZEN_GATES = $(ECO2_DIR)/frozen_gates
ECO2_FROZEN_GATES_CONFIG = $(ECO2_FROZEN_GATES)/rpe_eco2_frozen_gates.toml

.PHONY: eco2-gates-frozen

eco2-gates-frozen: eco2-sources
	mkdir -p $(ECO2_FROZEN_GATES)
	sed -e 's|^name = "rpe_eco2"$$|name = "rpe_eco2_frozen_gates"|' \
	  -e 's|rpe/eco2_synth/1_2_yosys.v|rpe/$(ECO1_SYNTH_VARIANT)/1_2_yosys.v|' \
	  -e 's|^variant = "eco2"$$|variant = "$(ECO1_VARIANT)"|' -e '/^\[frozen\]$$/,/^$$/d' \
	  $(ECO2_CONFIG) > $(ECO2_FROZEN_GATES_CONFIG)
	grep -q '^name = "rpe_eco2_frozen_gates"$$' $(ECO2_FROZEN_GATES_CONFIG)
	! grep -q 'eco2_synth\|^variant = "eco2"\|^\[frozen\]' $(ECO2_FROZEN_GATES_CONFIG)
	signoff run $(ECO2_FROZEN_GATES_CONFIG) --only gatesim -j $(NUM_CORES) --out $(ECO2_FROZEN_GATES)/report \
	  > $(ECO2_FROZEN_GATES)/signoff.log 2>&1; \
	status=$$?; cat $(ECO2_FROZEN_GATES)/signoff.log; \
	if [ $$status -eq 0 ]; then echo "eco2-gates-frozen: release 1.2's netlists pass release 1.3's cases"; exit 1; fi; \
	grep -rh --include="*.log" "^ERROR record mismatch" $(ECO2_FROZEN_GATES)/report | cut -c1-160 | sort | uniq | head -n 12; \
	grep -rh --include="*.log" "^BENCH FAIL" $(ECO2_FROZEN_GATES)/report | sort | uniq -c
