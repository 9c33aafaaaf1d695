# a settings request and an apply across a functional reset, in both memory
# configurations at FAR_TAPS 16 and 24, and its mutant self-test

FRAME_RESET_DIR ?= $(BUILD)/framereset
FRAME_RESET_TIMEOUT ?= 600
frame_reset_configs := base sp base_far24 sp_far24
frame_reset_defines_sp := $(filter +define+%,$(shell sed -e 's|//.*||' -e 's|#.*||' $(FILE_LIST_SP) 2>/dev/null))
frame_reset_rtl_base = $(RTL_FILES)
frame_reset_rtl_sp = $(frame_reset_defines_sp) $(RTL_FILES_SP)
frame_reset_rtl_base_far24 = $(frame_reset_rtl_base)
frame_reset_rtl_sp_far24 = $(frame_reset_rtl_sp)
frame_reset_models_base = $(SIM_MODELS)
frame_reset_models_sp = $(SIM_MODELS_SP)
frame_reset_models_base_far24 = $(SIM_MODELS)
frame_reset_models_sp_far24 = $(SIM_MODELS_SP)
frame_reset_taps_base := 16
frame_reset_taps_sp := 16
frame_reset_taps_base_far24 := 24
frame_reset_taps_sp_far24 := 24

# One simulation. The package is copied with the configuration's FAR_TAPS.
# It sets outcome to pass (exit 0 and the PASS line), fail (the FAIL line)
# or error (a missing file, a compile or run failure, a time-out or no
# result line). Arguments: configuration, RTL files, work folder.
define frame_reset_run
outcome=error; detail=""; seconds=0; \
rm -rf $(3) && mkdir -p $(3); \
for file in $(filter-out +%,$(frame_reset_models_$(1)) $(2)) tests/framereset/frame_reset_tb.sv; do \
  test -s $$file || detail="$${detail:+$$detail, }missing $$file"; \
done; \
if [ -z "$$detail" ]; then \
  sed -E 's/(parameter int FAR_TAPS = )[0-9]+;/\1$(frame_reset_taps_$(1));/' rtl/ics_pkg.sv > $(3)/ics_pkg.sv; \
  grep -q 'parameter int FAR_TAPS = $(frame_reset_taps_$(1));' $(3)/ics_pkg.sv || detail="FAR_TAPS not set in the package copy"; \
fi; \
if [ -z "$$detail" ]; then \
  printf '%s\n' $(frame_reset_models_$(1)) $(patsubst rtl/ics_pkg.sv,$(3)/ics_pkg.sv,$(2)) tests/framereset/frame_reset_tb.sv > $(3)/files.f; \
  start=$$(date +%s); \
  timeout $(FRAME_RESET_TIMEOUT) $(call SIM_NETLIST,frame_reset_tb) $(3)/files.f > $(3)/sim.log 2>&1; \
  status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  line=$$(grep -E '^FRAMERESET (PASS|FAIL)' $(3)/sim.log | tail -n 1); \
  if [ $$status -eq 124 ]; then detail="timed out after $(FRAME_RESET_TIMEOUT) s"; \
  elif grep -q '^FRAMERESET FAIL' $(3)/sim.log; then outcome=fail; detail="$$line"; \
  elif [ $$status -ne 0 ]; then detail="simulator exit $$status, see $(3)/sim.log"; \
  elif [ -z "$$line" ]; then detail="no result line in $(3)/sim.log"; \
  else outcome=pass; detail="$$line"; fi; \
fi;
endef

frame-reset-test:
	@test -n "$(SIM_NETLIST)" || { echo "FAIL frame-reset-test: SIM_NETLIST is not set: include tools/tools.mk"; exit 1; }
	@failed=0; \
	$(foreach config,$(frame_reset_configs),$(call frame_reset_run,$(config),$(frame_reset_rtl_$(config)),$(FRAME_RESET_DIR)/$(config)) \
	  if [ $$outcome = pass ]; then echo "PASS frame-reset-test $(config) ($$seconds s): $$detail"; \
	  else failed=$$((failed + 1)); echo "FAIL frame-reset-test $(config) ($$seconds s): $$detail"; fi;) \
	echo "frame-reset-test: $$failed of $(words $(frame_reset_configs)) configurations failed"; \
	test $$failed -eq 0

# Mutants, one sed script each in tests/cases, run in the base configuration.
# The testbench must fail on every one.
frame_reset_mutants := handshake_stale_phase restart_early
frame_reset_mutant_file_handshake_stale_phase := rtl/ring/ring_handshake.sv
frame_reset_mutant_file_restart_early := rtl/clocking/frame_counter.sv

frame_reset_mutant_dir = $(FRAME_RESET_DIR)/selftest/$(1)
frame_reset_mutant_copy = $(call frame_reset_mutant_dir,$(1))/$(notdir $(frame_reset_mutant_file_$(1)))
frame_reset_mutant_rtl = $(patsubst $(frame_reset_mutant_file_$(1)),$(call frame_reset_mutant_copy,$(1)),$(RTL_FILES))

define frame_reset_mutant_run
rm -rf $(call frame_reset_mutant_dir,$(1)) && mkdir -p $(call frame_reset_mutant_dir,$(1)); \
if ! sed -f tests/cases/mutant_$(1).sed $(frame_reset_mutant_file_$(1)) > $(call frame_reset_mutant_copy,$(1)); then \
  bad=$$((bad + 1)); echo "FAIL frame-reset-test-selftest $(1): tests/cases/mutant_$(1).sed did not apply"; \
elif cmp -s $(frame_reset_mutant_file_$(1)) $(call frame_reset_mutant_copy,$(1)); then \
  bad=$$((bad + 1)); echo "FAIL frame-reset-test-selftest $(1): the script left $(frame_reset_mutant_file_$(1)) as it was"; \
else \
  $(call frame_reset_run,base,$(call frame_reset_mutant_rtl,$(1)),$(call frame_reset_mutant_dir,$(1))/run) \
  if [ $$outcome = fail ]; then \
    echo "PASS frame-reset-test-selftest $(1) ($$seconds s): fails on the mutant: $$detail, $$(grep -c '^ERROR' $(call frame_reset_mutant_dir,$(1))/run/sim.log) error lines"; \
  elif [ $$outcome = pass ]; then \
    bad=$$((bad + 1)); echo "FAIL frame-reset-test-selftest $(1): the testbench passed on the mutant"; \
  else \
    bad=$$((bad + 1)); echo "FAIL frame-reset-test-selftest $(1): $$detail"; \
  fi; \
fi;
endef

frame-reset-test-selftest: frame-reset-test
	@bad=0; \
	$(foreach mutant,$(frame_reset_mutants),$(call frame_reset_mutant_run,$(mutant))) \
	echo "frame-reset-test-selftest: $$bad of $(words $(frame_reset_mutants)) mutants went otherwise than expected"; \
	test $$bad -eq 0

.PHONY: frame-reset-test frame-reset-test-selftest
