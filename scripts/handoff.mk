# hand-off views of both tops and the partition, their manifest and their read-back

# The current release's layouts, with their own sign-off runs and the views
# that the build makes first.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_RUN ?=
HANDOFF_LAYOUT_ROOT ?= $(BUILD)
HANDOFF_SIGNOFF_SUFFIX ?=
HANDOFF_PREREQUISITES ?= gds-ics_canceller gds-ics_top gds-ics_top_sp abstract-ics_canceller abstract-ics_top \
  abstract-ics_top_sp
HANDOFF_JOBS ?= 2
HANDOFF_THREADS ?= 4

# The timing sessions run in sign-off's own timer, because the budget helper
# works differently in the router (at the partition's slow corner it chose
# another clk_mac reference register) and the router's timer is not
# sign-off's. They read the routed DEF, since that timer can't read the
# router's database.
HANDOFF_TIMER ?= $(LAYOUT_VIEWER)

handoff_signoff := $(BUILD)/signoff
handoff_logs := $(HANDOFF)/logs
handoff_sources := $(handoff_logs)/sources.csv
# Files are named by level. Both tops are the module ics_top, the base with
# two-port and the single-port configuration with single-port SRAMs.
handoff_tops := ics_top ics_top_sp
handoff_levels := $(handoff_tops) ics_canceller
handoff_module_ics_top := ics_top
handoff_module_ics_top_sp := ics_top
handoff_module_ics_canceller := ics_canceller
handoff_sram_ics_top := $(SRAM_MACRO)
handoff_sram_ics_top_sp := $(SRAM_MACRO_SP)
# The partition has no SRAM; its sessions read the base's SRAM Liberty, unused.
handoff_sram_ics_canceller := $(SRAM_MACRO)
handoff_modes := func shift capture
handoff_corners := slow typ fast

# sign-off's corners, and the cell and SRAM views that it times them with
handoff_signoff_corner_slow := slow_1p08V_125C
handoff_signoff_corner_typ := typ_1p20V_25C
handoff_signoff_corner_fast := fast_1p32V_m40C
handoff_sram_corner_slow := slow_1p08V_125C
handoff_sram_corner_typ := typ_1p20V_25C
handoff_sram_corner_fast := fast_1p32V_m55C

# Sign-off's extraction corners scale the capacitance of one nominal
# extraction through the SPEF's unit line. A SPEF made here does the same.
handoff_cap_scale_slow := 1.12
handoff_cap_scale_typ := 1
handoff_cap_scale_fast := 0.88

# constraints of each mode, with the variables that sign-off sets for it;
# each level's are its module's
handoff_sdc_func = constraints/$(handoff_module_$(1)).sdc
handoff_sdc_shift = constraints/$(handoff_module_$(1))_shift.sdc
handoff_sdc_capture = constraints/$(handoff_module_$(1))_capture.sdc
handoff_sdc_vars_func := HOLD_TEST_INPUTS 1
handoff_sdc_vars_shift :=
handoff_sdc_vars_capture :=

handoff_platform_lefs := $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef
handoff_lefs_ics_canceller := $(handoff_platform_lefs)
handoff_lefs_ics_top := $(handoff_platform_lefs) $(KIT_REF)/sg13g2_sram/lef/$(SRAM_MACRO).lef \
  $(HANDOFF)/lef/ics_canceller.lef
handoff_lefs_ics_top_sp := $(handoff_platform_lefs) $(KIT_REF)/sg13g2_sram/lef/$(SRAM_MACRO_SP).lef \
  $(HANDOFF)/lef/ics_canceller.lef

# Liberty of one level at one corner. Arguments: level, corner.
handoff_liberty = $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_$(handoff_signoff_corner_$(2)).lib \
  $(KIT_REF)/sg13g2_sram/lib/$(handoff_sram_$(1))_$(handoff_sram_corner_$(2)).lib \
  $(if $(filter $(handoff_tops),$(1)),$(HANDOFF)/lib/ics_canceller_$(2).lib)

