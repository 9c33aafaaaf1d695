# scan shift simulation of the stitched netlists, and the check's own test

SCAN_STAGE ?= place_detail
SCAN_WORK ?= $(BUILD)/scan/check
# An ECO's netlists lie under a folder of their own; its chains are the base's.
SCAN_LAYOUT_ROOT ?= $(LAYOUT_ROOT)
scan_netlist = $(SCAN_LAYOUT_ROOT)/$(1)/layout/$(SCAN_STAGE).v
scan_chains = $(call layout_dir,$(1))/scan_stitch.chains
scan_simulator = SCAN_SIM="$(call SIM_NETLIST,scan_shift_tb)"

# Nothing is rebuilt here: a missing netlist or chain report fails the check.
scan-check: scan-check-ics_canceller scan-check-ics_top scan-check-ics_top_sp

scan-check-ics_canceller:
	$(scan_simulator) tests/scan/scan_check.sh ics_canceller $(SCAN_WORK)/ics_canceller \
	  $(call scan_chains,ics_canceller) $(call scan_netlist,ics_canceller)

# each top with the partition's netlist in its four instances
scan-check-ics_top scan-check-ics_top_sp: scan-check-%:
	$(scan_simulator) tests/scan/scan_check.sh $* $(SCAN_WORK)/$* \
	  $(call scan_chains,$*) $(call scan_netlist,$*) $(call scan_netlist,ics_canceller)

scan-selftest:
	$(scan_simulator) tests/scan/scan_selftest.sh $(SCAN_WORK)/selftest $(call scan_chains,ics_canceller) \
	  $(call layout_dir,ics_canceller)/scan_stitch.order $(call scan_netlist,ics_canceller)

.PHONY: scan-check scan-check-ics_canceller scan-check-ics_top scan-check-ics_top_sp scan-selftest
