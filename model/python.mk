PYTHON ?= python3
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL := $(MODEL_DIR)/wbp_model.py
CASES_DIR := $(MODEL_DIR)/../tests/cases
MODEL_BUILD := $(MODEL_DIR)/../build/spec

.PHONY: model-test vectors

model-test:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) $(MODEL) test --cases $(CASES_DIR)

# a corrupted generator must make the self-test fail on its roots
	if $(PYTHON) $(MODEL) test --corrupt-generator --cases $(CASES_DIR) > $(MODEL_BUILD)/model_corrupt.txt 2>&1; then echo "model-test: corrupted generator passed"; exit 1; fi
	grep -q '^FAIL generator roots' $(MODEL_BUILD)/model_corrupt.txt
	@echo "model-test: corrupted generator fails as expected"

vectors:
	$(PYTHON) $(MODEL) vectors --out $(CASES_DIR)
