# layout stages through placement, partition first, then the top on its abstract

BUILD ?= build
LAYOUT_ROOT ?= $(BUILD)
LAYOUT_THREADS ?= 4
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_VIEWER ?= openroad
LAYOUT_SDC_ics_canceller ?= constraints/ics_canceller.sdc
LAYOUT_SDC_ics_top ?= constraints/ics_top.sdc
LAYOUT_SDC_ics_top_sp ?= constraints/ics_top.sdc
LAYOUT_SHIFT_SDC_ics_canceller ?= constraints/ics_canceller_shift.sdc
LAYOUT_SHIFT_SDC_ics_top ?= constraints/ics_top_shift.sdc
LAYOUT_SHIFT_SDC_ics_top_sp ?= constraints/ics_top_shift.sdc
LAYOUT_CAPTURE_SDC_ics_canceller ?= constraints/ics_canceller_capture.sdc
LAYOUT_CAPTURE_SDC_ics_top ?= constraints/ics_top_capture.sdc
LAYOUT_CAPTURE_SDC_ics_top_sp ?= constraints/ics_top_capture.sdc
layout_test_sdcs = $(LAYOUT_SHIFT_SDC_$(1)) $(LAYOUT_CAPTURE_SDC_$(1))
layout_test_env = LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC_$(1)) LAYOUT_CAPTURE_SDC=$(LAYOUT_CAPTURE_SDC_$(1))

layout_levels := ics_canceller ics_top ics_top_sp
# the tops: the base and its single-port configuration
layout_tops := ics_top ics_top_sp
layout_stages := floorplan pdn place_global scan_stitch place_detail
layout_dir = $(LAYOUT_ROOT)/$(1)/layout
layout_partition_dir := $(call layout_dir,ics_canceller)
layout_corners := slow typ fast
layout_partition_views := $(layout_partition_dir)/ics_canceller.lef \
  $(foreach corner,$(layout_corners),$(layout_partition_dir)/ics_canceller_$(corner).lib)

layout_env = LAYOUT_LEVEL=$(1) LAYOUT_DIR=$(call layout_dir,$(1)) LAYOUT_NETLIST=$(BUILD)/$(1)/synth.v \
  LAYOUT_SDC=$(LAYOUT_SDC_$(1)) LAYOUT_PARTITION_DIR=$(layout_partition_dir) PLATFORM_DIR=$(LAYOUT_PLATFORM) \
  LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS))

# The router comes from the tools include; a missing one must stop the stage, not skip it.
define layout_run
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@test -f $(LAYOUT_PLATFORM)/setRC.tcl || { echo "no layout platform at $(LAYOUT_PLATFORM): set FLOW_HOME"; exit 1; }
	@mkdir -p $(call layout_dir,$(1))
	$(call layout_env,$(1)) $(3) $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) \
	  -log $(call layout_dir,$(1))/$(2)$(4).log flow/scripts/$(2).tcl
endef

define layout_level
$(call layout_dir,$(1))/floorplan.odb: $(BUILD)/$(1)/synth.v $(LAYOUT_SDC_$(1)) flow/$(1)/settings.tcl \
  flow/scripts/common.tcl flow/scripts/floorplan.tcl flow/scripts/macro_place.tcl flow/scripts/io_pins.tcl \
  flow/scripts/scan_swap.tcl $(2)
	$(call layout_run,$(1),floorplan)

$(call layout_dir,$(1))/pdn.odb: $(call layout_dir,$(1))/floorplan.odb flow/scripts/pdn.tcl
	$(call layout_run,$(1),pdn)

$(call layout_dir,$(1))/place_global.odb: $(call layout_dir,$(1))/pdn.odb flow/scripts/place_global.tcl \
  flow/scripts/check_placed.tcl
	$(call layout_run,$(1),place_global)

# scan chains stitched by location after the first global placement
$(call layout_dir,$(1))/scan_stitch.odb: $(call layout_dir,$(1))/place_global.odb flow/scripts/scan_stitch.tcl $(3)
	$(call layout_run,$(1),scan_stitch)

$(call layout_dir,$(1))/place_detail.odb: $(call layout_dir,$(1))/scan_stitch.odb flow/scripts/place_detail.tcl \
  flow/scripts/spare_cells.tcl
	$(call layout_run,$(1),place_detail)

# placed timing in each mode, slow corner
$(call layout_dir,$(1))/place_detail.func.timing.rpt: $(call layout_dir,$(1))/place_detail.odb \
  flow/scripts/report_timing.tcl $(LAYOUT_SDC_$(1))
	$(call layout_run,$(1),report_timing,LAYOUT_MODE=func,.func)

$(call layout_dir,$(1))/place_detail.shift.timing.rpt: $(call layout_dir,$(1))/place_detail.odb \
  flow/scripts/report_timing.tcl $(LAYOUT_SHIFT_SDC_$(1))
	$(call layout_run,$(1),report_timing,LAYOUT_MODE=shift LAYOUT_SDC=$(LAYOUT_SHIFT_SDC_$(1)),.shift)

