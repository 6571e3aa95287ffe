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
