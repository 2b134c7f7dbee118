# Reference model and bench cases

MODEL_PYTHON ?= python3

.PHONY: cases model-test

cases:
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/make_cases.py tests/cases

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) -m pytest -v -p no:cacheprovider tests/test_model.py
