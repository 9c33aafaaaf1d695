# Model vectors for the testbench and the model self-test

BUILD ?= build
PYTHON ?= python3

.PHONY: vectors vectors-check model-test

vectors:
	$(PYTHON) tests/cases/make_vectors.py --out tests/cases

# The committed vectors must match what the model gives today. The antenna and
# hand-off cases are inputs of those checks' self-tests, not model vectors.
vectors-check:
	rm -rf $(BUILD)/model/cases
	$(PYTHON) tests/cases/make_vectors.py --out $(BUILD)/model/cases
	diff -r -q -x '*.py' -x '*.mk' -x '*.rst' -x __pycache__ -x antenna -x handoff tests/cases $(BUILD)/model/cases

model-test:
	$(PYTHON) tests/model/test_model.py