# Environment of one timing session. Arguments: level, mode, corner.
handoff_env = HANDOFF_LEVEL=$(1) HANDOFF_MODULE=$(handoff_module_$(1)) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SIGNOFF_CORNER=$(handoff_signoff_corner_$(3)) \
  HANDOFF_LEFS="$(handoff_lefs_$(1))" HANDOFF_LIBERTY="$(call handoff_liberty,$(1),$(3))" \
  HANDOFF_DEF=$(HANDOFF_LAYOUT_ROOT)/$(1)/layout/final.def HANDOFF_SPEF=$(HANDOFF)/spef/$(1).$(3).spef \
  HANDOFF_NETLIST=$(HANDOFF)/netlist/$(1).v

handoff_timer = $(HANDOFF_TIMER) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit

# Words of a stem such as ics_top.func.slow
handoff_word = $(word $(2),$(subst ., ,$(1)))

handoff_sdc_names := $(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),\
  $(foreach corner,$(handoff_corners),$(level).$(mode).$(corner))))
handoff_views := $(foreach level,$(handoff_levels),$(HANDOFF)/gds/$(level).gds $(HANDOFF)/lef/$(level).lef \
  $(foreach corner,$(handoff_corners),$(HANDOFF)/lib/$(level)_$(corner).lib $(HANDOFF)/spef/$(level).$(corner).spef) \
  $(HANDOFF)/netlist/$(level).v) $(foreach name,$(handoff_sdc_names),$(HANDOFF)/sdc/$(name).sdc)

# One line of the sources list. Arguments: view, level, corner, mode, file in the hand-off, source.
handoff_source = printf '%s,%s,%s,%s,%s,"%s"\n' "$(1)" "$(2)" "$(3)" "$(4)" "$(5)" "$(6)" >> $(handoff_sources)

# The views are built and checked afresh each time. Sources are never rebuilt
# from here: a missing one fails its copy.
handoff: $(HANDOFF_PREREQUISITES)
	@test -n "$(HANDOFF_TIMER)" || { echo "FAIL handoff: HANDOFF_TIMER is not set"; exit 1; }
	@test -n "$(PYTHON)" || { echo "FAIL handoff: PYTHON is not set"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(handoff_logs) $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc)
	: > $(handoff_sources)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(handoff_views)
	$(PYTHON) scripts/handoff/manifest.py --handoff $(HANDOFF) --sources $(handoff_sources) --run "$(HANDOFF_RUN)" --release "$(RELEASE)"
	$(MAKE) --no-print-directory handoff-check

# views copied as they are
$(HANDOFF)/gds/%.gds:
	cp $(HANDOFF_LAYOUT_ROOT)/$*/layout/final.gds $@
	@$(call handoff_source,gds,$*,,,gds/$*.gds,$(HANDOFF_LAYOUT_ROOT)/$*/layout/final.gds)

$(HANDOFF)/lef/%.lef:
	cp $(HANDOFF_LAYOUT_ROOT)/$*/layout/$*.lef $@
	@$(call handoff_source,lef,$*,,,lef/$*.lef,$(HANDOFF_LAYOUT_ROOT)/$*/layout/$*.lef)

$(HANDOFF)/netlist/%.v:
	cp $(HANDOFF_LAYOUT_ROOT)/$*/layout/final.v $@
	@$(call handoff_source,netlist,$*,,,netlist/$*.v,$(HANDOFF_LAYOUT_ROOT)/$*/layout/final.v (routed with fill cells))

define handoff_liberty_rule
$(HANDOFF)/lib/$(1)_$(2).lib:
	cp $(HANDOFF_LAYOUT_ROOT)/$(1)/layout/$(1)_$(2).lib $$@
	@$$(call handoff_source,liberty,$(1),$(2),,lib/$(1)_$(2).lib,$(HANDOFF_LAYOUT_ROOT)/$(1)/layout/$(1)_$(2).lib)
endef
$(foreach level,$(handoff_levels),$(foreach corner,$(handoff_corners),\
  $(eval $(call handoff_liberty_rule,$(level),$(corner)))))

