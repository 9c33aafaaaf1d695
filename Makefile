# giraffe-ics build: synthesis, layout, equivalence and sign-off of both levels

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD := build
# the release that this tree builds, named in the hand-off manifest; this tree
# is in no release, so its views are marked unreleased
RELEASE := unreleased
FILE_LIST := rtl/files.f
RTL_FILES := $(filter-out +% -%,$(shell sed -e 's|//.*||' -e 's|#.*||' $(FILE_LIST) 2>/dev/null))
# the single-port configuration of the top: the base's files, its SRAM wrapper and a define
FILE_LIST_SP := rtl/files_sp.f
RTL_FILES_SP := $(filter-out +% -%,$(shell sed -e 's|//.*||' -e 's|#.*||' $(FILE_LIST_SP) 2>/dev/null))

.PHONY: all synth synth-canceller synth-top equiv equiv-canceller equiv-top \
	validate design-signoff bench-signoff early-signoff early-canceller early-top early-top-sp \
	signoff signoff-canceller signoff-top signoff-top-sp ci clean-synth synth-top-sp

all: synth

# synthesis
# The partition is built alone, and the top sees it as a black box with the
# partition's ports until layout gives it a timing view.
synth: synth-canceller synth-top synth-top-sp
synth-canceller: $(BUILD)/ics_canceller/synth.v
synth-top: $(BUILD)/ics_top/synth.v
synth-top-sp: $(BUILD)/ics_top_sp/synth.v

$(BUILD)/ics_canceller/synth.v: $(RTL_FILES) $(FILE_LIST) constraints/ics_canceller.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(BUILD)/synth/ics_canceller $(@D)
	rm -f $(BUILD)/synth/ics_canceller/synth.record
	$(call SYNTH_RUN,ics_canceller,$(FILE_LIST),constraints/ics_canceller.sdc,$(BUILD)/synth/ics_canceller,,) \
		2>&1 | tee $(BUILD)/synth/ics_canceller/synth.log
	cp $(BUILD)/synth/ics_canceller/synth.v $@

$(BUILD)/ics_top/synth.v: $(RTL_FILES) $(FILE_LIST) constraints/ics_top.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(BUILD)/synth/ics_top $(@D)
	rm -f $(BUILD)/synth/ics_top/synth.record
	$(call SYNTH_RUN,ics_top,$(FILE_LIST),constraints/ics_top.sdc,$(BUILD)/synth/ics_top,ics_canceller,) \
		2>&1 | tee $(BUILD)/synth/ics_top/synth.log
	cp $(BUILD)/synth/ics_top/synth.v $@

# The single-port configuration is the same top module from its own file list.
$(BUILD)/ics_top_sp/synth.v: $(RTL_FILES_SP) $(FILE_LIST_SP) constraints/ics_top.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(BUILD)/synth/ics_top_sp $(@D)
	rm -f $(BUILD)/synth/ics_top_sp/synth.record
	$(call SYNTH_RUN,ics_top,$(FILE_LIST_SP),constraints/ics_top.sdc,$(BUILD)/synth/ics_top_sp,ics_canceller,$(SRAM_LIB_SLOW_SP)) \
		2>&1 | tee $(BUILD)/synth/ics_top_sp/synth.log
	cp $(BUILD)/synth/ics_top_sp/synth.v $@

# layout stages
-include flow/layout.mk
-include flow/power.mk

# scan shift simulation of the stitched netlists
include tests/scan/scan.mk

# unit testbenches of single modules and their mutant self-test
include tests/unit/unit.mk

# ring reset during an apply, at the top's ports
include tests/ringreset/ringreset.mk

# a waiting request and an apply across a functional reset, at the top's ports
include tests/framereset/framereset.mk

# the test modes after functional traffic, and the self-test of that run
include tests/testmode/testmode.mk

# model vectors and the model's own test
-include tests/cases/vectors.mk

# project checks beside sign-off
-include scripts/checks.mk

# equivalence of each synthesized level with its RTL
# The checker refuses paths through a link and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below.
EQUIV_ROOT = $(realpath $(BUILD))/equiv
equiv: equiv-canceller equiv-top
.PHONY: equiv-placed-canceller
equiv-canceller: $(BUILD)/ics_canceller/synth.v
	$(call equiv_level,ics_canceller,)
