# project checks beside sign-off: flat timing, clock spread, four-state reset, outline

CHECKS_DIR := $(BUILD)/checks
STA ?= sta
CHECKS_THREADS ?= 4

# all four; make -k runs every one past a failure
project-checks: flat-timing clock-spread four-state outline-check
.PHONY: project-checks

# The session picks each level's netlist and SPEF itself: the routed ones
# once the top is routed, else the placed netlists, and says which.
flat_stage = $(if $(wildcard $(BUILD)/ics_top/layout/final.def),routed,placed)
flat_corners := slow fast
flat_liberty_slow := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
flat_liberty_fast := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib
flat_spef_corner_slow := slow_1p08V_125C
flat_spef_corner_fast := fast_1p32V_m40C
flat_sdc_func := constraints/ics_top.sdc
flat_sdc_shift := constraints/ics_top_shift.sdc

# Environment of one sta session. Arguments: mode, corner, report.
flat_env = FLAT_BUILD=$(BUILD) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(flat_sdc_$(1)) \
  FLAT_LIBERTY="$(flat_liberty_$(2))" FLAT_SPEF_CORNER=$(flat_spef_corner_$(2)) FLAT_REPORT=$(3)

# One sta session. It passes on exit code 0 with no FAIL line and a PASS line
# for each word given. Arguments: check, script, mode, corner, words.
define flat_session
rm -f $(CHECKS_DIR)/$(1).$(3).$(4).rpt; \
passed=1; \
log=$(CHECKS_DIR)/$(1).$(3).$(4).log; \
env $(call flat_env,$(3),$(4),$(CHECKS_DIR)/$(1).$(3).$(4).rpt) \
  $(STA) -no_splash -no_init -threads $(CHECKS_THREADS) -exit scripts/$(2) > $$log 2>&1 || passed=0; \
grep -E '^(PASS|FAIL|note:)' $$log || echo "FAIL $(subst _,-,$(1)): $(3) $(4) printed no result"; \
! grep -q '^FAIL' $$log || passed=0; \
for word in $(5); do grep -q "^PASS.* $$word " $$log || passed=0; done; \
[ $$passed = 1 ] || failed=$$((failed + 1));
endef

# flat timing, both modes at both corners
flat-timing:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,$(flat_corners),$(call flat_session,flat_timing,flat_timing.tcl,$(mode),$(corner),setup hold))) \
	echo "flat-timing: $(flat_stage) netlists, $$failed of 4 mode and corner runs failed"; \
	test $$failed -eq 0

.PHONY: flat-timing

# related-clock spread, skew and insertion delay at both corners, functional mode
clock-spread:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	$(foreach corner,$(flat_corners),$(call flat_session,clock_spread,clock_spread.tcl,func,$(corner),insertion skew spread)) \
	echo "clock-spread: $(flat_stage) netlists, $$failed of 2 corners failed"; \
	test $$failed -eq 0

.PHONY: clock-spread

# four-state power-up with both resets at their minimum lengths, on the RTL
# and on the synthesized netlists with the kit's cell models
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
FOUR_STATE_TIMEOUT ?= 900
four_state_srams := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_MACRO).v
four_state_cells := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
four_state_files_rtl = $(four_state_cells) $(four_state_srams) $(RTL_FILES)
four_state_files_netlist = $(four_state_cells) $(four_state_srams) $(BUILD)/ics_canceller/synth.v $(BUILD)/ics_top/synth.v

# One simulation. It passes on exit code 0 with the testbench's PASS line.
# Argument: rtl or netlist.
define four_state_run
passed=1; \
log=$(FOUR_STATE_DIR)/$(1).log; \
for file in $(four_state_files_$(1)) tests/fourstate/four_state_tb.sv; do \
  test -s $$file || { echo "FAIL four-state $(1): missing $$file"; passed=0; }; \
done; \
if [ $$passed = 1 ]; then \
  printf '%s\n' $(four_state_files_$(1)) tests/fourstate/four_state_tb.sv > $(FOUR_STATE_DIR)/$(1).f; \
  timeout $(FOUR_STATE_TIMEOUT) $(call SIM_NETLIST,four_state_tb) $(FOUR_STATE_DIR)/$(1).f > $$log 2>&1 || passed=0; \
  grep -E 'FOUR-STATE (PASS|FAIL)' $$log | sed 's/^/four-state $(1): /' || echo "FAIL four-state $(1): no result line in $$log"; \
  grep -q 'FOUR-STATE PASS' $$log || passed=0; \
fi; \
[ $$passed = 1 ] || failed=$$((failed + 1));
endef

four-state:
	@test -n "$(SIM_NETLIST)" || { echo "FAIL four-state: SIM_NETLIST is not set: include tools/tools.mk"; exit 1; }
	@rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR)
	@failed=0; \
	$(call four_state_run,rtl) \
	$(call four_state_run,netlist) \
	echo "four-state: $$failed of 2 simulations failed"; \
	test $$failed -eq 0

.PHONY: four-state

# outline: die aspect and channels from the top's newest DEF, the partition's
# utilization from its own, and the floorplan check's verdict on the 58% sizing
outline_def = $(firstword $(wildcard $(BUILD)/$(1)/layout/final.def) $(BUILD)/$(1)/layout/place_detail.def)
outline_lefs := $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/$(SRAM_MACRO).lef $(BUILD)/ics_canceller/layout/ics_canceller.lef
outline_sizing_items := utilization_setting utilization

outline-check:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	$(MAKE) --no-print-directory check-floorplan-ics_canceller > $(CHECKS_DIR)/outline_floorplan.log 2>&1; \
	for item in $(outline_sizing_items); do \
	  grep -E "^(PASS|FAIL) $$item:" $(CHECKS_DIR)/outline_floorplan.log \
	    || { echo "FAIL outline-check: check-floorplan printed no $$item line"; failed=$$((failed + 1)); }; \
	  ! grep -q "^FAIL $$item:" $(CHECKS_DIR)/outline_floorplan.log || failed=$$((failed + 1)); \
	done; \
	echo "outline-check: $(call outline_def,ics_top) and $(call outline_def,ics_canceller)"; \
	OUTLINE_TOP_DEF=$(call outline_def,ics_top) OUTLINE_PARTITION_DEF=$(call outline_def,ics_canceller) \
	OUTLINE_LEFS="$(outline_lefs)" \
	  $(LAYOUT_VIEWER) -no_splash -exit -threads $(CHECKS_THREADS) scripts/outline_check.tcl \
	  > $(CHECKS_DIR)/outline_check.log 2>&1; \
	status=$$?; \
	log=$(CHECKS_DIR)/outline_check.log; \
	grep -E '^(PASS|FAIL|note:)' $$log || echo "FAIL outline-check: no result in $$log"; \
	failed=$$((failed + $$(grep -c '^FAIL' $$log))); \
	[ $$status -eq 0 ] || grep -q '^FAIL' $$log || failed=$$((failed + 1)); \
	grep -qE '^(PASS|FAIL) die ' $$log || failed=$$((failed + 1)); \
	[ $$(grep -cE '^(PASS|FAIL) channel ' $$log) -eq 3 ] || failed=$$((failed + 1)); \
	echo "outline-check: $$failed failures"; \
	test $$failed -eq 0

.PHONY: outline-check
