# CASE FILES
MODEL_ENV := PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 MKL_NUM_THREADS=2
CASES_DIR ?= tests/cases

.PHONY: cases model-check model-test

cases:
	$(MODEL_ENV) $(PYTHON) model/ms_model.py cases --out tests/cases

model-check:
	rm -rf $(BUILD)/cases
	$(MODEL_ENV) $(PYTHON) model/ms_model.py cases --out $(BUILD)/cases
	diff -r $(BUILD)/cases $(CASES_DIR)
	$(MODEL_ENV) $(PYTHON) model/ms_model.py check --dir $(CASES_DIR)

model-test:
	if $(PYTHON) -c "import pytest" 2>/dev/null; then \
	  $(MODEL_ENV) $(PYTHON) -m pytest -q tests/model; \
	else \
	  $(MODEL_ENV) $(PYTHON) tests/model/test_ms_model.py; \
	fi