equiv-top: $(BUILD)/ics_top/synth.v
	$(call equiv_level,ics_top,ics_canceller)

# The partition's last netlist of the flow that CI runs, after global placement
# with the scan flops in, compared with scan_en held low.
equiv-placed-canceller: $(BUILD)/ics_canceller/layout/place_global.odb
	$(call equiv_netlist,ics_canceller,$(BUILD)/ics_canceller/layout/place_global.v,placed)

define equiv_level
	rm -rf $(EQUIV_ROOT)/$(1)
	mkdir -p $(EQUIV_ROOT)/$(1)/in
	$(call EQUIV_REF,$(1),$(FILE_LIST),$(EQUIV_ROOT)/$(1)/in/ref.v,$(2))
	cp $(BUILD)/$(1)/synth.v $(EQUIV_ROOT)/$(1)/in/synth.v
	cp -r $(BUILD)/synth/$(1)/stages $(EQUIV_ROOT)/$(1)/in/stages
	$(call EQUIV_JOB,$(1),$(EQUIV_ROOT)/$(1)/job.yaml)
	cd $(EQUIV_ROOT)/$(1) && $(call EQUIV_RUN,job.yaml) 2>&1 | tee run.log
endef

define equiv_netlist
	rm -rf $(EQUIV_ROOT)/$(1).$(3)
	mkdir -p $(EQUIV_ROOT)/$(1).$(3)/in
	$(call EQUIV_REF,$(1),$(FILE_LIST),$(EQUIV_ROOT)/$(1).$(3)/in/ref.v,)
	cp $(2) $(EQUIV_ROOT)/$(1).$(3)/in/synth.v
	$(call EQUIV_JOB,$(1),$(EQUIV_ROOT)/$(1).$(3)/job.full.yaml)
	grep -v '^hints:' $(EQUIV_ROOT)/$(1).$(3)/job.full.yaml > $(EQUIV_ROOT)/$(1).$(3)/job.yaml
	cd $(EQUIV_ROOT)/$(1).$(3) && $(call EQUIV_RUN,job.yaml) 2>&1 | tee run.log
endef

# sign-off
validate:
	$(SIGNOFF_VALIDATE) signoff/ics_canceller.toml
	$(SIGNOFF_VALIDATE) signoff/ics_top.toml
	$(SIGNOFF_VALIDATE) signoff/ics_top_sp.toml

design-signoff:
	$(SIGNOFF_RUN) signoff/ics_top.toml --only lock,design --out $(BUILD)/signoff/ics_top.design
	$(SIGNOFF_RUN) signoff/ics_top_sp.toml --only lock,design --out $(BUILD)/signoff/ics_top_sp.design
	$(SIGNOFF_RUN) signoff/ics_canceller.toml --only lock,design --out $(BUILD)/signoff/ics_canceller.design

# the whole bench at the two other accepted far-filter sizes, on sized copies
bench-far-taps:
	status=0; for taps in 8 24; do \
	  SIM_BENCH_COMMAND="$(SIM_BENCH_PREFIX)" tests/far_taps/run_variant.sh $$taps $(BUILD)/far_taps/$$taps || status=1; \
	done; exit $$status
.PHONY: bench-far-taps

# the same on sized copies of the single-port configuration
bench-far-taps-sp:
	status=0; for taps in 8 24; do \
	  SIM_BENCH_COMMAND="$(SIM_BENCH_PREFIX_SP)" FILE_LIST=$(FILE_LIST_SP) DESIGN_JSON=designs/ics_top_sp.json \
	    tests/far_taps/run_variant.sh $$taps $(BUILD)/far_taps_sp/$$taps || status=1; \
	done; exit $$status
.PHONY: bench-far-taps-sp

# Each partial run gets its own folder, since a run empties its folder first.
bench-signoff:
	$(SIGNOFF_RUN) signoff/ics_top.toml -j 8 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ics_top.function
	$(SIGNOFF_RUN) signoff/ics_canceller.toml -j 8 --only lock,design,bench,mutants --out $(BUILD)/signoff/ics_canceller.function
	$(SIGNOFF_RUN) signoff/ics_top_sp.toml -j 8 --only lock,design,bench --out $(BUILD)/signoff/ics_top_sp.function

