# unit testbenches beside the locked top-level bench, and their mutant self-test

UNIT_DIR ?= $(BUILD)/unit
UNIT_TIMEOUT ?= 120
unit_benches := ring_tail delay_line lms_engine canceller_powerup

unit_rtl_ring_tail := rtl/ics_pkg.sv rtl/clocking/clock_gate.sv rtl/clocking/synchronizer.sv \
  rtl/ring/ring_tail.sv
unit_rtl_delay_line := rtl/ics_pkg.sv rtl/clocking/clock_gate.sv rtl/top/sram_2p_512x32.sv \
  rtl/top/delay_line.sv
unit_rtl_lms_engine := rtl/ics_pkg.sv rtl/clocking/clock_gate.sv rtl/canceller/carry_save_tree.sv \
  rtl/canceller/signed_dot_product.sv rtl/canceller/operand_round.sv rtl/canceller/lms_engine.sv
unit_rtl_canceller_powerup := rtl/ics_pkg.sv rtl/clocking/clock_gate.sv rtl/clocking/synchronizer.sv \
  rtl/canceller/canceller_ring.sv rtl/canceller/canceller_sequencer.sv rtl/canceller/carry_save_tree.sv \
  rtl/canceller/coefficient_bank.sv rtl/canceller/complex_mac.sv rtl/canceller/lms_engine.sv \
  rtl/canceller/operand_round.sv rtl/canceller/reference_path.sv rtl/canceller/residual_unit.sv \
  rtl/canceller/signed_dot_product.sv rtl/canceller/ics_canceller.sv

# One simulation with the kit's cell and SRAM models. It sets outcome to pass
# (exit 0 and the bench's PASS line), fail (the bench's FAIL line) or error
# (a missing file, a compile or run failure, a time-out or no result line).
# Arguments: bench, RTL files (+define+ and plusarg lines pass through to the
# file list), work folder, SRAM and cell models if not the two-port ones.
define unit_run
outcome=error; detail=""; seconds=0; \
rm -rf $(3) && mkdir -p $(3); \
for file in $(filter-out +%,$(or $(4),$(SIM_MODELS)) $(2)) tests/unit/$(1)_tb.sv; do \
  test -s $$file || detail="$${detail:+$$detail, }missing $$file"; \
done; \
if [ -z "$$detail" ]; then \
  printf '%s\n' $(or $(4),$(SIM_MODELS)) $(2) tests/unit/$(1)_tb.sv > $(3)/files.f; \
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

# read schedule and write of the delay line in both memory configurations,
# each at three sizes from a sized copy of the package
schedule_taps := 8 16 24
schedule_package = $(UNIT_DIR)/package/$(1)/ics_pkg.sv
unit_rtl_schedule_base = $(call schedule_package,$(1)) rtl/clocking/clock_gate.sv rtl/top/sram_2p_512x32.sv \
  rtl/top/delay_line.sv
unit_rtl_schedule_sp = +define+ICS_SINGLE_PORT $(call unit_rtl_schedule_base,$(1)) rtl/top/sram_sp_512x32.sv
unit_models_schedule_base = $(SIM_MODELS)
unit_models_schedule_sp = $(SIM_MODELS_SP)
schedule_dir = $(UNIT_DIR)/delay_line_sp/$(1)$(2)

$(UNIT_DIR)/package/%/ics_pkg.sv: rtl/ics_pkg.sv
	@mkdir -p $(@D)
	@sed -E 's/(parameter int FAR_TAPS = )[0-9]+;/\1$*;/' $< > $@.new
	@grep -q "parameter int FAR_TAPS = $*;" $@.new || { rm -f $@.new; echo "FAIL unit-tests: FAR_TAPS $* not set in the package copy"; exit 1; }
	@mv $@.new $@

# One comparison after the runs of one size. Arguments: size.
# The two configurations must give the same trace of ref_a_data, ref_b_data,
# ref_parity and the SRAM read pins, and the single-port run's edges without
# a read must be those of the access table's model.
define schedule_compare
base_trace=$(call schedule_dir,base,$(1))/trace.txt; sp_trace=$(call schedule_dir,sp,$(1))/trace.txt; \
if [ -s $$base_trace ] && [ -s $$sp_trace ] && cmp -s $$base_trace $$sp_trace; then \
  passed=$$((passed + 1)); echo "PASS unit delay_line_sp traces FAR_TAPS $(1): two-port and single-port identical over $$(wc -l < $$sp_trace) cycles"; \
else \
  failed=$$((failed + 1)); echo "FAIL unit delay_line_sp traces FAR_TAPS $(1): $$(cmp $$base_trace $$sp_trace 2>&1 | head -n 1)"; \
