# project checks beside sign-off: flat timing, clock spread, four-state reset, outline

CHECKS_DIR ?= $(BUILD)/checks
# An ECO's checks name its layouts' folder, its sign-off runs' suffix, its
# RTL and its synthesized netlists.
CHECKS_LAYOUT_ROOT ?= $(BUILD)
CHECKS_EXPORT_SUFFIX ?=
STA ?= sta
CHECKS_THREADS ?= 4

# Both tops are checked: the base and its single-port configuration. Both
# are the module ics_top, with the delay lines in different SRAMs.
check_tops := ics_top ics_top_sp
check_sram_macro_ics_top := $(SRAM_MACRO)
check_sram_macro_ics_top_sp := $(SRAM_MACRO_SP)

# all four on both tops; make -k runs every one past a failure
project-checks: flat-timing clock-spread four-state outline-check reset-crossing reset-crossing-selftest \
  frame-phase-readers frame-phase-readers-selftest
.PHONY: project-checks

# The session picks each level's netlist and SPEF itself: the routed ones
# once the top is routed, else the placed netlists, and says which.
flat_stage = $(if $(wildcard $(CHECKS_LAYOUT_ROOT)/$(1)/layout/final.def),routed,placed)
flat_corners := slow fast
flat_cell_liberty_slow := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
flat_cell_liberty_fast := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
flat_sram_corner_slow := slow_1p08V_125C
flat_sram_corner_fast := fast_1p32V_m55C
# Liberty of one top at one corner. Arguments: level, corner.
flat_liberty = $(flat_cell_liberty_$(2)) $(KIT_REF)/sg13g2_sram/lib/$(check_sram_macro_$(1))_$(flat_sram_corner_$(2)).lib
flat_spef_corner_slow := slow_1p08V_125C
flat_spef_corner_fast := fast_1p32V_m40C
flat_sdc_func := constraints/ics_top.sdc
flat_sdc_shift := constraints/ics_top_shift.sdc
flat_sdc_capture := constraints/ics_top_capture.sdc
flat_modes := func shift capture
flat_test_modes := shift capture

# Environment of one sta session. Arguments: level, mode, corner, report.
flat_env = FLAT_BUILD=$(BUILD) FLAT_LAYOUT_ROOT=$(CHECKS_LAYOUT_ROOT) FLAT_EXPORT_SUFFIX=$(CHECKS_EXPORT_SUFFIX) \
  FLAT_LEVEL=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(flat_sdc_$(2)) \
  FLAT_LIBERTY="$(call flat_liberty,$(1),$(3))" FLAT_SPEF_CORNER=$(flat_spef_corner_$(3)) FLAT_REPORT=$(4)

# One sta session. It passes on exit code 0 with no FAIL line, a PASS line
# for each word given and a note line for each note word given. Its log and
# report are named by check, level, mode and corner.
# Arguments: check, script, level, mode, corner, words, note words.
define flat_session
rm -f $(CHECKS_DIR)/$(1).$(3).$(4).$(5).rpt; \
passed=1; \
log=$(CHECKS_DIR)/$(1).$(3).$(4).$(5).log; \
env $(call flat_env,$(3),$(4),$(5),$(CHECKS_DIR)/$(1).$(3).$(4).$(5).rpt) \
  $(STA) -no_splash -no_init -threads $(CHECKS_THREADS) -exit scripts/$(2) > $$log 2>&1 || passed=0; \
grep -E '^(PASS|FAIL|note:)' $$log || echo "FAIL $(subst _,-,$(1)) $(3): $(4) $(5) printed no result"; \
! grep -q '^FAIL' $$log || passed=0; \
for word in $(6); do \
  grep -q "^PASS.* $$word " $$log || { grep -q "^FAIL.* $$word " $$log || echo "FAIL $(subst _,-,$(1)) $(3): $(4) $(5) printed no $$word result"; passed=0; }; \
done; \
for word in $(7); do \
  grep -q "^note: .* $$word " $$log || { echo "FAIL $(subst _,-,$(1)) $(3): $(4) $(5) printed no $$word note"; passed=0; }; \
done; \
[ $$passed = 1 ] || failed=$$((failed + 1));
endef

# flat timing, every mode at both corners; capture also reports the scan_en tree
flat_timing_notes_capture := scan_en:

