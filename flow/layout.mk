# layout stages through placement, partition first, then the top on its abstract

LAYOUT_ROOT ?= build
LAYOUT_THREADS ?= 4
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_VIEWER ?= openroad
LAYOUT_SDC_ics_canceller ?= constraints/ics_canceller.sdc
LAYOUT_SDC_ics_top ?= constraints/ics_top.sdc

layout_levels := ics_canceller ics_top
layout_stages := floorplan pdn place_global place_detail
layout_partition_views := $(LAYOUT_ROOT)/ics_canceller/ics_canceller.lef $(LAYOUT_ROOT)/ics_canceller/ics_canceller_slow.lib

layout_env = LAYOUT_LEVEL=$(1) LAYOUT_DIR=$(LAYOUT_ROOT)/$(1) LAYOUT_NETLIST=$(LAYOUT_ROOT)/$(1)/synth.v \
  LAYOUT_SDC=$(LAYOUT_SDC_$(1)) LAYOUT_PARTITION_DIR=$(LAYOUT_ROOT)/ics_canceller PLATFORM_DIR=$(LAYOUT_PLATFORM)

# The router comes from the tools include; a missing one must stop the stage, not skip it.
define layout_run
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	$(call layout_env,$(1)) $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) \
	  -log $(LAYOUT_ROOT)/$(1)/$(2).log flow/scripts/$(2).tcl
endef

define layout_level
$(LAYOUT_ROOT)/$(1)/floorplan.odb: $(LAYOUT_ROOT)/$(1)/synth.v $(LAYOUT_SDC_$(1)) flow/$(1)/settings.tcl \
  flow/scripts/common.tcl flow/scripts/floorplan.tcl flow/scripts/macro_place.tcl flow/scripts/io_pins.tcl \
  flow/scripts/scan_swap.tcl $(2)
	$(call layout_run,$(1),floorplan)

$(LAYOUT_ROOT)/$(1)/pdn.odb: $(LAYOUT_ROOT)/$(1)/floorplan.odb flow/scripts/pdn.tcl
	$(call layout_run,$(1),pdn)

$(LAYOUT_ROOT)/$(1)/place_global.odb: $(LAYOUT_ROOT)/$(1)/pdn.odb flow/scripts/place_global.tcl
	$(call layout_run,$(1),place_global)

$(LAYOUT_ROOT)/$(1)/place_detail.odb: $(LAYOUT_ROOT)/$(1)/place_global.odb flow/scripts/place_detail.tcl \
  flow/scripts/report_timing.tcl
	$(call layout_run,$(1),place_detail)

$(LAYOUT_ROOT)/$(1)/place_detail.png: $(LAYOUT_ROOT)/$(1)/place_detail.odb flow/scripts/picture.tcl
	$(call layout_env,$(1)) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_splash -gui -exit \
	  -log $(LAYOUT_ROOT)/$(1)/picture.log flow/scripts/picture.tcl

$(foreach stage,$(layout_stages),$(eval $(stage)-$(1): $(LAYOUT_ROOT)/$(1)/$(stage).odb))
picture-$(1): $(LAYOUT_ROOT)/$(1)/place_detail.png
check-floorplan-$(1): $(LAYOUT_ROOT)/$(1)/place_detail.odb flow/scripts/check_floorplan.tcl
	$(call layout_env,$(1)) LAYOUT_DEF=$(LAYOUT_ROOT)/$(1)/place_detail.def \
	  $(LAYOUT_VIEWER) -no_splash -exit flow/scripts/check_floorplan.tcl
.PHONY: $(foreach stage,$(layout_stages),$(stage)-$(1)) picture-$(1) check-floorplan-$(1)
endef

$(eval $(call layout_level,ics_canceller,))
$(eval $(call layout_level,ics_top,$(layout_partition_views)))

$(layout_partition_views) &: $(LAYOUT_ROOT)/ics_canceller/place_detail.odb flow/scripts/abstract.tcl
	$(call layout_run,ics_canceller,abstract)

layout: place_detail-ics_canceller place_detail-ics_top
pictures: picture-ics_canceller picture-ics_top
check-floorplan: check-floorplan-ics_canceller check-floorplan-ics_top
.PHONY: layout pictures check-floorplan
