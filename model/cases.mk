CASES_DIR := tests/cases

.PHONY: cases model-test

cases: model/gen_cases.py model/tvd_model.py
	python3 model/gen_cases.py $(CASES_DIR)

model-test:
	python3 tests/test_model.py