flat-timing: $(addprefix flat-timing-,$(check_tops))

$(addprefix flat-timing-,$(check_tops)): flat-timing-%:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	$(foreach mode,$(flat_modes),$(foreach corner,$(flat_corners),$(call flat_session,flat_timing,flat_timing.tcl,$*,$(mode),$(corner),setup hold,$(flat_timing_notes_$(mode))))) \
	echo "flat-timing $*: $(call flat_stage,$*) netlists, $$failed of $(words $(foreach mode,$(flat_modes),$(flat_corners))) mode and corner runs failed"; \
	test $$failed -eq 0

.PHONY: flat-timing $(addprefix flat-timing-,$(check_tops))

# related-clock spread, skew and insertion delay at both corners in the functional mode;
# in shift and capture the partitions' clock pin windows, clk_test insertion and skew,
# and the spread between the clk_ring and clk_bb registers that exchange data
clock-spread: $(addprefix clock-spread-,$(check_tops))

$(addprefix clock-spread-,$(check_tops)): clock-spread-%:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	$(foreach corner,$(flat_corners),$(call flat_session,clock_spread,clock_spread.tcl,$*,func,$(corner),insertion skew spread pin,)) \
	$(foreach mode,$(flat_test_modes),$(foreach corner,$(flat_corners),$(call flat_session,clock_spread,clock_spread.tcl,$*,$(mode),$(corner),pin skew spread,insertion))) \
	echo "clock-spread $*: $(call flat_stage,$*) netlists, $$failed of $(words $(foreach mode,func $(flat_test_modes),$(flat_corners))) mode and corner runs failed"; \
	test $$failed -eq 0

.PHONY: clock-spread $(addprefix clock-spread-,$(check_tops))

# four-state power-up with both resets at their minimum lengths, on the RTL
# and on the synthesized netlists with the kit's cell models; each top with
# its own SRAM models, and the single-port RTL with its file list's define
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
FOUR_STATE_TIMEOUT ?= 900
four_state_srams_ics_top := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_MACRO).v
four_state_srams_ics_top_sp := $(SIM_SRAM_MODELS_SP)
four_state_cells := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
FOUR_STATE_RTL ?= $(RTL_FILES)
FOUR_STATE_NETLISTS ?= $(BUILD)/ics_canceller/synth.v $(BUILD)/ics_top/synth.v
FOUR_STATE_RTL_SP ?= $(RTL_FILES_SP)
FOUR_STATE_NETLISTS_SP ?= $(BUILD)/ics_canceller/synth.v $(BUILD)/ics_top_sp/synth.v
four_state_rtl_ics_top = $(FOUR_STATE_RTL)
four_state_rtl_ics_top_sp = $(FOUR_STATE_RTL_SP)
four_state_netlists_ics_top = $(FOUR_STATE_NETLISTS)
four_state_netlists_ics_top_sp = $(FOUR_STATE_NETLISTS_SP)
four_state_defines_ics_top_sp := $(filter +define+%,$(shell sed -e 's|//.*||' -e 's|#.*||' $(FILE_LIST_SP) 2>/dev/null))
four_state_files_rtl = $(four_state_cells) $(four_state_srams_$(1)) $(four_state_rtl_$(1))
four_state_files_netlist = $(four_state_cells) $(four_state_srams_$(1)) $(four_state_netlists_$(1))

# One simulation. It passes on exit code 0 with the testbench's PASS line.
# Arguments: level, rtl or netlist.
define four_state_run
passed=1; \
log=$(FOUR_STATE_DIR)/$(1)/$(2).log; \
for file in $(call four_state_files_$(2),$(1)) tests/fourstate/four_state_tb.sv; do \
  test -s $$file || { echo "FAIL four-state $(1) $(2): missing $$file"; passed=0; }; \
done; \
if [ $$passed = 1 ]; then \
  printf '%s\n' $(if $(filter rtl,$(2)),$(four_state_defines_$(1))) $(call four_state_files_$(2),$(1)) \
    tests/fourstate/four_state_tb.sv > $(FOUR_STATE_DIR)/$(1)/$(2).f; \
  timeout $(FOUR_STATE_TIMEOUT) $(call SIM_NETLIST,four_state_tb) $(FOUR_STATE_DIR)/$(1)/$(2).f > $$log 2>&1 || passed=0; \
  grep -E 'FOUR-STATE (PASS|FAIL)' $$log | sed 's/^/four-state $(1) $(2): /' || echo "FAIL four-state $(1) $(2): no result line in $$log"; \
  grep -q 'FOUR-STATE PASS' $$log || passed=0; \
