# Reference model and testbench cases

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT := $(abspath $(MODEL_DIR)/..)
MODEL_PYTHON ?= python3
MODEL_RUN := PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON)

.PHONY: cases test-model model-setup

# install the model's Python packages
model-setup:
	$(MODEL_PYTHON) -m pip install -r $(MODEL_DIR)/requirements.txt

# regenerate every case folder
cases:
	$(MODEL_RUN) $(MODEL_DIR)/generate_cases.py --output $(MODEL_ROOT)/tests/cases

# run the model's unit tests
test-model:
	$(MODEL_RUN) -m pytest -q -p no:cacheprovider $(MODEL_ROOT)/tests/model
