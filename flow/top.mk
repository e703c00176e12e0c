# Top physical flow through placement

# The stages rerun when the checksum of their inputs changes, as in the slice flow. The slice
# is a hardened block here, seen only through its abstract.

ifndef SLICE_ORFS
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

TOP_BUILD ?= $(NRC_ROOT)/build/nrc_top
TOP_THREADS ?= 4
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_RESULTS = $(TOP_BUILD)/results
TOP_ABSTRACT = $(TOP_BUILD)/abstract

# Take the top's own RTL. Of the slice's files it keeps the shared primitives only: the slice
# enters synthesis as the black box of its Liberty view, which also gives its ports.
TOP_DESIGN ?= $(NRC_ROOT)/design.json
TOP_SHARED_RTL = rtl/nrc_pkg.sv rtl/nrc_sync.sv rtl/nrc_reset_sync.sv rtl/nrc_clock_gate.sv
TOP_RTL ?= $(addprefix $(NRC_ROOT)/,$(shell python3 -c 'import json, sys; \
	top = json.load(open(sys.argv[1]))["files"]; \
	slice = set(json.load(open(sys.argv[2]))["files"]) - set(sys.argv[3:]); \
	print(" ".join(name for name in top if name not in slice))' \
	$(TOP_DESIGN) $(SLICE_DESIGN) $(TOP_SHARED_RTL)))

# The abstract is cut from the placed slice. SLICE_ABSTRACT_STAGE = floorplan takes the
# floorplan instead, which already has the pins and the grid.
SLICE_ABSTRACT_STAGE ?= place
SLICE_ABSTRACT_ODB = $(if $(filter floorplan,$(SLICE_ABSTRACT_STAGE)),$(SLICE_RESULTS)/2_floorplan.odb,$(SLICE_RESULTS)/3_place.odb)

TOP_DONT_USE = $(SLICE_DONT_USE)

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(NRC_ROOT)/flow/nrc_top/config.mk \
	NRC_ROOT=$(NRC_ROOT) \
	NRC_ABSTRACT_DIR=$(TOP_ABSTRACT) \
	WORK_HOME=$(TOP_BUILD) \
	RESULTS_DIR=$(TOP_RESULTS) \
	LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_BUILD)/reports \
	OBJECTS_DIR=$(TOP_BUILD)/objects \
	NUM_CORES=$(TOP_THREADS) \
	VERILOG_FILES="$(TOP_RTL)" \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

ABSTRACT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(NRC_ROOT)/flow/nrc_top/abstract.mk \
	NRC_ROOT=$(NRC_ROOT) \
	WORK_HOME=$(TOP_ABSTRACT) \
	RESULTS_DIR=$(TOP_ABSTRACT) \
	LOG_DIR=$(TOP_ABSTRACT)/logs \
	REPORTS_DIR=$(TOP_ABSTRACT)/reports \
	OBJECTS_DIR=$(TOP_ABSTRACT)/objects \
	NUM_CORES=$(TOP_THREADS) \
	RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/slice_abstract.tcl \
	NRC_ABSTRACT_DIR=$(TOP_ABSTRACT) \
	NRC_SLICE_ODB=$(SLICE_ABSTRACT_ODB) \
	NRC_SLICE_SDC=$(NRC_ROOT)/constraints/nrc_slice.func.sdc

ABSTRACT_INPUTS = $(SLICE_ABSTRACT_ODB) \
	$(NRC_ROOT)/constraints/nrc_slice.func.sdc \
	$(NRC_ROOT)/flow/nrc_top/abstract.mk \
	$(NRC_ROOT)/flow/scripts/slice_abstract.tcl
TOP_SYNTH_INPUTS = $(TOP_RTL) \
	$(TOP_STAMPS)/abstract.sum \
	$(NRC_ROOT)/flow/scripts/top_keep.tcl \
	$(NRC_ROOT)/flow/nrc_top/config.mk \
	$(NRC_ROOT)/flow/nrc_top/flow.sdc \
	$(NRC_ROOT)/constraints/nrc_top.func.sdc
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.sum \
	$(NRC_ROOT)/flow/scripts/top_outline.tcl \
	$(NRC_ROOT)/flow/scripts/top_floorplan.tcl \
	$(NRC_ROOT)/flow/scripts/top_fences.tcl \
	$(NRC_ROOT)/flow/scripts/scan_swap.tcl \
	$(NRC_ROOT)/flow/scripts/top_pdn.tcl \
	$(NRC_ROOT)/scripts/bump_map.py
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.sum \
	$(NRC_ROOT)/flow/scripts/top_stages.tcl \
	$(NRC_ROOT)/flow/scripts/top_scan.tcl \
	$(NRC_ROOT)/flow/scripts/top_fence_members.tcl \
	$(NRC_ROOT)/flow/scripts/top_repair.tcl \
	$(NRC_ROOT)/flow/scripts/top_report.tcl \
	$(NRC_ROOT)/flow/scripts/top_picture.py

# Write the checksum of a stage's inputs, and touch the file only when it changes
define top_checksum
	@mkdir -p $(TOP_STAMPS)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: $(notdir $@) changed"; fi