fi; \
grep '^FREE ' $(call schedule_dir,sp,$(1))/sim.log 2>/dev/null | sort > $(call schedule_dir,sp,$(1))/free.bench; \
python3 scripts/sp_access_table.py --free-edges $(1) | sort > $(call schedule_dir,sp,$(1))/free.model; \
if [ -s $(call schedule_dir,sp,$(1))/free.model ] && cmp -s $(call schedule_dir,sp,$(1))/free.model $(call schedule_dir,sp,$(1))/free.bench; then \
  passed=$$((passed + 1)); echo "PASS unit delay_line_sp free edges FAR_TAPS $(1): $$(tr '\n' ';' < $(call schedule_dir,sp,$(1))/free.bench)"; \
else \
  failed=$$((failed + 1)); echo "FAIL unit delay_line_sp free edges FAR_TAPS $(1): bench and access table differ, see $(call schedule_dir,sp,$(1))/free.*"; \
fi;
endef

unit-tests: $(foreach taps,$(schedule_taps),$(call schedule_package,$(taps)))
	@test -n "$(SIM_NETLIST)" || { echo "FAIL unit-tests: SIM_NETLIST is not set: include tools/tools.mk"; exit 1; }
	@passed=0; failed=0; \
	$(foreach bench,$(unit_benches),$(call unit_run,$(bench),$(unit_rtl_$(bench)),$(UNIT_DIR)/$(bench)) \
	  if [ $$outcome = pass ]; then passed=$$((passed + 1)); echo "PASS unit $(bench) ($$seconds s): $$detail"; \
	  else failed=$$((failed + 1)); echo "FAIL unit $(bench) ($$seconds s): $$detail"; fi;) \
	$(foreach taps,$(schedule_taps),$(foreach config,base sp,\
	  $(call unit_run,delay_line_sp,$(call unit_rtl_schedule_$(config),$(taps)) +trace_file=$(call schedule_dir,$(config),$(taps))/trace.txt,$(call schedule_dir,$(config),$(taps)),$(unit_models_schedule_$(config))) \
	  if [ $$outcome = pass ]; then passed=$$((passed + 1)); echo "PASS unit delay_line_sp $(config) $(taps) ($$seconds s): $$detail"; \
	  else failed=$$((failed + 1)); echo "FAIL unit delay_line_sp $(config) $(taps) ($$seconds s): $$detail"; fi;) \
	  $(call schedule_compare,$(taps))) \
	echo "unit-tests: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# access table of the single-port delay line, and its check against the
# committed copy; SP_ACCESS_TABLE_OPTIONS can change the write rule, to see
# the sweep fail
SP_ACCESS_TABLE := doc/sp_access_table.rst
SP_ACCESS_TABLE_OPTIONS ?=

sp-access-table:
	python3 scripts/sp_access_table.py --jobs $(THREADS) --out $(SP_ACCESS_TABLE)

sp-access-table-check:
	@mkdir -p $(UNIT_DIR)/sp_access_table
	@status=0; \
	python3 scripts/sp_access_table.py --jobs $(THREADS) $(SP_ACCESS_TABLE_OPTIONS) --out $(UNIT_DIR)/sp_access_table/sp_access_table.rst || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL sp-access-table-check: the sweep found faults"; \
	elif ! diff -u $(SP_ACCESS_TABLE) $(UNIT_DIR)/sp_access_table/sp_access_table.rst > $(UNIT_DIR)/sp_access_table/diff.txt; then \
	  status=1; head -n 20 $(UNIT_DIR)/sp_access_table/diff.txt; echo "FAIL sp-access-table-check: $(SP_ACCESS_TABLE) differs from the generator's output (make sp-access-table)"; \
	else echo "PASS sp-access-table-check: $(SP_ACCESS_TABLE) is the generator's output"; fi; \
	test $$status -eq 0

.PHONY: sp-access-table sp-access-table-check

# mutants, one sed script each in tests/cases: the sign-off survivors,
# mutants of the single-port write and of the saturated-residual hold
# Each unit testbench must fail on the mutants that it is meant to catch. The
# equivalent ones are run too, and the testbench must pass on them, since the
# README argues that no output shows them.
unit_mutants := ring_tail_gate_reset delay_line_read_a \
  delay_line_sp_write_swap delay_line_sp_write_twice delay_line_sp_write_late delay_line_sp_index_reset \
  lms_hold_count_decay lms_hold_count_limit lms_hold_count_adapt lms_hold_mode_clear lms_hold_step_reduce \
  lms_hold_step_floor
unit_equivalent_mutants := lms_sum_bit3 lms_frame_taken_reset delay_line_sp_pending_reset

unit_mutant_bench_ring_tail_gate_reset := ring_tail
unit_mutant_file_ring_tail_gate_reset := rtl/ring/ring_tail.sv
unit_mutant_bench_delay_line_read_a := delay_line
unit_mutant_file_delay_line_read_a := rtl/top/delay_line.sv