$(call layout_dir,$(1))/place_detail.capture.timing.rpt: $(call layout_dir,$(1))/place_detail.odb \
  flow/scripts/report_timing.tcl $(LAYOUT_CAPTURE_SDC_$(1))
	$(call layout_run,$(1),report_timing,LAYOUT_MODE=capture LAYOUT_SDC=$(LAYOUT_CAPTURE_SDC_$(1)),.capture)

$(call layout_dir,$(1))/place_detail.png: $(call layout_dir,$(1))/place_detail.odb flow/scripts/picture.tcl
	$(call layout_env,$(1)) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_splash -gui -exit \
	  -threads $(LAYOUT_THREADS) -log $(call layout_dir,$(1))/picture.log flow/scripts/picture.tcl

$(foreach stage,$(layout_stages),$(eval $(stage)-$(1): $(call layout_dir,$(1))/$(stage).odb))
timing-$(1): $(foreach mode,func shift capture,$(call layout_dir,$(1))/place_detail.$(mode).timing.rpt)
picture-$(1): $(call layout_dir,$(1))/place_detail.png
.PHONY: $(foreach stage,$(layout_stages),$(stage)-$(1)) timing-$(1) picture-$(1)
endef

$(eval $(call layout_level,ics_canceller,))
$(foreach top,$(layout_tops),$(eval $(call layout_level,$(top),$(layout_partition_views),$(layout_partition_dir)/scan_stitch.odb)))

# Partition views from the routed database, each timing corner in a session of
# its own, because with several corners loaded every view gets the slow
# clock-to-output.
$(layout_partition_views) &: $(layout_partition_dir)/final.odb flow/scripts/abstract.tcl \
  $(LAYOUT_SDC_ics_canceller)
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	for corner in $(layout_corners); do \
	  $(call layout_env,ics_canceller) LAYOUT_CORNER=$$corner $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) \
	    -log $(layout_partition_dir)/abstract.$$corner.log flow/scripts/abstract.tcl || exit 1; \
	done
abstract-ics_canceller: $(layout_partition_views)

layout: timing-ics_canceller abstract-ics_canceller $(addprefix timing-,$(layout_tops))
pictures: picture-ics_canceller $(addprefix picture-,$(layout_tops))
.PHONY: layout pictures abstract-ics_canceller

# CI: the partition from synthesis through global placement, which stops on
# an unconstrained endpoint, an unmatched constraint, an illegal macro or an
# unconnected supply pin
place-canceller: $(layout_partition_dir)/place_global.odb

# Floorplan check on what was placed, the legalized placement where it is newer
# than the global one. CI places only the partition, so the top's part runs
# only where the top has a global placement, and says so when it is left out.
# Nothing is rebuilt here: a missing input fails the check.
check_floorplan_inputs = floorplan.def place_global.def place_global.log place_global.gates.rpt
define check_floorplan_level
	@for file in $(check_floorplan_inputs); do \
	  test -f $(call layout_dir,$(1))/$$file || { echo "FAIL check-floorplan $(1): missing $(call layout_dir,$(1))/$$file"; exit 1; }; \
	done
	@placed=$(call layout_dir,$(1))/place_global.def; \
	if [ $(call layout_dir,$(1))/place_detail.def -nt $$placed ]; then placed=$(call layout_dir,$(1))/place_detail.def; fi; \
	echo "check-floorplan $(1): checking $$placed"; \
	$(call layout_env,$(1)) LAYOUT_DEF=$$placed \
	  $(LAYOUT_VIEWER) -no_splash -exit -threads $(LAYOUT_THREADS) flow/scripts/check_floorplan.tcl \
	  2>&1 | tee $(call layout_dir,$(1))/check_floorplan.out
endef

check-floorplan-ics_canceller:
	$(call check_floorplan_level,ics_canceller)

define check_floorplan_top
check-floorplan-$(1):
	@test -s $(layout_partition_dir)/ics_canceller.lef || { echo "FAIL check-floorplan $(1): missing partition LEF"; exit 1; }
	$$(call check_floorplan_level,$(1))
endef
$(foreach top,$(layout_tops),$(eval $(call check_floorplan_top,$(top))))

check-floorplan: check-floorplan-ics_canceller
	@status=0; for top in $(layout_tops); do \
	  if [ -e $(LAYOUT_ROOT)/$$top/layout/place_global.def ]; then \
	    $(MAKE) --no-print-directory check-floorplan-$$top || status=1; \
	  else \
	    echo "SKIP check-floorplan $$top: $(LAYOUT_ROOT)/$$top/layout/place_global.def does not exist, because this run placed only the partition (CI does); the top's macro, channel, keep-out and pin checks did not run"; \
	  fi; \
	done; exit $$status

.PHONY: place-canceller check-floorplan check-floorplan-ics_canceller $(addprefix check-floorplan-,$(layout_tops))

# clock tree and repair after it, both timing corners loaded
LAYOUT_ROUTE_THREADS ?= 8
LAYOUT_STREAM ?= strm2gds
layout_cell_gds := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
layout_gds_lefs_ics_top := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(layout_partition_dir)/ics_canceller.lef
layout_gds_cells_ics_top := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
  $(layout_partition_dir)/final.gds