# SPEF from sign-off's extraction where it belongs to the routed DEF, else
# extracted here by the router from its routed database
define handoff_spef_rule
$(HANDOFF)/spef/$(1).$(2).spef:
	@spef=$(handoff_signoff)/$(1)$(HANDOFF_SIGNOFF_SUFFIX)/parasitics/$(handoff_signoff_corner_$(2)).spef; \
	if why=$$$$($(PYTHON) scripts/handoff/signoff_spef.py --level $(1) --design $(handoff_module_$(1)) --spef $$$$spef \
	    --def $(HANDOFF_LAYOUT_ROOT)/$(1)/layout/final.def --report $(handoff_signoff)/$(1)$(HANDOFF_SIGNOFF_SUFFIX)/report.json); then \
	  cp $$$$spef $$@ && echo "handoff: $(1) $(2) SPEF from $$$$spef ($$$$why)" && \
	  $$(call handoff_source,spef,$(1),$(2),,spef/$(1).$(2).spef,$$$$spef ($$$$why)); \
	else \
	  echo "handoff: $(1) $(2) SPEF extracted here, because $$$$why"; \
	  test -n "$(PNR)" || { echo "FAIL handoff: PNR is not set: include tools/tools.mk"; exit 1; }; \
	  HANDOFF_LEVEL=$(1) HANDOFF_MODULE=$(handoff_module_$(1)) HANDOFF_CORNER=$(2) HANDOFF_ODB=$(HANDOFF_LAYOUT_ROOT)/$(1)/layout/final.odb \
	  HANDOFF_RCX_RULES=$(LAYOUT_PLATFORM)/rcx_patterns.rules HANDOFF_CAP_SCALE=$(handoff_cap_scale_$(2)) \
	  HANDOFF_SPEF_OUT=$$@ $(PNR) -exit -no_splash -threads $(HANDOFF_THREADS) \
	    -log $(handoff_logs)/extract.$(1).$(2).log scripts/handoff/extract.tcl > /dev/null 2>&1 \
	    || { echo "FAIL handoff: extraction of $(1) $(2), see $(handoff_logs)/extract.$(1).$(2).log"; rm -f $$@; exit 1; }; \
	  $$(call handoff_source,spef,$(1),$(2),,spef/$(1).$(2).spef,$(HANDOFF_LAYOUT_ROOT)/$(1)/layout/final.odb \
	    (extracted by the router at hand-off$$(comma) capacitance x$(handoff_cap_scale_$(2)))); \
	fi
endef
$(foreach level,$(handoff_levels),$(foreach corner,$(handoff_corners),\
  $(eval $(call handoff_spef_rule,$(level),$(corner)))))

# Standalone SDC of one level, mode and corner, written by the timer from the
# project's constraints, with the figures that its read-back must reproduce
define handoff_sdc_rule
$(HANDOFF)/sdc/$(1).$(2).$(3).sdc: $(HANDOFF)/spef/$(1).$(3).spef \
  $(if $(filter $(handoff_tops),$(1)),$(HANDOFF)/lef/ics_canceller.lef $(HANDOFF)/lib/ics_canceller_$(3).lib)
	@$(call handoff_env,$(1),$(2),$(3)) HANDOFF_SDC_HELPER=$(SDC_HELPER_DIR)/sdc.tcl \
	  HANDOFF_SDC_IN=$(call handoff_sdc_$(2),$(1)) HANDOFF_SDC_VARS="$(handoff_sdc_vars_$(2))" \
	  HANDOFF_SDC_OUT=$$@ HANDOFF_FIGURES=$(handoff_logs)/$(1).$(2).$(3).constraints.tsv \
	  $(handoff_timer) scripts/handoff/write_sdc.tcl > $(handoff_logs)/sdc.$(1).$(2).$(3).log 2>&1 \
	  && grep -q '^PASS handoff-sdc:' $(handoff_logs)/sdc.$(1).$(2).$(3).log \
	  || { echo "FAIL handoff: SDC of $(1) $(2) $(3), see $(handoff_logs)/sdc.$(1).$(2).$(3).log"; rm -f $$@; exit 1; }
	@grep -E '^(PASS|FAIL|note:)' $(handoff_logs)/sdc.$(1).$(2).$(3).log
	@$$(call handoff_source,sdc,$(1),$(3),$(2),sdc/$(1).$(2).$(3).sdc,$(call handoff_sdc_$(2),$(1)) written by scripts/handoff/write_sdc.tcl)
