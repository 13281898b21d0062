# RELEASE 1.3 BENCH CASES
# eco/cases.patch is written by scripts/eco_cases.py from the model and bench
# patches; the comparison holds the copy's cases to the folders that it lists.
eco-cases:
	python3 scripts/eco_cases.py build

eco-cases-compare: eco-copy
	python3 scripts/eco_cases.py compare $(ECO_SRC)/tests/cases --committed tests/cases

eco-model-test: eco-copy
	python3 $(ECO_SRC)/model/test_xent_model.py

.PHONY: eco-cases eco-cases-compare eco-model-test