fi; \
[ $$passed = 1 ] || failed=$$((failed + 1));
endef

four-state: $(addprefix four-state-,$(check_tops))

$(addprefix four-state-,$(check_tops)): four-state-%:
	@test -n "$(SIM_NETLIST)" || { echo "FAIL four-state: SIM_NETLIST is not set: include tools/tools.mk"; exit 1; }
	@test $* != ics_top_sp || test -n "$(four_state_defines_ics_top_sp)" \
	  || { echo "FAIL four-state $*: no +define+ line in $(FILE_LIST_SP)"; exit 1; }
	@rm -rf $(FOUR_STATE_DIR)/$* && mkdir -p $(FOUR_STATE_DIR)/$*
	@failed=0; \
	$(call four_state_run,$*,rtl) \
	$(call four_state_run,$*,netlist) \
	echo "four-state $*: $$failed of 2 simulations failed"; \
	test $$failed -eq 0

.PHONY: four-state $(addprefix four-state-,$(check_tops))

# outline: die aspect and channels from the top's newest DEF, the partition's
# utilization from its own, and the floorplan check's verdict on the 58%
# sizing. The single-port top keeps the base's width, stays within its own
# die area goal, and its height follows from its own settings: SRAM rows of
# its macro's height and channels sized with the rows beside the SRAMs
# counted, whose fill its own floorplan check judges.
outline_def = $(firstword $(wildcard $(CHECKS_LAYOUT_ROOT)/$(1)/layout/final.def) $(CHECKS_LAYOUT_ROOT)/$(1)/layout/place_detail.def)
outline_lefs = $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/$(check_sram_macro_$(1)).lef $(CHECKS_LAYOUT_ROOT)/ics_canceller/layout/ics_canceller.lef
outline_sizing_items := utilization_setting utilization
outline_top_items_ics_top :=
outline_top_items_ics_top_sp := north_channel south_channel
outline_env_ics_top :=
outline_env_ics_top_sp = OUTLINE_SETTINGS=flow/ics_top_sp/settings.tcl OUTLINE_LIMITS=signoff/ics_top_sp.limits.toml \
  OUTLINE_BASE_DEF=$(call outline_def,ics_top)
# the lines that each top's session must print: die and channel lines, counted
outline_lines_ics_top := die:1 channel:3
outline_lines_ics_top_sp := die:1 channel:3 width:1 area:1 height:1 north:1 south:1

# Verdicts of one floorplan check. Arguments: level, items, log.
define outline_floorplan_items
$(MAKE) --no-print-directory check-floorplan-$(1) > $(3) 2>&1; \
for item in $(2); do \
  grep -E "^(PASS|FAIL) $$item:" $(3) \
    || { echo "FAIL outline-check $(1): check-floorplan printed no $$item line"; failed=$$((failed + 1)); }; \
  ! grep -q "^FAIL $$item:" $(3) || failed=$$((failed + 1)); \
done;
endef

outline-check: $(addprefix outline-check-,$(check_tops))