endef
$(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

.PHONY: handoff

# ---------------------------------------------------------------------------
# read-back
# Each view is read by the tool that will consume it, in sessions of their
# own, two at a time. A session passes on exit code 0 with its closing PASS
# line. Nothing is rebuilt here: a missing view fails its session.

handoff_check_dir := $(handoff_logs)/check
handoff_reproduce_corners := slow typ fast
handoff_sdc_under_test := $(HANDOFF)/sdc
handoff_lef_under_test := $(HANDOFF)/lef

# One session. Arguments: name, command, closing line.
define handoff_check_session
	@mkdir -p $(handoff_check_dir)
	@rm -f $(handoff_check_dir)/$(1).pass
	@log=$(handoff_check_dir)/$(1).log; \
	$(2) > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|note:)' $$log || echo "FAIL $(1): printed no result"; \
	if [ $$status -eq 0 ] && grep -qE '^PASS $(3)' $$log; then touch $(handoff_check_dir)/$(1).pass; \
	else echo "FAIL $(1): exit $$status, see $$log"; exit 1; fi
endef

# GDS in KLayout: top cell, outline against the DEF, merged cells with geometry
handoff_gds_cells_ics_top := ics_canceller:4 $(SRAM_MACRO):8
handoff_gds_cells_ics_top_sp := ics_canceller:4 $(SRAM_MACRO_SP):8
handoff_gds_cells_ics_canceller :=
handoff_gds_partition_ics_top := -rd partition_gds=$(HANDOFF)/gds/ics_canceller.gds -rd partition=ics_canceller
handoff_gds_partition_ics_top_sp := $(handoff_gds_partition_ics_top)

$(addprefix handoff-check-gds-,$(handoff_levels)): handoff-check-gds-%:
	@test -n "$(KLAYOUT)" || { echo "FAIL handoff-check gds: KLAYOUT is not set"; exit 1; }
	$(call handoff_check_session,gds.$*,$(KLAYOUT) -b -r scripts/handoff/check_gds.py -rd gds=$(HANDOFF)/gds/$*.gds \
	  -rd die_def=$(HANDOFF_LAYOUT_ROOT)/$*/layout/final.def -rd top=$(handoff_module_$*) -rd level=$* \
	  -rd cells="$(handoff_gds_cells_$*)" $(handoff_gds_partition_$*),handoff-check gds: $* )

# LEF and Liberty of each level against the ports of its netlist
$(addprefix handoff-check-views-,$(handoff_levels)): handoff-check-views-%:
	$(call handoff_check_session,views.$*,$(call handoff_env,$*,none,slow) HANDOFF_VIEW_LEF=$(handoff_lef_under_test)/$*.lef \
	  HANDOFF_VIEW_LIBERTY="$(foreach corner,$(handoff_corners),$(HANDOFF)/lib/$*_$(corner).lib)" \
	  $(handoff_timer) scripts/handoff/check_views.tcl,handoff-check views: $* LEF)

# standalone SDC against the project's constraints on the same layout and parasitics
$(addprefix handoff-check-sdc-,$(handoff_sdc_names)): handoff-check-sdc-%:
	$(call handoff_check_session,sdc.$*,$(call handoff_env,$(call handoff_word,$*,1),$(call handoff_word,$*,2),$(call handoff_word,$*,3)) \
	  HANDOFF_SDC=$(handoff_sdc_under_test)/$*.sdc HANDOFF_SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  HANDOFF_REFERENCE=$(handoff_logs)/$*.constraints.tsv HANDOFF_FIGURES=$(handoff_check_dir)/sdc.$*.tsv \
	  $(handoff_timer) scripts/handoff/check_sdc.tcl,handoff-check sdc: .* gives the constraints)

# Netlist, LEF and Liberty views, SPEF and standalone SDC against sign-off's
# report. The report is compared rather than the flow's final.slack.rpt,
# because it times each mode one corner a session on sign-off's extraction,
# as the views are timed here, while the flow times its functional variant
# at both corners at once on the router's extraction.
handoff_reproduce_names := $(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),\
  $(foreach corner,$(handoff_reproduce_corners),$(level).$(mode).$(corner))))

