# ============================================================================
# model.mk : reference model self-test and testbench cases
# ============================================================================

PYTHON      ?= python3
MODEL_BUILD := $(or $(BUILD),build)/model

.PHONY: model cases

# Self-test, label-table peaks, and a check that the committed cases are
# exactly what the generator writes
model:
	$(PYTHON) model/cct_model.py
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) model/cct_cases.py --out $(MODEL_BUILD)/cases
	for file in $(MODEL_BUILD)/cases/*.hex; do cmp $$file tests/cases/$${file##*/}; done

cases:
	$(PYTHON) model/cct_cases.py --out tests/cases
