# eco1: model vectors, the model's self-test and the bench at other FAR_TAPS,
# all from the patched copies under $(ECO1_SRC)
#
# The change's vectors are the new case saturation_hold in tests/cases, and
# under tests/cases/eco1/CASE only those files of an existing case that the
# change alters. The bench reads such a file from there and every other one
# from the case's own folder.

ECO1_FUNCTION := $(BUILD)/eco1-function
ECO1_CASES := tests/cases/eco1
ECO1_NEW_CASES := saturation_hold

.PHONY: eco1-vectors eco1-vectors-check eco1-model-test eco1-bench-far-taps

# The generator's root is the patched copy, so it reads that copy's model and
# ics_pkg.
eco1-vectors: $(ECO1_SRC)/.patched
	rm -rf $(ECO1_FUNCTION)/vectors
	$(PYTHON) $(ECO1_SRC)/tests/cases/make_vectors.py --out $(ECO1_FUNCTION)/vectors
	rm -rf $(ECO1_CASES) $(addprefix tests/cases/,$(ECO1_NEW_CASES))
	for run in $(ECO1_NEW_CASES); do cp -r $(ECO1_FUNCTION)/vectors/$$run tests/cases/$$run; done
	for dir in $(ECO1_FUNCTION)/vectors/*/; do \
	  run=$$(basename $$dir); \
	  case " $(ECO1_NEW_CASES) " in *" $$run "*) continue;; esac; \
	  for file in $$dir*; do \
	    cmp -s $$file tests/cases/$$run/$$(basename $$file) && continue; \
	    mkdir -p $(ECO1_CASES)/$$run; cp $$file $(ECO1_CASES)/$$run/; \
	  done; \
	done

# Every generated file must equal the file that the bench reads, every file
# under tests/cases/eco1 must differ from the one it replaces, and nothing
# else may lie there.
eco1-vectors-check: $(ECO1_SRC)/.patched
	rm -rf $(ECO1_FUNCTION)/vectors
	$(PYTHON) $(ECO1_SRC)/tests/cases/make_vectors.py --out $(ECO1_FUNCTION)/vectors
	@status=0; \
	for dir in $(ECO1_FUNCTION)/vectors/*/; do \
	  run=$$(basename $$dir); \
	  for file in $$dir*; do \
	    name=$$(basename $$file); read=tests/cases/$$run/$$name; \
	    [ -f $(ECO1_CASES)/$$run/$$name ] && read=$(ECO1_CASES)/$$run/$$name; \
	    cmp -s $$file $$read || { echo "FAIL: $$read differs from the patched model's"; status=1; }; \
	  done; \
	  for file in tests/cases/$$run/*; do \
	    [ -f $$dir$$(basename $$file) ] || { echo "FAIL: $$file is not generated"; status=1; }; \
	  done; \
	done; \
	for file in $$(find $(ECO1_CASES) -type f 2>/dev/null); do \
	  run=$$(basename $$(dirname $$file)); name=$$(basename $$file); \
	  [ -f $(ECO1_FUNCTION)/vectors/$$run/$$name ] || { echo "FAIL: $$file is not generated"; status=1; continue; }; \
	  ! cmp -s $$file tests/cases/$$run/$$name || { echo "FAIL: $$file equals the case's own file"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "eco1 vectors match the patched model"; exit $$status

eco1-model-test: $(ECO1_SRC)/.patched
	$(PYTHON) $(ECO1_SRC)/tests/model/test_model.py

# The variant script runs in the patched copy, so it sizes and runs the
# patched RTL and bench against vectors of the patched generator.
eco1-bench-far-taps: $(ECO1_SRC)/.patched
	status=0; \
	for taps in 8 24; do \
	  (cd $(ECO1_SRC) && DESIGN_JSON=$(CURDIR)/designs/ics_top_eco1.json SIM_BENCH_COMMAND="$(SIM_BENCH_PREFIX)" \
	    tests/far_taps/run_variant.sh $$taps $(abspath $(ECO1))/far_taps/$$taps) || status=1; \
	done; \
	exit $$status
