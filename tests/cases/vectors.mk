# Model vectors for the testbench and the model self-test

BUILD ?= build
PYTHON ?= python3

.PHONY: vectors vectors-check vectors-check-selftest model-test

vectors:
	$(PYTHON) tests/cases/make_vectors.py --out tests/cases

# The vectors that the bench reads must match what the model gives today: for
# each generated file, the copy under tests/cases/eco1 where one lies there,
# else the run's own file (tests/cases/check_vectors.py).
vectors-check:
	rm -rf $(BUILD)/model/cases
	$(PYTHON) tests/cases/make_vectors.py --out $(BUILD)/model/cases
	$(PYTHON) tests/cases/check_vectors.py --cases tests/cases --generated $(BUILD)/model/cases

# The comparison must fail when one vector that the bench reads is changed:
# a copy of the cases with one word of the workload's dac0.hex altered.
vectors-check-selftest: vectors-check
	rm -rf $(BUILD)/model/selftest
	mkdir -p $(BUILD)/model/selftest
	cp -r tests/cases/. $(BUILD)/model/selftest/
	sed -i -f tests/cases/vector_changed.sed $(BUILD)/model/selftest/workload/dac0.hex
	@if cmp -s tests/cases/workload/dac0.hex $(BUILD)/model/selftest/workload/dac0.hex; then \
	  echo "FAIL vectors-check-selftest: the edit left dac0.hex as it was"; exit 1; fi
	@if $(PYTHON) tests/cases/check_vectors.py --cases $(BUILD)/model/selftest --generated $(BUILD)/model/cases \
	    > $(BUILD)/model/selftest.log; then \
	  echo "FAIL vectors-check-selftest: the comparison passed a changed vector"; exit 1; \
	elif grep -q 'workload/dac0.hex differs' $(BUILD)/model/selftest.log; then \
	  echo "PASS vectors-check-selftest: the comparison fails on the changed workload/dac0.hex"; \
	else \
	  echo "FAIL vectors-check-selftest: the comparison failed without naming workload/dac0.hex"; \
	  cat $(BUILD)/model/selftest.log; exit 1; fi

model-test:
	$(PYTHON) tests/model/test_model.py
