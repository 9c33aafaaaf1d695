# power of a layout database on the workload run, typical corner

POWER_STAGE ?= place_detail
POWER_ROOT ?= $(BUILD)/power
POWER_SESSION ?= openroad
POWER_SPEF_ics_canceller ?=
POWER_SPEF_ics_top ?=
POWER_SPEF_ics_top_sp ?=
power_clocks = $(if $(filter $(POWER_STAGE),$(layout_stages)),ideal,propagated)
power_name = $(POWER_STAGE)$(if $(POWER_SPEF_$(1)),.spef)
power_dir = $(POWER_ROOT)/$(1)/$(call power_name,$(1))
POWER_PARTITION_REPORT ?= $(call power_dir,ics_canceller)/power.rpt

# The database's netlist and DEF come from the router, which alone reads its
# databases. The session then runs in OpenROAD on the DEF, because the
# router's own power report gives about half of the registers' internal power
# that OpenROAD and sign-off give on the same inputs.
# Nothing is rebuilt here: a missing database fails the report.
define power_report
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@test -s $(call layout_dir,$(1))/$(POWER_STAGE).odb || { echo "FAIL power $(1): missing $(call layout_dir,$(1))/$(POWER_STAGE).odb"; exit 1; }
	@test -z "$(POWER_SPEF_$(1))" || test -s "$(POWER_SPEF_$(1))" || { echo "FAIL power $(1): missing SPEF $(POWER_SPEF_$(1))"; exit 1; }
	rm -rf $(call power_dir,$(1))
	mkdir -p $(call power_dir,$(1))
	$(call layout_env,$(1)) POWER_ODB=$(call layout_dir,$(1))/$(POWER_STAGE).odb \
	  POWER_NETLIST=$(call power_dir,$(1))/netlist.v POWER_DEF=$(call power_dir,$(1))/layout.def \
	  $(PNR) -exit -no_splash -threads $(THREADS) -log $(call power_dir,$(1))/netlist.log flow/scripts/power_netlist.tcl
	POWER_SIM="$(SIM_ACTIVITY)" scripts/power_activity.sh $(1) $(call power_dir,$(1))/activity \
	  $(call power_dir,$(1))/netlist.v
	$(call layout_env,$(1)) POWER_ODB=$(call layout_dir,$(1))/$(POWER_STAGE).odb \
	  POWER_DEF=$(call power_dir,$(1))/layout.def POWER_CLOCKS=$(power_clocks) \
	  POWER_ACTIVITY=$(call power_dir,$(1))/activity/activity.saif \
	  POWER_SCOPE=$$(cat $(call power_dir,$(1))/activity/scope) POWER_SPEF=$(POWER_SPEF_$(1)) \
	  POWER_REPORT=$(call power_dir,$(1))/power.rpt POWER_PARTITION_REPORT=$(POWER_PARTITION_REPORT) \
	  $(POWER_SESSION) -exit -no_splash -threads $(THREADS) -log $(call power_dir,$(1))/power.log flow/scripts/power.tcl
	@test -s $(call power_dir,$(1))/power.rpt || { echo "FAIL power $(1): no report from the session"; exit 1; }
endef

power_levels := ics_canceller ics_top ics_top_sp

$(addprefix power-,$(power_levels)): power-%:
	$(call power_report,$*)

$(addprefix power-placed-,$(power_levels)): power-placed-%:
	$(MAKE) --no-print-directory power-$* POWER_STAGE=place_detail

.PHONY: $(addprefix power-,$(power_levels)) $(addprefix power-placed-,$(power_levels))
