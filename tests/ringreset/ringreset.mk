# ring reset at every point of an apply, in both memory configurations, and its mutant self-test

RING_RESET_DIR ?= $(BUILD)/ringreset
RING_RESET_TIMEOUT ?= 600
ring_reset_configs := base sp
ring_reset_rtl_base = $(RTL_FILES)
ring_reset_rtl_sp = $(filter +define+%,$(shell sed -e 's|//.*||' -e 's|#.*||' $(FILE_LIST_SP) 2>/dev/null)) $(RTL_FILES_SP)
ring_reset_models_base = $(SIM_MODELS)
ring_reset_models_sp = $(SIM_MODELS_SP)

# One simulation. It sets outcome to pass (exit 0 and the PASS line), fail
# (the FAIL line) or error (a missing file, a compile or run failure, a
# time-out or no result line). Arguments: configuration, RTL files, work folder.
define ring_reset_run
outcome=error; detail=""; seconds=0; \
rm -rf $(3) && mkdir -p $(3); \
for file in $(filter-out +%,$(ring_reset_models_$(1)) $(2)) tests/ringreset/ring_reset_tb.sv; do \
  test -s $$file || detail="$${detail:+$$detail, }missing $$file"; \
done; \
if [ -z "$$detail" ]; then \
  printf '%s\n' $(ring_reset_models_$(1)) $(2) tests/ringreset/ring_reset_tb.sv > $(3)/files.f; \
  start=$$(date +%s); \
  timeout $(RING_RESET_TIMEOUT) $(call SIM_NETLIST,ring_reset_tb) $(3)/files.f > $(3)/sim.log 2>&1; \
  status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  line=$$(grep -E '^RINGRESET (PASS|FAIL)' $(3)/sim.log | tail -n 1); \
  if [ $$status -eq 124 ]; then detail="timed out after $(RING_RESET_TIMEOUT) s"; \
  elif grep -q '^RINGRESET FAIL' $(3)/sim.log; then outcome=fail; detail="$$line"; \
  elif [ $$status -ne 0 ]; then detail="simulator exit $$status, see $(3)/sim.log"; \
  elif [ -z "$$line" ]; then detail="no result line in $(3)/sim.log"; \
  else outcome=pass; detail="$$line"; fi; \
fi;
endef

ring-reset-test:
	@test -n "$(SIM_NETLIST)" || { echo "FAIL ring-reset-test: SIM_NETLIST is not set: include tools/tools.mk"; exit 1; }
	@failed=0; \
	$(foreach config,$(ring_reset_configs),$(call ring_reset_run,$(config),$(ring_reset_rtl_$(config)),$(RING_RESET_DIR)/$(config)) \
	  if [ $$outcome = pass ]; then echo "PASS ring-reset-test $(config) ($$seconds s): $$detail"; \
	  else failed=$$((failed + 1)); echo "FAIL ring-reset-test $(config) ($$seconds s): $$detail"; fi;) \
	echo "ring-reset-test: $$failed of $(words $(ring_reset_configs)) configurations failed"; \
	test $$failed -eq 0

# Mutants that let a ring reset split or drop an issued apply, one sed script
# each in tests/cases, run in the base configuration. The testbench must fail
# on every one.
ring_reset_mutants := ring_apply_reset ring_pending_reset canceller_apply_reset canceller_update_reset
ring_reset_mutant_file_ring_apply_reset := rtl/ring/ring_handshake.sv
ring_reset_mutant_file_ring_pending_reset := rtl/ring/ring_handshake.sv
ring_reset_mutant_file_canceller_apply_reset := rtl/canceller/canceller_ring.sv
ring_reset_mutant_file_canceller_update_reset := rtl/canceller/canceller_ring.sv

ring_reset_mutant_dir = $(RING_RESET_DIR)/selftest/$(1)
ring_reset_mutant_copy = $(call ring_reset_mutant_dir,$(1))/$(notdir $(ring_reset_mutant_file_$(1)))
ring_reset_mutant_rtl = $(patsubst $(ring_reset_mutant_file_$(1)),$(call ring_reset_mutant_copy,$(1)),$(RTL_FILES))

define ring_reset_mutant_run
rm -rf $(call ring_reset_mutant_dir,$(1)) && mkdir -p $(call ring_reset_mutant_dir,$(1)); \
if ! sed -f tests/cases/mutant_$(1).sed $(ring_reset_mutant_file_$(1)) > $(call ring_reset_mutant_copy,$(1)); then \
  bad=$$((bad + 1)); echo "FAIL ring-reset-test-selftest $(1): tests/cases/mutant_$(1).sed did not apply"; \
elif cmp -s $(ring_reset_mutant_file_$(1)) $(call ring_reset_mutant_copy,$(1)); then \
  bad=$$((bad + 1)); echo "FAIL ring-reset-test-selftest $(1): the script left $(ring_reset_mutant_file_$(1)) as it was"; \
else \
  $(call ring_reset_run,base,$(call ring_reset_mutant_rtl,$(1)),$(call ring_reset_mutant_dir,$(1))/run) \
  if [ $$outcome = fail ]; then \
    echo "PASS ring-reset-test-selftest $(1) ($$seconds s): fails on the mutant: $$detail, $$(grep -c '^ERROR' $(call ring_reset_mutant_dir,$(1))/run/sim.log) error lines"; \
  elif [ $$outcome = pass ]; then \
    bad=$$((bad + 1)); echo "FAIL ring-reset-test-selftest $(1): the testbench passed on the mutant"; \
  else \
    bad=$$((bad + 1)); echo "FAIL ring-reset-test-selftest $(1): $$detail"; \
  fi; \
fi;
endef

ring-reset-test-selftest: ring-reset-test
	@bad=0; \
	$(foreach mutant,$(ring_reset_mutants),$(call ring_reset_mutant_run,$(mutant))) \
	echo "ring-reset-test-selftest: $$bad of $(words $(ring_reset_mutants)) mutants went otherwise than expected"; \
	test $$bad -eq 0

.PHONY: ring-reset-test ring-reset-test-selftest
