# ============================================================================
# model.mk
# Reference model and test case targets
# ============================================================================

MODEL_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

.PHONY: cases model-test

cases:
	cd model && $(MODEL_PYTHON) make_cases.py

model-test:
	cd model && $(MODEL_PYTHON) -m unittest -v test_model