layout_gds_lefs_ics_top_sp := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(layout_partition_dir)/ics_canceller.lef
layout_gds_cells_ics_top_sp := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
  $(layout_partition_dir)/final.gds
comma := ,
space := $(subst ,, )

define layout_backend
$(call layout_dir,$(1))/cts.odb: $(call layout_dir,$(1))/place_detail.odb flow/scripts/cts.tcl \
  flow/scripts/clock_balance.tcl flow/scripts/clock_report.tcl $(call layout_test_sdcs,$(1))
	$(call layout_run,$(1),cts,$(call layout_test_env,$(1)))
	$(call layout_run,$(1),clock_balance,$(call layout_test_env,$(1)))

$(call layout_dir,$(1))/repair_timing.odb: $(call layout_dir,$(1))/cts.odb flow/scripts/repair_timing.tcl \
  $(call layout_test_sdcs,$(1))
	$(call layout_run,$(1),repair_timing,$(call layout_test_env,$(1)))

$(call layout_dir,$(1))/route_global.odb: $(call layout_dir,$(1))/repair_timing.odb flow/scripts/route_global.tcl \
  $(call layout_test_sdcs,$(1))
	$(call layout_run,$(1),route_global,$(call layout_test_env,$(1)))

# The router runs on a thread count of its own.
$(call layout_dir,$(1))/route_detail.odb: $(call layout_dir,$(1))/route_global.odb flow/scripts/route_detail.tcl
	$(call layout_env,$(1)) $(PNR) -exit -no_splash -threads $(LAYOUT_ROUTE_THREADS) \
	  -log $(call layout_dir,$(1))/route_detail.log flow/scripts/route_detail.tcl

# last repairs on the routed database, where its own timing still misses
$(call layout_dir,$(1))/eco.odb: $(call layout_dir,$(1))/route_detail.odb flow/scripts/eco.tcl \
  $(call layout_test_sdcs,$(1))
	$(call layout_env,$(1)) $(call layout_test_env,$(1)) $(PNR) -exit -no_splash -threads $(LAYOUT_ROUTE_THREADS) \
	  -log $(call layout_dir,$(1))/eco.log flow/scripts/eco.tcl

$(call layout_dir,$(1))/final.odb: $(call layout_dir,$(1))/eco.odb flow/scripts/final.tcl
	$(call layout_run,$(1),final)

# Cells come from the kit's GDS as they are, wires and vias from the DEF.
$(call layout_dir,$(1))/final.gds: $(call layout_dir,$(1))/final.odb $(layout_gds_cells_$(1))
	$(LAYOUT_STREAM) --lefdef-no-implicit-lef \
	  --lefdef-lefs $$(subst $$(space),$$(comma),$(strip $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef \
	    $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef $(layout_gds_lefs_$(1)))) \
	  --lefdef-map $(LAYOUT_PLATFORM)/sg13g2.map --lefdef-macro-resolution-mode 2 \
	  --lefdef-lef-layouts $$(subst $$(space),$$(comma),$(strip $(layout_cell_gds) $(layout_gds_cells_$(1)))) \
	  $(call layout_dir,$(1))/final.def $$@

$(call layout_dir,$(1))/final.png: $(call layout_dir,$(1))/final.odb flow/scripts/picture.tcl
	$(call layout_env,$(1)) LAYOUT_STAGE=final QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_splash -gui -exit \
	  -threads $(LAYOUT_THREADS) -log $(call layout_dir,$(1))/picture.final.log flow/scripts/picture.tcl

$(foreach stage,$(layout_backend_stages),$(eval $(stage)-$(1): $(call layout_dir,$(1))/$(stage).odb))
gds-$(1): $(call layout_dir,$(1))/final.gds
picture-final-$(1): $(call layout_dir,$(1))/final.png
.PHONY: $(foreach stage,$(layout_backend_stages),$(stage)-$(1)) gds-$(1) picture-final-$(1)
endef

layout_backend_stages := cts repair_timing route_global route_detail eco final
$(eval $(call layout_backend,ics_canceller))
$(foreach top,$(layout_tops),$(eval $(call layout_backend,$(top))))

# tops: their own pins, clock steps, port buffers and antennas
define layout_top_inputs
$(call layout_dir,$(1))/cts.odb: flow/scripts/top_clock_roots.tcl flow/scripts/top_clock.tcl
$(call layout_dir,$(1))/route_global.odb: flow/scripts/top_route_prepare.tcl flow/scripts/port_buffers.tcl
$(call layout_dir,$(1))/floorplan.odb: flow/scripts/top_scan_pins.tcl
$(call layout_dir,$(1))/route_detail.odb: flow/scripts/top_route_finish.tcl
endef
$(foreach top,$(layout_tops),$(eval $(call layout_top_inputs,$(top))))
$(call layout_dir,ics_canceller)/route_global.odb: flow/scripts/port_buffers.tcl
# the single-port configuration's settings build on the base's
$(call layout_dir,ics_top_sp)/floorplan.odb: flow/ics_top/settings.tcl