# Mutants of the single-port write, each run at FAR_TAPS 16. The testbench
# must fail on each with at least the checks named here.
unit_rtl_delay_line_sp = $(call unit_rtl_schedule_sp,16)
unit_mutant_bench_delay_line_sp_write_swap := delay_line_sp
unit_mutant_file_delay_line_sp_write_swap := rtl/top/delay_line.sv
unit_mutant_models_delay_line_sp_write_swap = $(SIM_MODELS_SP)
unit_mutant_checks_delay_line_sp_write_swap := one_access
unit_mutant_plusargs_delay_line_sp_write_swap = +trace_file=$(call unit_mutant_dir,delay_line_sp_write_swap)/run/trace.txt
unit_mutant_trace_delay_line_sp_write_swap = $(call schedule_dir,base,16)/trace.txt
unit_mutant_bench_delay_line_sp_write_twice := delay_line_sp
unit_mutant_file_delay_line_sp_write_twice := rtl/top/delay_line.sv
unit_mutant_models_delay_line_sp_write_twice = $(SIM_MODELS_SP)
unit_mutant_checks_delay_line_sp_write_twice := write_once
unit_mutant_bench_delay_line_sp_write_late := delay_line_sp
unit_mutant_file_delay_line_sp_write_late := rtl/top/delay_line.sv
unit_mutant_models_delay_line_sp_write_late = $(SIM_MODELS_SP)
unit_mutant_checks_delay_line_sp_write_late := forward_two
unit_mutant_bench_delay_line_sp_index_reset := delay_line_sp
unit_mutant_file_delay_line_sp_index_reset := rtl/top/delay_line.sv
unit_mutant_models_delay_line_sp_index_reset = $(SIM_MODELS_SP)
unit_mutant_checks_delay_line_sp_index_reset := write_once
unit_mutant_bench_delay_line_sp_pending_reset := delay_line_sp
unit_mutant_file_delay_line_sp_pending_reset := rtl/top/delay_line.sv
unit_mutant_models_delay_line_sp_pending_reset = $(SIM_MODELS_SP)

unit_mutant_bench_lms_hold_count_decay := lms_engine
unit_mutant_file_lms_hold_count_decay := rtl/canceller/lms_engine.sv
unit_mutant_bench_lms_hold_count_limit := lms_engine
unit_mutant_file_lms_hold_count_limit := rtl/canceller/lms_engine.sv
unit_mutant_bench_lms_hold_count_adapt := lms_engine
unit_mutant_file_lms_hold_count_adapt := rtl/canceller/lms_engine.sv
unit_mutant_bench_lms_hold_mode_clear := lms_engine
unit_mutant_file_lms_hold_mode_clear := rtl/canceller/lms_engine.sv
unit_mutant_bench_lms_hold_step_reduce := lms_engine
unit_mutant_file_lms_hold_step_reduce := rtl/canceller/lms_engine.sv
unit_mutant_bench_lms_hold_step_floor := lms_engine
unit_mutant_file_lms_hold_step_floor := rtl/canceller/lms_engine.sv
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
  $(call unit_run,$(unit_mutant_bench_$(1)),$(call unit_mutant_rtl,$(1)) $(unit_mutant_plusargs_$(1)),$(call unit_mutant_dir,$(1))/run,$(unit_mutant_models_$(1))) \
  silent=""; \
  for check in $(unit_mutant_checks_$(1)); do \
    echo "$$detail" | grep -qE " $$check [1-9][0-9]* of" || silent="$$silent $$check"; \
  done; \
  if [ -n "$(unit_mutant_trace_$(1))" ]; then \
    if [ ! -s $(call unit_mutant_dir,$(1))/run/trace.txt ] || [ ! -s $(unit_mutant_trace_$(1)) ]; then silent="$$silent trace"; \
    elif cmp -s $(call unit_mutant_dir,$(1))/run/trace.txt $(unit_mutant_trace_$(1)); then silent="$$silent trace"; \
    else detail="$$detail (trace differs from $(unit_mutant_trace_$(1)))"; fi; \
  fi; \
  if [ $$outcome = fail ] && [ $(2) = fail ] && [ -n "$$silent" ]; then \
    bad=$$((bad + 1)); echo "FAIL unit-tests-selftest $(1): $(unit_mutant_bench_$(1)) fails, but not in:$$silent: $$detail"; \
  elif [ $$outcome = $(2) ] && [ $(2) = fail ]; then \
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
	$(call unit_run,delay_line_sp,$(call unit_rtl_schedule_sp,16) +settings=1,$(UNIT_DIR)/selftest/schedule_coverage,$(SIM_MODELS_SP)) \
	if [ $$outcome = fail ] && echo "$$detail" | grep -q "not exercised:"; then \
	  echo "PASS unit-tests-selftest schedule_coverage ($$seconds s): delay_line_sp fails with one setting: $$detail"; \
	else \
	  bad=$$((bad + 1)); echo "FAIL unit-tests-selftest schedule_coverage: delay_line_sp with one setting: $$outcome: $$detail"; \
	fi; \
	echo "unit-tests-selftest: $$bad of $(words $(unit_mutants) $(unit_equivalent_mutants) schedule_coverage) mutants and bad inputs went otherwise than expected"; \
	test $$bad -eq 0

.PHONY: unit-tests unit-tests-selftest
