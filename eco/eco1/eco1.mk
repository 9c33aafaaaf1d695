# Release 1.2: the metal-only change eco1 on the routed databases of release 1.1
#
# The base's sources stay as they are. The change's RTL, model and bench are
# patches that are applied to copies under $(ECO1_SRC); its synthesized
# netlists are the reference of the equivalence check, and its layout script
# runs on each level's 1.1 final database.

ECO1_DIR := eco/eco1
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(wildcard $(ECO1_DIR)/*.patch)
# the parts of the tree that the patches may change, copied whole
ECO1_COPIED := rtl tb model tests/cases/make_vectors.py tests/model tests/far_taps
ECO1_COPIED_FILES := $(shell find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*' 2>/dev/null)

.PHONY: eco1-sources

# The copies are made afresh, and a patch that does not apply cleanly stops
# the build.
$(ECO1_SRC)/.patched: $(ECO1_COPIED_FILES) $(ECO1_PATCHES) $(ECO1_DIR)/eco1.mk
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	for path in $(ECO1_COPIED); do mkdir -p $(ECO1_SRC)/$$(dirname $$path); cp -r $$path $(ECO1_SRC)/$$path; done
	for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	test -z "$$(find $(ECO1_SRC) -name '*.rej' -o -name '*.orig')" || { echo "FAIL: patch left rejects"; exit 1; }
	sed -e 's|^\([ \t]*\)rtl/|\1$(ECO1_SRC)/rtl/|' $(ECO1_SRC)/rtl/files.f > $(ECO1)/files.f.new
	cmp -s $(ECO1)/files.f.new $(ECO1)/files.f && rm $(ECO1)/files.f.new || mv $(ECO1)/files.f.new $(ECO1)/files.f
	cd $(ECO1_SRC) && find rtl -type f | LC_ALL=C sort | xargs sha256sum > ../rtl.sha.new
	cmp -s $(ECO1)/rtl.sha.new $(ECO1)/rtl.sha && rm $(ECO1)/rtl.sha.new || mv $(ECO1)/rtl.sha.new $(ECO1)/rtl.sha
	touch $@

# The RTL file list of the copies, as paths from the project's root, and the
# copies' checksums change only with their content, so that a change of the
# bench's patch does not synthesize again.
$(ECO1)/files.f $(ECO1)/rtl.sha: $(ECO1_SRC)/.patched ;

eco1-sources: $(ECO1_SRC)/.patched

# synthesis of the patched RTL, the reference of the equivalence check
$(ECO1)/ics_canceller/synth.v: $(ECO1)/files.f $(ECO1)/rtl.sha constraints/ics_canceller.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(ECO1)/synth/ics_canceller $(@D)
	rm -f $(ECO1)/synth/ics_canceller/synth.record
	$(call SYNTH_RUN,ics_canceller,$(ECO1)/files.f,constraints/ics_canceller.sdc,$(ECO1)/synth/ics_canceller,,) \
		2>&1 | tee $(ECO1)/synth/ics_canceller/synth.log
	cp $(ECO1)/synth/ics_canceller/synth.v $@

$(ECO1)/ics_top/synth.v: $(ECO1)/files.f $(ECO1)/rtl.sha constraints/ics_top.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(ECO1)/synth/ics_top $(@D)
	rm -f $(ECO1)/synth/ics_top/synth.record
	$(call SYNTH_RUN,ics_top,$(ECO1)/files.f,constraints/ics_top.sdc,$(ECO1)/synth/ics_top,ics_canceller,) \
		2>&1 | tee $(ECO1)/synth/ics_top/synth.log
	cp $(ECO1)/synth/ics_top/synth.v $@

eco1-synth: $(ECO1)/ics_canceller/synth.v $(ECO1)/ics_top/synth.v
.PHONY: eco1-synth

# layout: the patch on release 1.1's final database, then the touched nets
# routed alone
eco1_layout_dir = $(ECO1)/$(1)/layout
eco1_partition_dir := $(call eco1_layout_dir,ics_canceller)
eco1_partition_views := $(eco1_partition_dir)/ics_canceller.lef \
  $(foreach corner,$(layout_corners),$(eco1_partition_dir)/ics_canceller_$(corner).lib)
# Metal4 changes at the partition, since a touched net loses a Metal4 branch;
# the top's touched nets lie on Metal2 and Metal3.
ECO1_LAYERS_ics_canceller := Metal2 Metal4
ECO1_LAYERS_ics_top := Metal2 Metal3
ECO1_LEVEL_TOP_LAYER_ics_canceller := Metal4
ECO1_LEVEL_TOP_LAYER_ics_top := Metal5
eco1_env = ECO_LEVEL=$(1) ECO_DIR=$(call eco1_layout_dir,$(1)) PLATFORM_DIR=$(LAYOUT_PLATFORM) \
  ECO_START=$(call layout_dir,$(1))/final.odb ECO_EDITS=$(ECO1_DIR)/$(1).edits.tcl \
  LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) ECO_LAYERS="$(ECO1_LAYERS_$(1))" ECO_LEVEL_TOP_LAYER=$(ECO1_LEVEL_TOP_LAYER_$(1)) ECO_PARTITION_LEF=$(eco1_partition_dir)/ics_canceller.lef
eco1_gds_lefs_ics_top := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(eco1_partition_dir)/ics_canceller.lef
eco1_gds_cells_ics_top := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
  $(eco1_partition_dir)/final.gds

define eco1_level
$(call eco1_layout_dir,$(1))/patch.def: $(call layout_dir,$(1))/final.odb $(ECO1_DIR)/patch.tcl $(ECO1_DIR)/$(1).edits.tcl $(3)
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	mkdir -p $$(@D)
	$(call eco1_env,$(1)) $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) \
	  -log $$(@D)/patch.log $(ECO1_DIR)/patch.tcl

# Only the touched nets may differ from the patched DEF.
$(call eco1_layout_dir,$(1))/final.odb: $(call eco1_layout_dir,$(1))/patch.def $(ECO1_DIR)/route.tcl \
  $(ECO1_DIR)/held_nets.py $(2)
	$(call eco1_env,$(1)) $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) \
	  -log $$(@D)/route.log $(ECO1_DIR)/route.tcl
	python3 $(ECO1_DIR)/held_nets.py $$(@D)/patch.def $$(@D)/final.def $$(@D)/patch.nets \
	  | tee $$(@D)/held_nets.rpt || { rm -f $$@ $$(@D)/final.def; exit 1; }

$(call eco1_layout_dir,$(1))/final.gds: $(call eco1_layout_dir,$(1))/final.odb $(eco1_gds_cells_$(1))
	$(LAYOUT_STREAM) --lefdef-no-implicit-lef \
	  --lefdef-lefs $$(subst $$(space),$$(comma),$(strip $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef \
	    $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef $(eco1_gds_lefs_$(1)))) \
	  --lefdef-map $(LAYOUT_PLATFORM)/sg13g2.map --lefdef-macro-resolution-mode 2 \
	  --lefdef-lef-layouts $$(subst $$(space),$$(comma),$(strip $(layout_cell_gds) $(eco1_gds_cells_$(1)))) \
	  $(call eco1_layout_dir,$(1))/final.def $$@

eco1-layout-$(1): $(call eco1_layout_dir,$(1))/final.gds
.PHONY: eco1-layout-$(1)
endef

$(eval $(call eco1_level,ics_canceller,,))
$(eval $(call eco1_level,ics_top,$(eco1_partition_views),$(eco1_partition_views)))

# The partition's views from its ECO layout, one timing corner a session, as
# for the base.
$(eco1_partition_views) &: $(eco1_partition_dir)/final.odb flow/scripts/abstract.tcl $(LAYOUT_SDC_ics_canceller)
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	for corner in $(layout_corners); do \
	  $(call layout_env,ics_canceller) LAYOUT_DIR=$(eco1_partition_dir) LAYOUT_CORNER=$$corner \
	    $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) \
	    -log $(eco1_partition_dir)/abstract.$$corner.log flow/scripts/abstract.tcl || exit 1; \
	done
eco1-abstract-ics_canceller: $(eco1_partition_views)
eco1-layout: eco1-layout-ics_canceller eco1-abstract-ics_canceller eco1-layout-ics_top
.PHONY: eco1-abstract-ics_canceller eco1-layout

# Slack through every touched net, in each mode at each corner, before the
# change (on 1.1's database) and after it.
eco1_sdc_func_ics_canceller := $(LAYOUT_SDC_ics_canceller)
eco1_sdc_shift_ics_canceller := $(LAYOUT_SHIFT_SDC_ics_canceller)
eco1_sdc_capture_ics_canceller := $(LAYOUT_CAPTURE_SDC_ics_canceller)
eco1_sdc_func_ics_top := $(LAYOUT_SDC_ics_top)
eco1_sdc_shift_ics_top := $(LAYOUT_SHIFT_SDC_ics_top)
eco1_sdc_capture_ics_top := $(LAYOUT_CAPTURE_SDC_ics_top)
eco1_states := before after
eco1_state_dir_before = $(call layout_dir,$(1))
eco1_state_dir_after = $(call eco1_layout_dir,$(1))
eco1_state_partition_before := $(layout_partition_dir)
eco1_state_partition_after := $(eco1_partition_dir)

define eco1_paths
$(call eco1_layout_dir,$(1))/paths.$(2).$(3).$(4).rpt: $(call eco1_layout_dir,$(1))/final.odb $(ECO1_DIR)/changed_paths.tcl \
  $(eco1_sdc_$(3)_$(1))
	LAYOUT_LEVEL=$(1) LAYOUT_DIR=$(call eco1_state_dir_$(2),$(1)) LAYOUT_SDC=$(eco1_sdc_$(3)_$(1)) \
	  LAYOUT_PARTITION_DIR=$(eco1_state_partition_$(2)) PLATFORM_DIR=$(LAYOUT_PLATFORM) \
	  LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) FLOW_SCRIPTS=$(abspath flow/scripts) \
	  ECO_NETS=$(call eco1_layout_dir,$(1))/patch.nets ECO_MODE=$(3) ECO_CORNER=$(4) ECO_REPORT=$$@.part \
	  $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $$@.log $(ECO1_DIR)/changed_paths.tcl
	mv $$@.part $$@
endef

eco1_path_reports = $(foreach state,$(eco1_states),$(foreach mode,func shift capture,$(foreach corner,slow fast,\
  $(call eco1_layout_dir,$(1))/paths.$(state).$(mode).$(corner).rpt)))
$(foreach level,ics_canceller ics_top,$(foreach state,$(eco1_states),$(foreach mode,func shift capture,\
  $(foreach corner,slow fast,$(eval $(call eco1_paths,$(level),$(state),$(mode),$(corner)))))))

# the reports, and a table of them (before / after) for the run record
$(ECO1)/ics_canceller/changed_paths.rpt: $(call eco1_path_reports,ics_canceller) $(ECO1_DIR)/paths_table.py
	cat $(filter %.rpt,$^) > $@
	python3 $(ECO1_DIR)/paths_table.py $(ECO1)/ics_canceller/layout > $(ECO1)/ics_canceller/changed_paths.rst
$(ECO1)/ics_top/changed_paths.rpt: $(call eco1_path_reports,ics_top) $(ECO1_DIR)/paths_table.py
	cat $(filter %.rpt,$^) > $@
	python3 $(ECO1_DIR)/paths_table.py $(ECO1)/ics_top/layout > $(ECO1)/ics_top/changed_paths.rst
eco1-changed-paths: $(ECO1)/ics_canceller/changed_paths.rpt $(ECO1)/ics_top/changed_paths.rpt
.PHONY: eco1-changed-paths
-include eco/eco1/function.mk

# what changed: shapes per layer in the DEF, and the merged masks in the GDS
# (the XOR needs a Python with KLayout's module)
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
$(ECO1)/%/masks.rpt: $(BUILD)/%/layout/final.gds $(ECO1)/%/layout/final.gds $(ECO1_DIR)/mask_changes.py $(ECO1_DIR)/mask_xor.py
	@test -n "$(KLAYOUT_PYTHON)" || { echo "FAIL eco1 masks: set KLAYOUT_PYTHON or PYTHON_EXE"; exit 1; }
	{ echo "drawn shapes, $(BUILD)/$*/layout/final.def against $(ECO1)/$*/layout/final.def"; \
	  python3 $(ECO1_DIR)/mask_changes.py $(BUILD)/$*/layout/final.def $(ECO1)/$*/layout/final.def; \
	  echo; echo "merged masks, GDS XOR"; \
	  $(KLAYOUT_PYTHON) $(ECO1_DIR)/mask_xor.py $(BUILD)/$*/layout/final.gds $(ECO1)/$*/layout/final.gds \
	    --map $(LAYOUT_PLATFORM)/sg13g2.map --threads $(LAYOUT_THREADS); } > $@.part
	mv $@.part $@
	cat $@
eco1-masks: $(ECO1)/ics_canceller/masks.rpt $(ECO1)/ics_top/masks.rpt
.PHONY: eco1-masks

# the project's checks on the ECO layouts, its RTL and its netlists
eco1_checks_vars = CHECKS_DIR=$(abspath $(BUILD))/checks-eco1 CHECKS_LAYOUT_ROOT=$(ECO1) CHECKS_EXPORT_SUFFIX=_eco1 \
  FOUR_STATE_RTL="$(addprefix $(ECO1_SRC)/,$(RTL_FILES))" \
  FOUR_STATE_NETLISTS="$(ECO1)/ics_canceller/synth.v $(ECO1)/ics_top/synth.v"
eco1-project-checks: eco1-sources eco1-synth
	$(MAKE) --no-print-directory -k project-checks $(eco1_checks_vars)
eco1-antenna-check: eco1-layout
	$(MAKE) --no-print-directory antenna-check $(eco1_checks_vars)
eco1-scan-check: eco1-layout
	$(MAKE) --no-print-directory scan-check SCAN_STAGE=final SCAN_LAYOUT_ROOT=$(ECO1) SCAN_WORK=$(BUILD)/scan/eco1
.PHONY: eco1-project-checks eco1-antenna-check eco1-scan-check

# sign-off of both ECO levels, the partition first, since the top reads its
# verdict, then the project's checks on the ECO layouts
eco1-signoff-canceller: eco1-layout-ics_canceller eco1-abstract-ics_canceller eco1-synth
	$(SIGNOFF_RUN) signoff/ics_canceller_eco1.toml -j 8 $(SIGNOFF_RECORD)
eco1-signoff-top: eco1-signoff-canceller eco1-layout-ics_top
	$(SIGNOFF_RUN) signoff/ics_top_eco1.toml -j 8 $(SIGNOFF_RECORD)
eco1-signoff: gds-ics_canceller gds-ics_top eco1-signoff-canceller eco1-signoff-top eco1-project-checks \
  eco1-scan-check eco1-bench-far-taps eco1-antenna-check eco1-masks eco1-changed-paths eco1-pictures \
  eco1-held-selftest
.PHONY: eco1-signoff eco1-signoff-canceller eco1-signoff-top

# hand-off views of the ECO layouts: the top's abstract, one corner a session,
# then the hand-off and its read-back from the ECO sign-off runs
eco1_top_dir := $(call eco1_layout_dir,ics_top)
eco1_top_views := $(eco1_top_dir)/ics_top.lef $(foreach corner,slow typ fast,$(eco1_top_dir)/ics_top_$(corner).lib)
$(eco1_top_views) &: $(eco1_top_dir)/final.odb $(eco1_partition_views) flow/scripts/abstract.tcl constraints/ics_top.sdc
	for corner in slow typ fast; do \
	  $(call layout_env,ics_top) LAYOUT_DIR=$(eco1_top_dir) LAYOUT_PARTITION_DIR=$(eco1_partition_dir) \
	    LAYOUT_CORNER=$$corner $(PNR) -exit -no_splash -threads $(THREADS) \
	    -log $(eco1_top_dir)/abstract.$$corner.log flow/scripts/abstract.tcl || exit 1; \
	done
eco1-abstract-ics_top: $(eco1_top_views)

# make handoff hands off these layouts (scripts/handoff.mk); eco1-handoff
# names the same.
eco1-handoff: handoff
eco1-handoff-check-selftest: handoff-check-selftest
.PHONY: eco1-abstract-ics_top eco1-handoff eco1-handoff-check-selftest

# layout pictures with the change highlighted
$(ECO1)/%/layout/final.png: $(ECO1)/%/layout/final.odb $(ECO1_DIR)/picture.tcl
	ECO_LEVEL=$* ECO_DIR=$(ECO1)/$*/layout PLATFORM_DIR=$(LAYOUT_PLATFORM) \
	  ECO_PARTITION_LEF=$(eco1_partition_dir)/ics_canceller.lef QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -no_splash -gui -exit -threads $(LAYOUT_THREADS) -log $(ECO1)/$*/layout/picture.log \
	  $(ECO1_DIR)/picture.tcl
	test -s $@
eco1-pictures: $(ECO1)/ics_canceller/layout/final.png $(ECO1)/ics_top/layout/final.png
.PHONY: eco1-pictures

# The held-nets comparison must fail on a routed DEF in which one held net
# has moved.
eco1_held_selftest_dir := $(ECO1)/held_selftest
eco1-held-selftest:
	@test -s $(eco1_partition_dir)/final.def || { echo "FAIL eco1-held-selftest: no routed ECO partition"; exit 1; }
	@mkdir -p $(eco1_held_selftest_dir)
	@sed -f tests/cases/eco_held/moved_wire.sed $(eco1_partition_dir)/final.def > $(eco1_held_selftest_dir)/final.def
	@if cmp -s $(eco1_partition_dir)/final.def $(eco1_held_selftest_dir)/final.def; then \
	  echo "FAIL eco1-held-selftest: moved_wire.sed left the DEF as it was"; exit 1; fi
	@if python3 $(ECO1_DIR)/held_nets.py $(eco1_partition_dir)/patch.def $(eco1_held_selftest_dir)/final.def \
	    $(eco1_partition_dir)/patch.nets > $(eco1_held_selftest_dir)/result.txt; then \
	  echo "FAIL eco1-held-selftest: the comparison passed a moved held net"; exit 1; \
	elif grep -q '^held nets: held net u_lms._0738_ changed' $(eco1_held_selftest_dir)/result.txt; then \
	  echo "PASS eco1-held-selftest: the comparison fails on the moved held net u_lms._0738_"; \
	else \
	  echo "FAIL eco1-held-selftest: the comparison failed without naming u_lms._0738_"; cat $(eco1_held_selftest_dir)/result.txt; exit 1; \
	fi
.PHONY: eco1-held-selftest

# CI: the ECO configurations' function groups on the patched sources, each in
# a folder of its own
eco1-bench-signoff: eco1-sources
	$(SIGNOFF_RUN) signoff/ics_top_eco1.toml -j 8 --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ics_top_eco1.function
	$(SIGNOFF_RUN) signoff/ics_canceller_eco1.toml -j 8 --only lock,design,bench,mutants \
	  --out $(BUILD)/signoff/ics_canceller_eco1.function
.PHONY: eco1-bench-signoff