early-signoff: early-canceller early-top early-top-sp
# The partition is judged on the placement that CI makes, with its taps; the
# top, which CI does not place, on its synthesized netlist.
early-canceller: $(BUILD)/ics_canceller/layout/place_global.odb
	$(SIGNOFF_RUN) signoff/ics_canceller.toml --early $(BUILD)/ics_canceller/layout/place_global.def
early-top: $(BUILD)/ics_top/synth.v
	$(SIGNOFF_RUN) signoff/ics_top.toml --early $<
early-top-sp: $(BUILD)/ics_top_sp/synth.v
	$(SIGNOFF_RUN) signoff/ics_top_sp.toml --early $<

# Each level whole from its GDS, the partition first, since the top reads its
# verdict; then the project's own checks beside the sign-off command. With
# SIGNOFF_RECORD=--record the runs also write their figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
signoff: signoff-layouts signoff-canceller signoff-top signoff-top-sp project-checks scan-check-routed bench-far-taps bench-far-taps-sp antenna-check
# The partition first, then both tops side by side, each stage on its own threads.
SIGNOFF_LAYOUT_JOBS ?= 2
signoff-layouts:
	$(MAKE) --no-print-directory -j $(SIGNOFF_LAYOUT_JOBS) gds-ics_canceller abstract-ics_canceller gds-ics_top gds-ics_top_sp
.PHONY: signoff-layouts
signoff-canceller: gds-ics_canceller abstract-ics_canceller
	$(SIGNOFF_RUN) signoff/ics_canceller.toml -j 8 $(SIGNOFF_RECORD)
signoff-top: signoff-canceller gds-ics_top
	$(SIGNOFF_RUN) signoff/ics_top.toml -j 8 $(SIGNOFF_RECORD)
# The single-port configuration after the base, one whole sign-off at a time.
signoff-top-sp: signoff-canceller signoff-top gds-ics_top_sp
	$(SIGNOFF_RUN) signoff/ics_top_sp.toml -j 8 $(SIGNOFF_RECORD)
antenna-check: gds-ics_canceller gds-ics_top gds-ics_top_sp
.PHONY: signoff signoff-canceller signoff-top signoff-top-sp

# the shift simulation on the routed netlists of every level
scan-check-routed:
	$(MAKE) --no-print-directory scan-check SCAN_STAGE=final
.PHONY: scan-check-routed

# hand-off views of each top: its abstract, one timing corner a session
# The views are named by level; their macro is the top module ics_top.
top_layout_dir := $(BUILD)/ics_top/layout
define top_abstract
$(BUILD)/$(1)/layout/$(1).lef $(foreach corner,slow typ fast,$(BUILD)/$(1)/layout/$(1)_$(corner).lib) &: \
  $(BUILD)/$(1)/layout/final.odb flow/scripts/abstract.tcl constraints/ics_top.sdc
	for corner in slow typ fast; do \
	  $$(call layout_env,$(1)) LAYOUT_CORNER=$$$$corner $$(PNR) -exit -no_splash -threads $$(THREADS) \
	    -log $(BUILD)/$(1)/layout/abstract.$$$$corner.log flow/scripts/abstract.tcl || exit 1; \
	done
abstract-$(1): $(BUILD)/$(1)/layout/$(1).lef $(foreach corner,slow typ fast,$(BUILD)/$(1)/layout/$(1)_$(corner).lib)
.PHONY: abstract-$(1)
endef
$(foreach top,ics_top ics_top_sp,$(eval $(call top_abstract,$(top))))

# The integration notes' pin table, generated from the top's abstract and committed.
pin-table: $(top_layout_dir)/ics_top.lef $(BUILD)/ics_top_sp/layout/ics_top_sp.lef scripts/pin_table.py
	python3 scripts/pin_table.py $(top_layout_dir)/ics_top.lef --macro ics_top --out doc/ics_top_pins.rst
	python3 scripts/pin_table.py $(BUILD)/ics_top_sp/layout/ics_top_sp.lef --macro ics_top --out doc/ics_top_sp_pins.rst
.PHONY: pin-table

include scripts/handoff.mk

ci:
	tests/ci.sh

clean-synth:
	rm -rf $(BUILD)/synth $(BUILD)/ics_canceller/synth.v $(BUILD)/ics_top/synth.v $(BUILD)/ics_top_sp/synth.v $(EQUIV_ROOT)
