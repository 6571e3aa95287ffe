# Hand-written mutants of the RTL

# Run every mutant of HAND_MUTANT_DIRS on copies of the sources, HAND_MUTANT_JOBS at a time
# HAND_MUTANTS=NAME ... runs only the mutants named. The summary is written to
# build/hand_mutants/summary.txt.
HAND_MUTANT_DIRS ?= tests/cases/eco2_mutants tests/cases/mutants
HAND_MUTANT_JOBS ?= 2
HAND_MUTANTS ?=

.PHONY: hand-mutants

hand-mutants:
	HAND_MUTANT_DIRS="$(HAND_MUTANT_DIRS)" HAND_MUTANT_JOBS=$(HAND_MUTANT_JOBS) \
	  scripts/hand_mutants.sh $(HAND_MUTANTS)