# Sources that a level's report must share with the hand-off, as
# report-path=file words. Argument: level.
handoff_report_inputs = $(HANDOFF_LAYOUT_ROOT)/$(1)/layout/final.def=$(HANDOFF_LAYOUT_ROOT)/$(1)/layout/final.def \
  $(HANDOFF_LAYOUT_ROOT)/$(1)/layout/final.gds=$(HANDOFF)/gds/$(1).gds \
  $(foreach mode,$(handoff_modes),$(call handoff_sdc_$(mode),$(1))=$(call handoff_sdc_$(mode),$(1))) \
  $(if $(filter $(handoff_tops),$(1)),$(HANDOFF_LAYOUT_ROOT)/ics_canceller/layout/final.gds=$(HANDOFF)/gds/ics_canceller.gds \
    $(HANDOFF_LAYOUT_ROOT)/ics_canceller/layout/ics_canceller.lef=$(HANDOFF)/lef/ics_canceller.lef \
    $(foreach corner,$(handoff_corners),$(HANDOFF_LAYOUT_ROOT)/ics_canceller/layout/ics_canceller_$(corner).lib=$(HANDOFF)/lib/ics_canceller_$(corner).lib))

$(addprefix handoff-check-timing-,$(handoff_reproduce_names)): handoff-check-timing-%:
	$(call handoff_check_session,timing.$*,$(call handoff_env,$(call handoff_word,$*,1),$(call handoff_word,$*,2),$(call handoff_word,$*,3)) \
	  HANDOFF_SDC=$(HANDOFF)/sdc/$*.sdc HANDOFF_SIGNOFF_REPORT=$(handoff_signoff)/$(call handoff_word,$*,1)$(HANDOFF_SIGNOFF_SUFFIX)/report.json \
	  HANDOFF_INPUTS="$$(for pair in $(call handoff_report_inputs,$(call handoff_word,$*,1)); do \
	    printf '%s %s ' $${pair%%=*} $$(sha256sum $${pair#*=} | cut -d' ' -f1); done)" \
	  $(handoff_timer) scripts/handoff/reproduce.tcl,handoff-check timing: .* views match sign-off)

handoff_check_targets := $(addprefix handoff-check-gds-,$(handoff_levels)) \
  $(addprefix handoff-check-views-,$(handoff_levels)) \
  $(addprefix handoff-check-sdc-,$(handoff_sdc_names)) \
  $(addprefix handoff-check-timing-,$(handoff_reproduce_names))

handoff_check_names := manifest $(addprefix gds.,$(handoff_levels)) $(addprefix views.,$(handoff_levels)) \
  $(addprefix sdc.,$(handoff_sdc_names)) $(addprefix timing.,$(handoff_reproduce_names))

handoff-check:
	@rm -rf $(handoff_check_dir) && mkdir -p $(handoff_check_dir)
	@test -s $(HANDOFF)/manifest.csv || { echo "FAIL handoff-check: no $(HANDOFF)/manifest.csv, run make handoff"; exit 1; }
	@$(PYTHON) scripts/handoff/manifest.py --verify --handoff $(HANDOFF) && touch $(handoff_check_dir)/manifest.pass || true
	@$(MAKE) --no-print-directory -k -O -j $(HANDOFF_JOBS) $(handoff_check_targets) || true
	@passed=0; failed=""; \
	for name in $(handoff_check_names); do \
	  if [ -f $(handoff_check_dir)/$$name.pass ]; then passed=$$((passed + 1)); else failed="$$failed $$name"; fi; \
	done; \
	echo "handoff-check: $$passed of $(words $(handoff_check_names)) sessions passed"; \
	[ -z "$$failed" ] || echo "handoff-check failed or could not read:$$failed"; \
	echo "handoff-check reads: the manifest's checksums; the GDS of every level ($(handoff_levels)) in KLayout (top cell, outline against the DEF's die, in each top 4 partitions and 8 SRAMs of its own SRAM macro with geometry, the merged partition against its own GDS, the cells that the merge copied in under suffixed names against their originals); the LEF and Liberty (slow, typ, fast) of every level against the ports of its netlist, and the LEF's size against the die; every level timed from netlist, LEF and Liberty views, SPEF and standalone SDC in all three modes at every corner against sign-off's report, within 5 ps, with every loaded net annotated; the $(words $(handoff_sdc_names)) standalone SDCs against the project's constraints on the routed DEF, within 1 ps at every endpoint and clock, with equal endpoint counts"; \
	echo "handoff-check does not read: the timing in each level's own Liberty beyond pins and arc counts, LEF obstructions and pin shapes, DRC and LVS of the GDS (sign-off's checks), and the partitions' paths inside the top, which is timed on the partition's Liberty as sign-off times it"; \
	[ -z "$$failed" ]

