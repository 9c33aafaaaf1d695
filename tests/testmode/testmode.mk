# the test modes after functional traffic in both memory configurations, and the self-test on the assertions before their test-mode term

TESTMODE_DIR ?= $(BUILD)/testmode
TESTMODE_TIMEOUT ?= 120
testmode_configs := base sp
testmode_models_base = $(SIM_MODELS)
testmode_models_sp = $(SIM_MODELS_SP)
testmode_defines_sp := $(filter +define+%,$(shell sed -e 's|//.*||' -e 's|#.*||' $(FILE_LIST_SP) 2>/dev/null))
testmode_rtl_base = $(RTL_FILES)
testmode_rtl_sp = $(testmode_defines_sp) $(RTL_FILES_SP)

# Runs: shift then capture, each for 250 clk_test pulses; capture straight
# after the traffic; and capture after a single shift pulse, which leaves the
# frame logic out of step as a scan load does. Every run ends with both
# resets and 150 frames of traffic in the functional mode.
testmode_runs := shift_capture capture load_capture
testmode_plusargs_shift_capture :=
testmode_plusargs_capture := +modes=capture
testmode_plusargs_load_capture := +shift_pulses=1
testmode_plusargs_shift := +modes=shift
testmode_plusargs_load := +modes=shift +shift_pulses=1

# One simulation. It sets outcome to pass (exit 0 and the testbench's PASS
# line), fail (a FAIL line, or a nonzero exit after the testbench reached its
# end, which is a failed design assertion) or error (a missing file, a
# compile error, a time-out or no result line).
# Arguments: configuration, RTL files, work folder, plusargs.
define testmode_run
outcome=error; detail=""; seconds=0; \
rm -rf $(3) && mkdir -p $(3); \
for file in $(filter-out +%,$(testmode_models_$(1)) $(2)) tests/testmode/testmode_tb.sv; do \
  test -s $$file || detail="$${detail:+$$detail, }missing $$file"; \
done; \
if [ -z "$$detail" ]; then \
  printf '%s\n' $(testmode_models_$(1)) $(2) tests/testmode/testmode_tb.sv > $(3)/files.f; \
  start=$$(date +%s); \
  timeout $(TESTMODE_TIMEOUT) $(call SIM_NETLIST,testmode_tb) $(3)/files.f $(4) > $(3)/sim.log 2>&1; \
  status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  line=$$(grep -E '^TESTMODE (PASS|FAIL)' $(3)/sim.log | tail -n 1); \
  if [ $$status -eq 124 ]; then detail="timed out after $(TESTMODE_TIMEOUT) s"; \
  elif grep -q '^TESTMODE FAIL' $(3)/sim.log; then outcome=fail; detail="$$line"; \
  elif [ -z "$$line" ]; then detail="simulator exit $$status and no result line in $(3)/sim.log"; \
  elif [ $$status -ne 0 ]; then outcome=fail; detail="simulator exit $$status after the end, a failed assertion, see $(3)/sim.log"; \
  else outcome=pass; detail="$$line"; fi; \
fi;
endef

testmode-assertions:
	@test -n "$(SIM_NETLIST)" || { echo "FAIL testmode-assertions: SIM_NETLIST is not set: include tools/tools.mk"; exit 1; }
	@test -n "$(testmode_defines_sp)" || { echo "FAIL testmode-assertions: no +define+ line in $(FILE_LIST_SP)"; exit 1; }
	@passed=0; failed=0; \
	$(foreach config,$(testmode_configs),$(foreach run,$(testmode_runs),\
	  $(call testmode_run,$(config),$(testmode_rtl_$(config)),$(TESTMODE_DIR)/$(config)/$(run),$(testmode_plusargs_$(run))) \
	  if [ $$outcome = pass ]; then passed=$$((passed + 1)); echo "PASS testmode $(config) $(run) ($$seconds s): $$detail"; \
	  else failed=$$((failed + 1)); echo "FAIL testmode $(config) $(run) ($$seconds s): $$detail"; fi;)) \
	echo "testmode-assertions: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Self-test: the assertions of the delay line and the coefficient bank
# without their test-mode term, in copies under the work folder. Shift alone,
# and capture after one shift pulse, must each fail, while that one pulse alone
# must pass, so the failure of the last comes from the capture.
testmode_mutant := tests/cases/mutant_assertions_test_mode.sed
testmode_mutant_files := rtl/top/delay_line.sv rtl/canceller/coefficient_bank.sv
testmode_mutant_dir = $(TESTMODE_DIR)/selftest/rtl
testmode_mutant_rtl = $(foreach file,$(testmode_rtl_$(1)),$(if $(filter $(testmode_mutant_files),$(file)),$(testmode_mutant_dir)/$(notdir $(file)),$(file)))
testmode_selftest_runs := shift_capture shift load_capture load
testmode_want_shift_capture := fail
testmode_want_shift := fail
testmode_want_load_capture := fail
testmode_want_load := pass

testmode-assertions-selftest: testmode-assertions
	@bad=0; \
	rm -rf $(testmode_mutant_dir) && mkdir -p $(testmode_mutant_dir); \
	for file in $(testmode_mutant_files); do \
	  copy=$(testmode_mutant_dir)/$$(basename $$file); \
	  if ! sed -f $(testmode_mutant) $$file > $$copy; then \
	    bad=$$((bad + 1)); echo "FAIL testmode-assertions-selftest: $(testmode_mutant) did not apply to $$file"; \
	  elif cmp -s $$file $$copy; then \
	    bad=$$((bad + 1)); echo "FAIL testmode-assertions-selftest: $(testmode_mutant) left $$file as it was"; \
	  fi; \
	done; \
	$(foreach config,$(testmode_configs),$(foreach run,$(testmode_selftest_runs),\
	  $(call testmode_run,$(config),$(call testmode_mutant_rtl,$(config)),$(TESTMODE_DIR)/selftest/$(config)/$(run),$(testmode_plusargs_$(run))) \
	  if [ $$outcome = $(testmode_want_$(run)) ]; then \
	    echo "PASS testmode-assertions-selftest $(config) $(run) ($$seconds s): $$outcome as expected: $$detail"; \
	  else \
	    bad=$$((bad + 1)); echo "FAIL testmode-assertions-selftest $(config) $(run) ($$seconds s): $$outcome, expected $(testmode_want_$(run)): $$detail"; \
	  fi;)) \
	echo "testmode-assertions-selftest: $$bad of $(words $(foreach config,$(testmode_configs),$(testmode_selftest_runs))) runs and of the copies went otherwise than expected"; \
	test $$bad -eq 0

.PHONY: testmode-assertions testmode-assertions-selftest