endef

.PHONY: slice-abstract top-synth top-floorplan top-place top-early top-clean

$(TOP_STAMPS)/abstract.sum: nrc-flow-force
	$(call top_checksum,$(ABSTRACT_INPUTS),$(subst NUM_CORES=$(TOP_THREADS),,$(ABSTRACT_ORFS)))

$(TOP_STAMPS)/synth.sum: $(TOP_STAMPS)/abstract.sum nrc-flow-force
	$(call top_checksum,$(TOP_SYNTH_INPUTS),$(subst NUM_CORES=$(TOP_THREADS),,$(TOP_ORFS)))

$(TOP_STAMPS)/floorplan.sum: $(TOP_STAMPS)/synth.sum nrc-flow-force
	$(call top_checksum,$(TOP_FLOORPLAN_INPUTS),$(subst NUM_CORES=$(TOP_THREADS),,$(TOP_ORFS)))

$(TOP_STAMPS)/place.sum: $(TOP_STAMPS)/floorplan.sum nrc-flow-force
	$(call top_checksum,$(TOP_PLACE_INPUTS),$(subst NUM_CORES=$(TOP_THREADS),,$(TOP_ORFS)))

# Slice views, one session a corner. The flow reads the slow and fast views, and sign-off
# also wants the typical one. The abstract's checksum covers the slice database, so a new
# slice placement renews the views. Set TOP_SLICE_PREREQ empty on the command line to cut the
# views from the slice database as it stands, without bringing the slice flow up to date.
TOP_SLICE_PREREQ ?= $(SLICE_STAMPS)/$(SLICE_ABSTRACT_STAGE).done
$(TOP_STAMPS)/abstract.done: $(TOP_STAMPS)/abstract.sum $(TOP_SLICE_PREREQ)
	@echo "flow: slice abstract from $(SLICE_ABSTRACT_ODB)"
	test -s $(SLICE_ABSTRACT_ODB)
	rm -f $(TOP_ABSTRACT)/nrc_slice*.lib $(TOP_ABSTRACT)/nrc_slice.lef
	$(ABSTRACT_ORFS) run NRC_ABSTRACT_CORNER=slow RUN_LOG_NAME_STEM=abstract_slow
	$(ABSTRACT_ORFS) run NRC_ABSTRACT_CORNER=fast RUN_LOG_NAME_STEM=abstract_fast
	$(ABSTRACT_ORFS) run NRC_ABSTRACT_CORNER=typical RUN_LOG_NAME_STEM=abstract_typical
	test -s $(TOP_ABSTRACT)/nrc_slice.lef
	test -s $(TOP_ABSTRACT)/nrc_slice_slow.lib
	test -s $(TOP_ABSTRACT)/nrc_slice_fast.lib
	test -s $(TOP_ABSTRACT)/nrc_slice_typical.lib
	cp $< $@

# Synthesis with the slice as a black box, then the top's own cell count
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sum $(TOP_STAMPS)/abstract.done
	@echo "flow: top synthesis"
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v
	@if grep -q '^module nrc_slice\b' $(TOP_RESULTS)/1_synth.v; then echo "flow: nrc_slice was synthesized into the top"; exit 1; fi
	@grep -A3 "top module '.nrc_top'" $(TOP_BUILD)/reports/synth_stat.txt | head -1
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(TOP_BUILD)/reports/synth_stat.txt | tail -1 | \
		awk '{print "flow: top cells " $$1 " (with 8 nrc_slice), area " $$2 " um2"}'
	cp $< $@

# Floorplan, slices, pins, scan swap, taps, power grid and bump map
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sum $(TOP_STAMPS)/synth.done
	@echo "flow: top floorplan"
	$(TOP_ORFS) do-floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_def.tcl RUN_LOG_NAME_STEM=2_5_def \
		NRC_DEF_IN=$(TOP_RESULTS)/2_floorplan.odb NRC_DEF_OUT=$(TOP_RESULTS)/2_floorplan.def
	python3 $(NRC_ROOT)/scripts/bump_map.py --def $(TOP_RESULTS)/2_floorplan.def --out $(TOP_BUILD)/bumps
	cp $< $@

# Placement, scan stitching, setup repair on the legal placement, and the placed timing at
# the slow corner
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sum $(TOP_STAMPS)/floorplan.done
	@echo "flow: top placement"
	$(TOP_ORFS) do-place
	@echo "flow: top setup repair after placement"
	rm -f $(TOP_RESULTS)/3_6_place_repaired.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_repair.tcl RUN_LOG_NAME_STEM=3_6_repair
	test -s $(TOP_RESULTS)/3_6_place_repaired.odb
	cp $(TOP_RESULTS)/3_6_place_repaired.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_report.tcl RUN_LOG_NAME_STEM=3_report
	cp $< $@

slice-abstract: $(TOP_STAMPS)/abstract.done
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done

# Constraints and taps of the placed top
top-early: $(TOP_STAMPS)/place.done
	signoff run signoff/nrc_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_BUILD)/early

top-clean:
	rm -rf $(TOP_BUILD)