# The check must fail on a standalone SDC with one budget changed and on a LEF
# with one pin left out, each made from the current hand-off by a case.
handoff_selftest_dir := $(handoff_logs)/selftest
handoff_selftest_sdc := ics_top.func.slow

handoff-check-selftest:
	@test -s $(HANDOFF)/manifest.csv || { echo "FAIL handoff-check-selftest: no hand-off, run make handoff"; exit 1; }
	@rm -rf $(handoff_selftest_dir) && mkdir -p $(handoff_selftest_dir)/sdc $(handoff_selftest_dir)/lef
	@failed=0; \
	sed -f tests/cases/handoff/ring_out_budget.sed $(HANDOFF)/sdc/$(handoff_selftest_sdc).sdc \
	  > $(handoff_selftest_dir)/sdc/$(handoff_selftest_sdc).sdc; \
	changed=$$(diff $(HANDOFF)/sdc/$(handoff_selftest_sdc).sdc $(handoff_selftest_dir)/sdc/$(handoff_selftest_sdc).sdc | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then \
	  echo "FAIL handoff-check-selftest: ring_out_budget.sed changed $$changed lines of $(handoff_selftest_sdc).sdc, not 1"; failed=1; \
	elif $(MAKE) --no-print-directory handoff-check-sdc-$(handoff_selftest_sdc) handoff_sdc_under_test=$(handoff_selftest_dir)/sdc \
	    handoff_check_dir=$(handoff_selftest_dir) > $(handoff_selftest_dir)/sdc.out 2>&1; then \
	  echo "FAIL handoff-check-selftest: the SDC check passed a budget changed by ring_out_budget.sed"; failed=1; \
	elif grep -qE '^FAIL handoff-check sdc: .*every endpoint.*ring_out\[3\]' $(handoff_selftest_dir)/sdc.out; then \
	  echo "PASS handoff-check-selftest: the SDC check fails on the changed ring_out[3] budget"; \
	  grep -E '^FAIL handoff-check sdc' $(handoff_selftest_dir)/sdc.out | sed 's/^/  /'; \
	else \
	  echo "FAIL handoff-check-selftest: the SDC check failed without naming ring_out[3]"; failed=1; \
	fi; \
	sed -f tests/cases/handoff/lef_missing_pin.sed $(HANDOFF)/lef/ics_top.lef > $(handoff_selftest_dir)/lef/ics_top.lef; \
	if cmp -s $(HANDOFF)/lef/ics_top.lef $(handoff_selftest_dir)/lef/ics_top.lef; then \
	  echo "FAIL handoff-check-selftest: lef_missing_pin.sed left ics_top.lef as it was"; failed=1; \
	elif $(MAKE) --no-print-directory handoff-check-views-ics_top handoff_lef_under_test=$(handoff_selftest_dir)/lef \
	    handoff_check_dir=$(handoff_selftest_dir) > $(handoff_selftest_dir)/lef.out 2>&1; then \
	  echo "FAIL handoff-check-selftest: the views check passed a LEF without ring_out[3]"; failed=1; \
	elif grep -qE '^FAIL handoff-check views: ics_top .*not in .*ics_top.lef: ring_out\[3\] \(output\)' $(handoff_selftest_dir)/lef.out; then \
	  echo "PASS handoff-check-selftest: the views check fails on the LEF without ring_out[3]"; \
	  grep -E '^FAIL handoff-check views' $(handoff_selftest_dir)/lef.out | sed 's/^/  /'; \
	else \
	  echo "FAIL handoff-check-selftest: the views check failed without naming ring_out[3]"; failed=1; \
	fi; \
	test $$failed -eq 0

.PHONY: handoff-check handoff-check-selftest $(handoff_check_targets)
