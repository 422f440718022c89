MODEL_PYTHON ?= python3

.PHONY: cases test-model cases-check

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

test-model:
	$(MODEL_PYTHON) -m pytest -q -p no:cacheprovider tests/model

# the committed cases must equal a fresh generation
cases-check:
	rm -rf build/model/cases
	$(MODEL_PYTHON) model/gen_cases.py --out build/model/cases
	diff -r -q build/model/cases tests/cases
