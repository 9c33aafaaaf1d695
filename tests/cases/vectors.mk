# Model vectors for the testbench and the model self-test

BUILD ?= build
PYTHON ?= python3

.PHONY: vectors vectors-check model-test

vectors:
	$(PYTHON) tests/cases/make_vectors.py --out tests/cases

# The committed vectors must match what the model gives today. The antenna,
# hand-off and held-nets cases are inputs of those checks' self-tests, not
# model vectors.
# saturation_hold and eco1 hold release 1.2's vectors, which eco1-vectors-check
# compares with the patched model.
vectors-check:
	rm -rf $(BUILD)/model/cases
	$(PYTHON) tests/cases/make_vectors.py --out $(BUILD)/model/cases
	diff -r -q -x '*.py' -x '*.mk' -x '*.rst' -x __pycache__ -x antenna -x handoff -x eco_held -x eco1 -x saturation_hold tests/cases $(BUILD)/model/cases

model-test:
	$(PYTHON) tests/model/test_model.py
