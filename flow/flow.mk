# Slice physical flow

# Each stage reruns only when the checksum of its inputs changes, never on file dates, because a
# checkout rewrites every file. The checksums live in $(SLICE_BUILD)/stamps.

FLOW_HOME ?= /opt/orfs/flow
NRC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SLICE_BUILD ?= $(NRC_ROOT)/build/nrc_slice
SLICE_DESIGN ?= $(NRC_ROOT)/designs/nrc_slice.json
SLICE_RTL ?= $(addprefix $(NRC_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN)))
SLICE_THREADS ?= 8
SLICE_STAMPS = $(SLICE_BUILD)/stamps
SLICE_RESULTS = $(SLICE_BUILD)/results

# Yosys maps flops to DFFHQx4, which has no scan twin, so it joins the platform's list here.
# The list must be given whole on the command line because the platform overwrites it.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(NRC_ROOT)/flow/nrc_slice/config.mk \
	NRC_ROOT=$(NRC_ROOT) \
	WORK_HOME=$(SLICE_BUILD) \
	RESULTS_DIR=$(SLICE_RESULTS) \
	LOG_DIR=$(SLICE_BUILD)/logs \
	REPORTS_DIR=$(SLICE_BUILD)/reports \
	OBJECTS_DIR=$(SLICE_BUILD)/objects \
	NUM_CORES=$(SLICE_THREADS) \
	VERILOG_FILES="$(SLICE_RTL)" \
	DONT_USE_CELLS="$(SLICE_DONT_USE)"

SLICE_SYNTH_INPUTS = $(SLICE_RTL) \
	$(NRC_ROOT)/flow/nrc_slice/config.mk \
	$(NRC_ROOT)/flow/nrc_slice/flow.sdc \
	$(NRC_ROOT)/constraints/nrc_slice.func.sdc
SLICE_FLOORPLAN_INPUTS = $(SLICE_STAMPS)/synth.sum \
	$(NRC_ROOT)/flow/scripts/slice_outline.tcl \
	$(NRC_ROOT)/flow/scripts/slice_pins.tcl \
	$(NRC_ROOT)/flow/scripts/scan_swap.tcl \
	$(NRC_ROOT)/flow/scripts/slice_macros.tcl \
	$(NRC_ROOT)/flow/scripts/slice_pdn.tcl
SLICE_PLACE_INPUTS = $(SLICE_STAMPS)/floorplan.sum \
	$(NRC_ROOT)/flow/scripts/scan_stitch.tcl \
	$(NRC_ROOT)/flow/scripts/slice_connect.tcl \
	$(NRC_ROOT)/flow/scripts/slice_report.tcl
SLICE_CTS_INPUTS = $(SLICE_STAMPS)/place.sum \
	$(NRC_ROOT)/flow/scripts/slice_cts.tcl \
	$(NRC_ROOT)/flow/scripts/post_cts.tcl \
	$(NRC_ROOT)/flow/scripts/slice_timing.tcl
SLICE_ROUTE_INPUTS = $(SLICE_STAMPS)/cts.sum \
	$(NRC_ROOT)/flow/scripts/slice_route.tcl
SLICE_FINAL_INPUTS = $(SLICE_STAMPS)/route.sum \
	$(NRC_ROOT)/flow/scripts/slice_final.tcl
SLICE_VIEWS_INPUTS = $(SLICE_STAMPS)/final.sum \
	$(NRC_ROOT)/constraints/nrc_slice.func.sdc \
	$(NRC_ROOT)/flow/scripts/block_views.tcl
SLICE_VIEWS = $(SLICE_BUILD)/views