$(addprefix outline-check-,$(check_tops)): outline-check-%:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	$(call outline_floorplan_items,ics_canceller,$(outline_sizing_items),$(CHECKS_DIR)/outline_floorplan.$*.log) \
	$(if $(outline_top_items_$*),$(call outline_floorplan_items,$*,$(outline_top_items_$*),$(CHECKS_DIR)/outline_floorplan_top.$*.log)) \
	echo "outline-check $*: $(call outline_def,$*) and $(call outline_def,ics_canceller)"; \
	OUTLINE_LEVEL=$* OUTLINE_TOP_DEF=$(call outline_def,$*) OUTLINE_PARTITION_DEF=$(call outline_def,ics_canceller) \
	OUTLINE_LEFS="$(call outline_lefs,$*)" $(outline_env_$*) \
	  $(LAYOUT_VIEWER) -no_splash -exit -threads $(CHECKS_THREADS) scripts/outline_check.tcl \
	  > $(CHECKS_DIR)/outline_check.$*.log 2>&1; \
	status=$$?; \
	log=$(CHECKS_DIR)/outline_check.$*.log; \
	grep -E '^(PASS|FAIL|note:)' $$log || echo "FAIL outline-check $*: no result in $$log"; \
	failed=$$((failed + $$(grep -c '^FAIL' $$log))); \
	[ $$status -eq 0 ] || grep -q '^FAIL' $$log || failed=$$((failed + 1)); \
	for entry in $(outline_lines_$*); do \
	  [ $$(grep -cE "^(PASS|FAIL) $${entry%:*} " $$log) -eq $${entry#*:} ] \
	    || { echo "FAIL outline-check $*: not $${entry#*:} $${entry%:*} lines in $$log"; failed=$$((failed + 1)); }; \
	done; \
	echo "outline-check $*: $$failed failures"; \
	test $$failed -eq 0

.PHONY: outline-check $(addprefix outline-check-,$(check_tops))

# ---------------------------------------------------------------------------
# antennas across the partition edge
# The partition's abstract states no antenna areas and the kit's deck takes a
# diode anywhere on the net, so sign-off passes these nets. The check derives
# a stricter copy of the kit's deck at run time and judges each marker's ratio.

PYTHON ?= python3
KLAYOUT ?= klayout
ANTENNA_DIR = $(CHECKS_DIR)/antenna
ANTENNA_TIMEOUT ?= 7200
ANTENNA_THREADS ?= 4
# levels checked at once, each on ANTENNA_THREADS threads
ANTENNA_JOBS ?= 2
ANTENNA_GDS_ics_canceller ?= $(CHECKS_LAYOUT_ROOT)/ics_canceller/layout/final.gds
ANTENNA_GDS_ics_top ?= $(CHECKS_LAYOUT_ROOT)/ics_top/layout/final.gds
ANTENNA_GDS_ics_top_sp ?= $(CHECKS_LAYOUT_ROOT)/ics_top_sp/layout/final.gds
antenna_levels := ics_canceller ics_top ics_top_sp
antenna_top_ics_canceller := ics_canceller
antenna_top_ics_top := ics_top
antenna_top_ics_top_sp := ics_top

# One level. Arguments: level, GDS, output folder.
antenna_run = PDK_ROOT=$(PDK_ROOT) $(PYTHON) scripts/antenna_check.py --level $(1) --top $(antenna_top_$(1)) \
  --gds $(2) --out $(3) --timeout $(ANTENNA_TIMEOUT) --threads $(ANTENNA_THREADS) --klayout $(KLAYOUT)

# Every level, ANTENNA_JOBS side by side, the partition first since it is
# the shortest. The GDS is never rebuilt here: a missing one fails.
antenna-check:
	@failed=0; running=0; \
	for level in $(antenna_levels); do \
	  if [ $$running -ge $(ANTENNA_JOBS) ]; then \
	    wait -n || failed=$$((failed + 1)); running=$$((running - 1)); \
	  fi; \
	  $(MAKE) --no-print-directory antenna-check-$$level & running=$$((running + 1)); \
	done; \
	while [ $$running -gt 0 ]; do \
	  wait -n || failed=$$((failed + 1)); running=$$((running - 1)); \
	done; \
	echo "antenna-check: $$failed of $(words $(antenna_levels)) levels failed"; \
	test $$failed -eq 0

$(addprefix antenna-check-,$(antenna_levels)): antenna-check-%:
	@$(call antenna_run,$*,$(ANTENNA_GDS_$*),$(ANTENNA_DIR)/$*)

# The self-test strips the antenna cells from a copy of the top and passes
# only if the check then fails on a ratio above the allowance.
ANTENNA_BAD_DIR := $(ANTENNA_DIR)/bad
ANTENNA_BAD_GDS := $(ANTENNA_BAD_DIR)/ics_top_no_antennas.gds

antenna-check-selftest:
	@mkdir -p $(ANTENNA_BAD_DIR)
	@test -s $(ANTENNA_GDS_ics_top) || { echo "FAIL antenna-check-selftest: $(ANTENNA_GDS_ics_top) is missing"; exit 1; }
	@$(KLAYOUT) -b -r tests/cases/antenna/strip_antennas.py -rd input=$(ANTENNA_GDS_ics_top) \
	  -rd output=$(ANTENNA_BAD_GDS) -rd topcell=ics_top -rd cell=sg13g2_antennanp > $(ANTENNA_BAD_DIR)/strip.log 2>&1 \
	  || { echo "FAIL antenna-check-selftest: no bad copy, see $(ANTENNA_BAD_DIR)/strip.log"; exit 1; }
	@grep '^removed' $(ANTENNA_BAD_DIR)/strip.log
	@$(call antenna_run,ics_top,$(ANTENNA_BAD_GDS),$(ANTENNA_BAD_DIR)/check) > $(ANTENNA_BAD_DIR)/result.txt; \
	status=$$?; \
	cat $(ANTENNA_BAD_DIR)/result.txt; \
	if [ $$status -ne 0 ] && grep -qE '^FAIL antenna-check ics_top: [0-9]+ markers .*; ([^:]*, )?[0-9]+ above 220[,:]' $(ANTENNA_BAD_DIR)/result.txt; then \
	  echo "PASS antenna-check-selftest: the check fails on the copy without antenna cells"; \
	else \
	  echo "FAIL antenna-check-selftest: the check did not fail on ratios above 220 (exit $$status)"; exit 1; \
	fi

.PHONY: antenna-check $(addprefix antenna-check-,$(antenna_levels)) antenna-check-selftest

# reset-domain crossings of the synthesized netlists, against the allowed
# list in tests/cases; the partition's own, and each top with its partitions
RESET_CROSSING_DIR := $(CHECKS_DIR)/reset_crossing
RESET_CROSSING_ALLOW := tests/cases/reset_crossings.toml
# the tree before the frame logic took rst_n through its own synchronous chain
RESET_CROSSING_BEFORE := 0603404
reset_crossing_levels := ics_canceller ics_top ics_top_sp
reset_crossing_top_ics_canceller := ics_canceller
reset_crossing_top_ics_top := ics_top
reset_crossing_top_ics_top_sp := ics_top
reset_crossing_liberty_ics_canceller = $(STD_LIB_SLOW)
reset_crossing_liberty_ics_top = $(STD_LIB_SLOW) $(SRAM_LIB_SLOW)
reset_crossing_liberty_ics_top_sp = $(STD_LIB_SLOW) $(SRAM_LIB_SLOW_SP)
# Netlists of one level, the partition's last. Arguments: level, build folder.
reset_crossing_netlists = $(if $(filter ics_canceller,$(1)),,$(2)/$(1)/synth.v) $(2)/ics_canceller/synth.v

# One level. It passes on exit code 0 with the script's PASS line.
# Arguments: level, build folder, output folder.
define reset_crossing_run
mkdir -p $(3); \
for file in $(call reset_crossing_netlists,$(1),$(2)); do \
  test -s $$file || { echo "FAIL reset-crossing $(1): missing $$file"; exit 1; }; \
done; \
$(call NETLIST_JSON,$(reset_crossing_top_$(1)),$(3)/$(1).json,$(reset_crossing_liberty_$(1)),$(call reset_crossing_netlists,$(1),$(2))) \
  > $(3)/$(1).json.log 2>&1 || { echo "FAIL reset-crossing $(1): no JSON netlist, see $(3)/$(1).json.log"; exit 1; }; \
python3 scripts/reset_crossing.py --netlist $(3)/$(1).json --top $(reset_crossing_top_$(1)) --level $(1) \
  --liberty $(reset_crossing_liberty_$(1)) --allow $(RESET_CROSSING_ALLOW) --report $(3)/$(1).rpt
endef

reset-crossing: $(addprefix reset-crossing-,$(reset_crossing_levels))

reset-crossing-ics_canceller: $(BUILD)/ics_canceller/synth.v
reset-crossing-ics_top: $(BUILD)/ics_top/synth.v $(BUILD)/ics_canceller/synth.v
reset-crossing-ics_top_sp: $(BUILD)/ics_top_sp/synth.v $(BUILD)/ics_canceller/synth.v

$(addprefix reset-crossing-,$(reset_crossing_levels)): reset-crossing-%: scripts/reset_crossing.py $(RESET_CROSSING_ALLOW)
	@$(call reset_crossing_run,$*,$(BUILD),$(RESET_CROSSING_DIR))

# The check must fail on the RTL of the tree before, where rst_mac_n entered
# the dividers' next state and cleared bb_cycle, which the handshake reads,
# and pass on this tree. Both levels of that tree are synthesized here.
RESET_CROSSING_SELFTEST_DIR := $(RESET_CROSSING_DIR)/selftest
reset_crossing_before = $(RESET_CROSSING_SELFTEST_DIR)/before
reset_crossing_expected := "u_frame_counter.bb_cycle[*] -> u_ring_handshake.pending" \
  "u_frame_counter.bb_cycle[*] -> u_ring_handshake.ring_apply" \
  "u_reset_control.u_mac_sync.stage2 -> u_clock_generator.u_divider.conv_q" \
  "u_reset_control.u_mac_sync.stage2 -> u_clock_generator.u_divider.bb_q"

reset-crossing-selftest: reset-crossing-ics_top
	@rm -rf $(RESET_CROSSING_SELFTEST_DIR) && mkdir -p $(reset_crossing_before)/tree
	@git archive $(RESET_CROSSING_BEFORE) rtl | tar -x -C $(reset_crossing_before)/tree \
	  || { echo "FAIL reset-crossing-selftest: no RTL of $(RESET_CROSSING_BEFORE)"; exit 1; }
	@sed -e 's|^rtl/|$(reset_crossing_before)/tree/rtl/|' $(reset_crossing_before)/tree/rtl/files.f > $(reset_crossing_before)/files.f
	@for level in ics_canceller ics_top; do \
	  boxes=$$(test $$level = ics_top && echo ics_canceller); \
	  mkdir -p $(reset_crossing_before)/synth/$$level $(reset_crossing_before)/$$level; \
	  $(call SYNTH_RUN,$$level,$(reset_crossing_before)/files.f,constraints/$$level.sdc,$(reset_crossing_before)/synth/$$level,$$boxes,) \
	    > $(reset_crossing_before)/synth/$$level.log 2>&1 \
	    || { echo "FAIL reset-crossing-selftest: synthesis of $$level at $(RESET_CROSSING_BEFORE) failed"; exit 1; }; \
	  cp $(reset_crossing_before)/synth/$$level/synth.v $(reset_crossing_before)/$$level/synth.v; \
	done
	@log=$(RESET_CROSSING_SELFTEST_DIR)/before.log; \
	if ( $(call reset_crossing_run,ics_top,$(reset_crossing_before),$(RESET_CROSSING_SELFTEST_DIR)) ) > $$log 2>&1; then \
	  echo "FAIL reset-crossing-selftest: the check passed on the RTL of $(RESET_CROSSING_BEFORE)"; exit 1; \
	fi; \
	missing=0; \
	for crossing in $(reset_crossing_expected); do \
	  grep -qF "UNLISTED $$crossing " $$log || { echo "FAIL reset-crossing-selftest: $$crossing not named"; missing=1; }; \
	done; \
	test $$missing = 0; \
	echo "PASS reset-crossing-selftest: the check fails at $(RESET_CROSSING_BEFORE) on $$(grep -c UNLISTED $$log) unlisted crossings, bb_cycle into the handshake and rst_mac_n into the dividers among them, and passes on this tree"

.PHONY: reset-crossing $(addprefix reset-crossing-,$(reset_crossing_levels)) reset-crossing-selftest

# readers of the frame counters in each synthesized top: every register that
# reads conv_cycle or bb_cycle, or sits behind a gate that does, is held by
# rst_conv_n or rst_bb_n at the first divided edge after a functional reset,
# or also reads restart (specification, Divider stop and restart)
FRAME_PHASE_DIR := $(CHECKS_DIR)/frame_phase
# the tree before restart, whose handshake read bb_cycle alone
FRAME_PHASE_BEFORE := 03f6d1d
frame_phase_levels := ics_top ics_top_sp

# One level. Arguments: level, build folder, output folder.
define frame_phase_run
mkdir -p $(3); \
for file in $(call reset_crossing_netlists,$(1),$(2)); do \
  test -s $$file || { echo "FAIL frame-phase-readers $(1): missing $$file"; exit 1; }; \
done; \
$(call NETLIST_JSON,$(reset_crossing_top_$(1)),$(3)/$(1).json,$(reset_crossing_liberty_$(1)),$(call reset_crossing_netlists,$(1),$(2))) \
  > $(3)/$(1).json.log 2>&1 || { echo "FAIL frame-phase-readers $(1): no JSON netlist, see $(3)/$(1).json.log"; exit 1; }; \
python3 scripts/frame_phase_readers.py --netlist $(3)/$(1).json --top $(reset_crossing_top_$(1)) --level $(1) \
  --liberty $(reset_crossing_liberty_$(1)) --report $(3)/$(1).rpt
endef

frame-phase-readers: $(addprefix frame-phase-readers-,$(frame_phase_levels))

frame-phase-readers-ics_top: $(BUILD)/ics_top/synth.v $(BUILD)/ics_canceller/synth.v
frame-phase-readers-ics_top_sp: $(BUILD)/ics_top_sp/synth.v $(BUILD)/ics_canceller/synth.v

$(addprefix frame-phase-readers-,$(frame_phase_levels)): frame-phase-readers-%: scripts/frame_phase_readers.py scripts/reset_crossing.py
	@$(call frame_phase_run,$*,$(BUILD),$(FRAME_PHASE_DIR))

# The check must fail on the top of the tree before restart, naming the
# handshake's registers, and pass on this tree. That top is synthesized here
# with this tree's partition netlist.
FRAME_PHASE_SELFTEST_DIR := $(FRAME_PHASE_DIR)/selftest
frame_phase_before = $(FRAME_PHASE_SELFTEST_DIR)/before
frame_phase_expected := u_ring_handshake.pending u_ring_handshake.applying u_ring_handshake.acknowledge_toggle

frame-phase-readers-selftest: frame-phase-readers-ics_top
	@rm -rf $(FRAME_PHASE_SELFTEST_DIR) && mkdir -p $(frame_phase_before)/tree $(frame_phase_before)/ics_top $(frame_phase_before)/ics_canceller
	@git archive $(FRAME_PHASE_BEFORE) rtl | tar -x -C $(frame_phase_before)/tree \
	  || { echo "FAIL frame-phase-readers-selftest: no RTL of $(FRAME_PHASE_BEFORE)"; exit 1; }
	@sed -e 's|^rtl/|$(frame_phase_before)/tree/rtl/|' $(frame_phase_before)/tree/rtl/files.f > $(frame_phase_before)/files.f
	@mkdir -p $(frame_phase_before)/synth/ics_top; \
	$(call SYNTH_RUN,ics_top,$(frame_phase_before)/files.f,constraints/ics_top.sdc,$(frame_phase_before)/synth/ics_top,ics_canceller,) \
	  > $(frame_phase_before)/synth/ics_top.log 2>&1 \
	  || { echo "FAIL frame-phase-readers-selftest: synthesis of ics_top at $(FRAME_PHASE_BEFORE) failed"; exit 1; }; \
	cp $(frame_phase_before)/synth/ics_top/synth.v $(frame_phase_before)/ics_top/synth.v; \
	cp $(BUILD)/ics_canceller/synth.v $(frame_phase_before)/ics_canceller/synth.v
	@log=$(FRAME_PHASE_SELFTEST_DIR)/before.log; \
	if ( $(call frame_phase_run,ics_top,$(frame_phase_before),$(FRAME_PHASE_SELFTEST_DIR)) ) > $$log 2>&1; then \
	  echo "FAIL frame-phase-readers-selftest: the check passed on the RTL of $(FRAME_PHASE_BEFORE)"; exit 1; \
	fi; \
	missing=0; \
	for register in $(frame_phase_expected); do \
	  grep -qE "^FAIL frame-phase-readers ics_top: $$register \(" $$log || { echo "FAIL frame-phase-readers-selftest: $$register not named"; missing=1; }; \
	done; \
	test $$missing = 0; \
	echo "PASS frame-phase-readers-selftest: the check fails at $(FRAME_PHASE_BEFORE) on $$(grep -c 'reads the frame counters' $$log) registers of the handshake, and passes on this tree"

.PHONY: frame-phase-readers $(addprefix frame-phase-readers-,$(frame_phase_levels)) frame-phase-readers-selftest
