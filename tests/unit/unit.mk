# unit testbenches beside the locked top-level bench, and their mutant self-test

UNIT_DIR ?= $(BUILD)/unit
UNIT_TIMEOUT ?= 120
unit_benches := ring_tail delay_line lms_engine

unit_rtl_ring_tail := rtl/ics_pkg.sv rtl/clocking/clock_gate.sv rtl/clocking/synchronizer.sv \
  rtl/ring/ring_tail.sv
unit_rtl_delay_line := rtl/ics_pkg.sv rtl/clocking/clock_gate.sv rtl/top/sram_2p_512x32.sv \
  rtl/top/delay_line.sv
unit_rtl_lms_engine := rtl/ics_pkg.sv rtl/clocking/clock_gate.sv rtl/canceller/carry_save_tree.sv \
  rtl/canceller/signed_dot_product.sv rtl/canceller/operand_round.sv rtl/canceller/lms_engine.sv

# One simulation with the kit's cell and SRAM models. It sets outcome to pass
# (exit 0 and the bench's PASS line), fail (the bench's FAIL line) or error
# (a missing file, a compile or run failure, a time-out or no result line).
# Arguments: bench, RTL files, work folder.
define unit_run
outcome=error; detail=""; seconds=0; \
rm -rf $(3) && mkdir -p $(3); \
for file in $(SIM_MODELS) $(2) tests/unit/$(1)_tb.sv; do \
  test -s $$file || detail="$${detail:+$$detail, }missing $$file"; \
done; \
if [ -z "$$detail" ]; then \
  printf '%s\n' $(SIM_MODELS) $(2) tests/unit/$(1)_tb.sv > $(3)/files.f; \
  start=$$(date +%s); \
  timeout $(UNIT_TIMEOUT) $(call SIM_NETLIST,$(1)_tb) $(3)/files.f > $(3)/sim.log 2>&1; \
  status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  line=$$(grep -E '^UNIT (PASS|FAIL) $(1):' $(3)/sim.log | tail -n 1); \
  if [ $$status -eq 124 ]; then detail="timed out after $(UNIT_TIMEOUT) s"; \
  elif grep -q '^UNIT FAIL $(1):' $(3)/sim.log; then outcome=fail; detail="$$line"; \
  elif [ $$status -ne 0 ]; then detail="simulator exit $$status, see $(3)/sim.log"; \
  elif [ -z "$$line" ]; then detail="no result line in $(3)/sim.log"; \
  else outcome=pass; detail="$$line"; fi; \
fi;
endef

unit-tests:
	@test -n "$(SIM_NETLIST)" || { echo "FAIL unit-tests: SIM_NETLIST is not set: include tools/tools.mk"; exit 1; }
	@passed=0; failed=0; \
	$(foreach bench,$(unit_benches),$(call unit_run,$(bench),$(unit_rtl_$(bench)),$(UNIT_DIR)/$(bench)) \
	  if [ $$outcome = pass ]; then passed=$$((passed + 1)); echo "PASS unit $(bench) ($$seconds s): $$detail"; \
	  else failed=$$((failed + 1)); echo "FAIL unit $(bench) ($$seconds s): $$detail"; fi;) \
	echo "unit-tests: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# mutants of the sign-off survivors, one sed script each in tests/cases
# Each unit testbench must fail on the mutants that it is meant to catch. The
# equivalent ones are run too, and the testbench must pass on them, since the
# README argues that no output shows them.
unit_mutants := ring_tail_gate_reset delay_line_read_a
unit_equivalent_mutants := lms_sum_bit3 lms_frame_taken_reset

unit_mutant_bench_ring_tail_gate_reset := ring_tail
unit_mutant_file_ring_tail_gate_reset := rtl/ring/ring_tail.sv
unit_mutant_bench_delay_line_read_a := delay_line
unit_mutant_file_delay_line_read_a := rtl/top/delay_line.sv
unit_mutant_bench_lms_sum_bit3 := lms_engine
unit_mutant_file_lms_sum_bit3 := rtl/canceller/lms_engine.sv
unit_mutant_bench_lms_frame_taken_reset := lms_engine
unit_mutant_file_lms_frame_taken_reset := rtl/canceller/lms_engine.sv

unit_mutant_dir = $(UNIT_DIR)/selftest/$(1)
unit_mutant_copy = $(call unit_mutant_dir,$(1))/$(notdir $(unit_mutant_file_$(1)))
unit_mutant_rtl = $(patsubst $(unit_mutant_file_$(1)),$(call unit_mutant_copy,$(1)),$(unit_rtl_$(unit_mutant_bench_$(1))))

# One mutant: the copy, its check that the script changed it, and the run.
# Arguments: mutant, outcome that the self-test wants (fail or pass).
define unit_mutant_run
rm -rf $(call unit_mutant_dir,$(1)) && mkdir -p $(call unit_mutant_dir,$(1)); \
if ! sed -f tests/cases/mutant_$(1).sed $(unit_mutant_file_$(1)) > $(call unit_mutant_copy,$(1)); then \
  bad=$$((bad + 1)); echo "FAIL unit-tests-selftest $(1): tests/cases/mutant_$(1).sed did not apply"; \
elif cmp -s $(unit_mutant_file_$(1)) $(call unit_mutant_copy,$(1)); then \
  bad=$$((bad + 1)); echo "FAIL unit-tests-selftest $(1): the script left $(unit_mutant_file_$(1)) as it was"; \
else \
  $(call unit_run,$(unit_mutant_bench_$(1)),$(call unit_mutant_rtl,$(1)),$(call unit_mutant_dir,$(1))/run) \
  if [ $$outcome = $(2) ] && [ $(2) = fail ]; then \
    echo "PASS unit-tests-selftest $(1) ($$seconds s): $(unit_mutant_bench_$(1)) fails on the mutant: $$detail"; \
  elif [ $$outcome = $(2) ]; then \
    echo "note: unit-tests-selftest $(1) ($$seconds s): $(unit_mutant_bench_$(1)) passes on this equivalent mutant, as the unit tests' README argues"; \
  elif [ $$outcome = pass ]; then \
    bad=$$((bad + 1)); echo "FAIL unit-tests-selftest $(1): $(unit_mutant_bench_$(1)) passed on the mutant: $$detail"; \
  elif [ $$outcome = fail ]; then \
    bad=$$((bad + 1)); echo "FAIL unit-tests-selftest $(1): $(unit_mutant_bench_$(1)) fails on a mutant argued to be equivalent: $$detail"; \
  else \
    bad=$$((bad + 1)); echo "FAIL unit-tests-selftest $(1): $$detail"; \
  fi; \
fi;
endef

unit-tests-selftest: unit-tests
	@bad=0; \
	$(foreach mutant,$(unit_mutants),$(call unit_mutant_run,$(mutant),fail)) \
	$(foreach mutant,$(unit_equivalent_mutants),$(call unit_mutant_run,$(mutant),pass)) \
	echo "unit-tests-selftest: $$bad of $(words $(unit_mutants) $(unit_equivalent_mutants)) mutants went otherwise than expected"; \
	test $$bad -eq 0

.PHONY: unit-tests unit-tests-selftest