# Write the checksum of a stage's inputs, and touch the file only when it changes
define slice_checksum
	@mkdir -p $(SLICE_STAMPS)
	@{ echo '$(subst NUM_CORES=$(SLICE_THREADS),,$(SLICE_ORFS))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: $(notdir $@) changed"; fi
endef

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views slice-check slice-check-faults slice-scan-enable slice-early slice-clean nrc-flow-force

nrc-flow-force:

$(SLICE_STAMPS)/synth.sum: nrc-flow-force
	$(call slice_checksum,$(SLICE_SYNTH_INPUTS))

$(SLICE_STAMPS)/floorplan.sum: $(SLICE_STAMPS)/synth.sum nrc-flow-force
	$(call slice_checksum,$(SLICE_FLOORPLAN_INPUTS))

$(SLICE_STAMPS)/place.sum: $(SLICE_STAMPS)/floorplan.sum nrc-flow-force
	$(call slice_checksum,$(SLICE_PLACE_INPUTS))

$(SLICE_STAMPS)/cts.sum: $(SLICE_STAMPS)/place.sum nrc-flow-force
	$(call slice_checksum,$(SLICE_CTS_INPUTS))

$(SLICE_STAMPS)/route.sum: $(SLICE_STAMPS)/cts.sum nrc-flow-force
	$(call slice_checksum,$(SLICE_ROUTE_INPUTS))

$(SLICE_STAMPS)/final.sum: $(SLICE_STAMPS)/route.sum nrc-flow-force
	$(call slice_checksum,$(SLICE_FINAL_INPUTS))

$(SLICE_STAMPS)/views.sum: $(SLICE_STAMPS)/final.sum nrc-flow-force
	$(call slice_checksum,$(SLICE_VIEWS_INPUTS))

# Synthesis, with the netlist copied to the name that sign-off reads
$(SLICE_STAMPS)/synth.done: $(SLICE_STAMPS)/synth.sum
	@echo "flow: slice synthesis"
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_synth.v
	cp $< $@

$(SLICE_STAMPS)/floorplan.done: $(SLICE_STAMPS)/floorplan.sum | $(SLICE_STAMPS)/synth.done
	@echo "flow: slice floorplan, scan swap, macros, taps and power grid"
	$(SLICE_ORFS) do-floorplan
	cp $< $@

$(SLICE_STAMPS)/place.done: $(SLICE_STAMPS)/place.sum | $(SLICE_STAMPS)/floorplan.done
	@echo "flow: slice global placement, scan stitching and detailed placement"
	$(SLICE_ORFS) do-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/slice_report.tcl
	cp $< $@

slice-synth: $(SLICE_STAMPS)/synth.done
slice-floorplan: $(SLICE_STAMPS)/floorplan.done
slice-place: $(SLICE_STAMPS)/place.done

# Clock tree and timing repair
$(SLICE_STAMPS)/cts.done: $(SLICE_STAMPS)/cts.sum | $(SLICE_STAMPS)/place.done
	@echo "flow: slice clock tree and timing repair"
	$(SLICE_ORFS) do-cts
	cp $< $@

# Global route with repair, detailed route with antenna repair, and filler cells
$(SLICE_STAMPS)/route.done: $(SLICE_STAMPS)/route.sum | $(SLICE_STAMPS)/cts.done
	@echo "flow: slice global route"
	$(SLICE_ORFS) do-grt
	@echo "flow: slice detailed route and fill"
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# Final database, reports and GDS
$(SLICE_STAMPS)/final.done: $(SLICE_STAMPS)/final.sum | $(SLICE_STAMPS)/route.done
	@echo "flow: slice final database and GDS"
	$(SLICE_ORFS) do-finish
	$(SLICE_ORFS) do-gds
	$(SLICE_ORFS) run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/slice_final.tcl RUN_LOG_NAME_STEM=slice_final
	test -s $(SLICE_BUILD)/reports/slice_final.rpt
	test -s $(SLICE_RESULTS)/6_final.odb
	test -s $(SLICE_RESULTS)/6_final.gds
	cp $< $@

# Views for the top, one openroad session a corner
SLICE_VIEW_RUN = $(SLICE_ORFS) run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/block_views.tcl \
	NRC_VIEW_DIR=$(SLICE_VIEWS) NRC_VIEW_SDC=$(NRC_ROOT)/constraints/nrc_slice.func.sdc

$(SLICE_STAMPS)/views.done: $(SLICE_STAMPS)/views.sum | $(SLICE_STAMPS)/final.done
	@echo "flow: slice views for the top"
	rm -rf $(SLICE_VIEWS)
	$(SLICE_VIEW_RUN) NRC_VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow
	$(SLICE_VIEW_RUN) NRC_VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast
	$(SLICE_VIEW_RUN) NRC_VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical
	test -s $(SLICE_VIEWS)/nrc_slice.lef
	test -s $(SLICE_VIEWS)/nrc_slice_slow.lib
	test -s $(SLICE_VIEWS)/nrc_slice_fast.lib
	test -s $(SLICE_VIEWS)/nrc_slice_typical.lib
	cp $< $@

slice-cts: $(SLICE_STAMPS)/cts.done
slice-route: $(SLICE_STAMPS)/route.done
slice-final: $(SLICE_STAMPS)/final.done
slice-views: $(SLICE_STAMPS)/views.done

# Floorplan and scan targets on the placed slice
slice-check: $(SLICE_STAMPS)/place.done
	python3 $(NRC_ROOT)/scripts/check_floorplan.py \
		--odb $(SLICE_RESULTS)/3_place.odb \
		--config $(NRC_ROOT)/flow/nrc_slice/config.mk \
		--chains $(SLICE_RESULTS)/scan_chains.txt

# The check must fail on each planted fault
slice-check-faults: $(SLICE_STAMPS)/place.done
	python3 $(NRC_ROOT)/tests/faults/run_faults.py \
		--odb $(SLICE_RESULTS)/3_place.odb \
		--config $(NRC_ROOT)/flow/nrc_slice/config.mk \
		--chains $(SLICE_RESULTS)/scan_chains.txt \
		--work $(SLICE_BUILD)/faults

# Scan enable and test mode timed in the shift mode, on the placed slice
slice-scan-enable: $(SLICE_STAMPS)/place.done
	$(SLICE_ORFS) run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/scan_enable_check.tcl \
		NRC_CHECK_ODB=$(SLICE_RESULTS)/3_place.odb NRC_SHIFT_SDC=$(NRC_ROOT)/constraints/nrc_slice.shift.sdc

# Constraints and taps of the placed slice, in every mode
slice-early: $(SLICE_STAMPS)/place.done
	cd $(NRC_ROOT) && signoff run signoff/nrc_slice.toml --early $(SLICE_RESULTS)/3_place.odb

slice-clean:
	rm -rf $(SLICE_BUILD)

# Run one stock ORFS target on the slice as it stands, without stamps, while working
slice-orfs-%:
	$(SLICE_ORFS) $*
