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

# The slice enters the top through its views. SLICE_ABSTRACT_STAGE = final (the default) takes
# the views of the routed slice (slice-views). The stages place and floorplan cut an abstract
# from the placed slice or its floorplan instead, which lets the top's synthesis and early
# sign-off run before the slice is routed, as in CI.
SLICE_ABSTRACT_STAGE ?= final
SLICE_ABSTRACT_ODB = $(if $(filter floorplan,$(SLICE_ABSTRACT_STAGE)),$(SLICE_RESULTS)/2_floorplan.odb,$(SLICE_RESULTS)/3_place.odb)
TOP_VIEWS = $(if $(filter final,$(SLICE_ABSTRACT_STAGE)),$(SLICE_VIEWS),$(TOP_ABSTRACT))
NRC_SLICE_GDS = $(SLICE_RESULTS)/6_final.gds

TOP_DONT_USE = $(SLICE_DONT_USE)

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(NRC_ROOT)/flow/nrc_top/config.mk \
	NRC_ROOT=$(NRC_ROOT) \
	NRC_ABSTRACT_DIR=$(TOP_VIEWS) \
	NRC_SLICE_GDS=$(NRC_SLICE_GDS) \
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

ABSTRACT_INPUTS = $(if $(filter final,$(SLICE_ABSTRACT_STAGE)), \
	$(SLICE_VIEWS)/nrc_slice.lef $(SLICE_VIEWS)/nrc_slice_slow.lib $(SLICE_VIEWS)/nrc_slice_fast.lib \
	$(SLICE_VIEWS)/nrc_slice_typical.lib, \
	$(SLICE_ABSTRACT_ODB) \
	$(NRC_ROOT)/constraints/nrc_slice.func.sdc \
	$(NRC_ROOT)/flow/nrc_top/abstract.mk \
	$(NRC_ROOT)/flow/scripts/slice_abstract.tcl)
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
	$(NRC_ROOT)/flow/scripts/top_loose.tcl \
	$(NRC_ROOT)/flow/scripts/top_strips.tcl \
	$(NRC_ROOT)/flow/scripts/top_scan.tcl \
	$(NRC_ROOT)/flow/scripts/top_fence_members.tcl \
	$(NRC_ROOT)/flow/scripts/top_repair.tcl \
	$(NRC_ROOT)/flow/scripts/top_report.tcl \
	$(NRC_ROOT)/flow/scripts/top_picture.py
TOP_CTS_INPUTS = $(TOP_STAMPS)/place.sum \
	$(NRC_ROOT)/flow/scripts/top_cts.tcl \
	$(NRC_ROOT)/flow/scripts/top_slice_clocks.tcl
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/cts.sum \
	$(NRC_ROOT)/flow/scripts/top_grt_pre.tcl \
	$(NRC_ROOT)/flow/scripts/top_grt.tcl \
	$(NRC_ROOT)/flow/scripts/top_balance.tcl \
	$(NRC_ROOT)/flow/scripts/top_clock_balance.tcl \
	$(NRC_ROOT)/flow/scripts/top_slice_clocks.tcl
TOP_ECO_INPUTS = $(TOP_STAMPS)/route.sum \
	$(NRC_ROOT)/flow/scripts/top_grt_pre.tcl \
	$(NRC_ROOT)/flow/scripts/top_eco.tcl \
	$(NRC_ROOT)/flow/scripts/top_eco_lib.tcl \
	$(NRC_ROOT)/flow/scripts/top_eco_extract.tcl \
	$(NRC_ROOT)/flow/scripts/top_eco_skew.tcl \
	$(NRC_ROOT)/flow/scripts/top_eco_repeat.tcl \
	$(NRC_ROOT)/flow/scripts/top_eco_route.tcl \
	$(NRC_ROOT)/flow/scripts/top_eco_retry.sh \
	$(NRC_ROOT)/flow/scripts/top_eco_skew.py \
	$(NRC_ROOT)/flow/scripts/top_eco_port.tcl \
	$(NRC_ROOT)/flow/scripts/top_eco_slew.tcl \
	$(NRC_ROOT)/flow/scripts/top_clock_balance.tcl \
	$(NRC_ROOT)/flow/scripts/top_slice_clocks.tcl \
	$(NRC_ROOT)/flow/scripts/top_fence_members.tcl \
	$(NRC_ROOT)/flow/scripts/top_strips.tcl
TOP_FINAL_INPUTS = $(TOP_STAMPS)/$(TOP_BEFORE_FINAL).sum \
	$(NRC_SLICE_GDS) \
	$(NRC_ROOT)/flow/scripts/top_layer_rc.tcl \
	$(NRC_ROOT)/flow/scripts/top_final.tcl

# Write the checksum of a stage's inputs, and touch the file only when it changes
define top_checksum
	@mkdir -p $(TOP_STAMPS)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: $(notdir $@) changed"; fi
endef

.PHONY: slice-abstract top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-early top-clean

$(TOP_STAMPS)/abstract.sum: nrc-flow-force $(TOP_SLICE_PREREQ)
	$(call top_checksum,$(ABSTRACT_INPUTS),$(subst NUM_CORES=$(TOP_THREADS),,$(ABSTRACT_ORFS)))

$(TOP_STAMPS)/synth.sum: $(TOP_STAMPS)/abstract.sum nrc-flow-force
	$(call top_checksum,$(TOP_SYNTH_INPUTS),$(subst NUM_CORES=$(TOP_THREADS),,$(TOP_ORFS)))

$(TOP_STAMPS)/floorplan.sum: $(TOP_STAMPS)/synth.sum nrc-flow-force
	$(call top_checksum,$(TOP_FLOORPLAN_INPUTS),$(subst NUM_CORES=$(TOP_THREADS),,$(TOP_ORFS)))

$(TOP_STAMPS)/place.sum: $(TOP_STAMPS)/floorplan.sum nrc-flow-force
	$(call top_checksum,$(TOP_PLACE_INPUTS),$(subst NUM_CORES=$(TOP_THREADS),,$(TOP_ORFS)))

$(TOP_STAMPS)/cts.sum: $(TOP_STAMPS)/place.sum nrc-flow-force
	$(call top_checksum,$(TOP_CTS_INPUTS),$(subst NUM_CORES=$(TOP_THREADS),,$(TOP_ORFS)) $(TOP_CTS_SETTINGS))

$(TOP_STAMPS)/route.sum: $(TOP_STAMPS)/cts.sum nrc-flow-force
	$(call top_checksum,$(TOP_ROUTE_INPUTS),$(subst NUM_CORES=$(TOP_THREADS),,$(TOP_ORFS)) $(TOP_CTS_SETTINGS) $(TOP_GRT_SETTINGS))

$(TOP_STAMPS)/eco.sum: $(TOP_STAMPS)/route.sum nrc-flow-force
	$(call top_checksum,$(TOP_ECO_INPUTS),$(subst NUM_CORES=$(TOP_THREADS),,$(TOP_ORFS)) $(TOP_ECO_SETTINGS))

# The timing ECO stands between routing and the final stage (TOP_ECO=1). On the routed wires,
# extracted in sessions of their own, it swaps the cells of the paths within
# TOP_ECO_SETUP_MARGIN ps of failing setup at SS to SLVT (TOP_ECO_VT_PASSES passes; same
# footprint and pins, so no wire moves), repairs hold with a margin of TOP_ECO_HOLD_MARGIN ps
# (TOP_ECO_HOLD=1), and routes only the nets that it changed (top_eco.tcl). An earlier form
# routed every net again, which undid its repair on run top-r12a. With the ECO, the stages after
# it load the SLVT libraries too.
# The skew step (TOP_ECO_SKEW=1, top_eco_skew.tcl) comes first: it swaps as above, then moves
# the clock groups at the ends of the failing hold paths by adding chain buffers in front of
# the early ones and taking the balancing's chain buffers out of the late ones, as far as the
# setup paths allow down to TOP_ECO_SKEW_SETUP_MARGIN ps at SS (the swap after it takes that
# back), and routes the changed clock nets; the swap and the hold repair then start from its
# database and its extraction. Without it, the hold repair on run top-r16's layout took 4,392
# buffers, whose route stalled above 2,000 violations in one corner (run top-r16h); with it,
# 479 buffers that routed clean (run top-r16k, runs/2026-12-27-top-skew.rst).
# With hold repair, a second pass on the repaired and extracted database takes hold buffers
# out of the paths that then fail setup where hold allows, sizes what is left, and repairs hold
# again at TOP_ECO_HOLD_MARGIN_2 ps, and a third swaps to SLVT alone on its extraction. Run
# top-r16k took four passes while the stage took this form (its record says which did what);
# the recipe as it stands has not been run end to end.
# The skew step can also give each clock net whose register or slice pins read over
# TOP_ECO_CLOCK_SLEW_PS at SS a buffer at the middle of those loads (TOP_ECO_CLOCK_REPEAT=1),
# unseen by its solver. It is off: the repeater session below does the same before the
# extraction that the skew step reads, so that the solver sees the repeaters' wires.
# The repeater session (TOP_ECO_REPEAT_SESSION=1, top_eco_repeat.tcl) runs first. It gives each
# clock net whose register or slice clock pins read over TOP_ECO_CLOCK_SLEW_PS at SS a repeater
# at the middle of those loads, and each signal net with a load over TOP_ECO_DATA_SLEW_PS a
# chain of buffers along the corridors round the slices, one every TOP_ECO_DATA_REPEAT_UM um
# (TOP_ECO_DATA_REPEAT=1). On layout top-r16m4 it put in 10 clock and 353 data repeaters,
# routed clean in 2,781 s with no DRT-1231 stop, and after the skew step and three passes
# sign-off read clock slew within 60 ps at TT and 110 pins over 0.32 ns at SS, from 20 pins
# and 428 (run top-r16q, runs/2026-12-28-top-r16q.rst). It also buffers the tree's inner nets
# (trunks) where a buffer's input reads over TOP_ECO_CLOCK_BUFFER_SLEW_PS at SS: a repeater of
# the driver's own cell half way along the path of corridors round the slices from the driver
# to those loads, taking over every load of the net over three quarters of that limit (run
# top-r17, runs/2026-12-29-top-r17.rst). On layout top-r16p eight trunks
# read 0.32 to 0.82 ns at chain heads, leaf buffers and slice clock buffers, most a long-wire
# buffer in the north strip driving loads some 180 um south over 47 to 76 fF of wire round
# the slices. Such a repeater moves its whole subtree, so the skew step after it runs again
# (an earlier form, with the repeater at the loads' middle and so at the far end of the same
# wire, read hold -435.1 ps at FF, run top-r16m, attempt b). Set the limit to 1e9 for no
# repeater on the trunks.
# The setup-repair pass can size drivers up for slew first (TOP_ECO_SLEW=1, on): on run
# top-r16m its route stopped with DRT-1231 and routed clean when run again without that pin's
# wire; on run top-r16q it sized 33 drivers (139 to 98 pins over the limit in its own view) and
# its route reached 0 violations without a stop.
# The port step (TOP_ECO_PORT=1, top_eco_port.tcl) comes after the passes, and a hold, setup
# and slew pass on its extraction after it. For each port register of clk outside
# TOP_ECO_PORT_SKEW ps of the clock's mean arrival at SS or FF it changes the chain of the
# register's group: chain buffers out, chain buffers swapped to SLVT, LVT ones added, chosen so
# that the group's port registers come nearest the mean at both corners (a chain buffer moves a
# register about twice as far at SS as at FF; a swap to SLVT takes little off at FF). On layout
# top-r16q3's database (run top-r16p) it changed four groups (2 chain buffers out, 58 swapped,
# 11 added; 15 nets routed again, 0 violations). A probe with the func constraints on the
# extraction after it read the scan chain end at scan_out[1] +34.4 ps at FF (from +57.9 ps)
# and mbist_done -40.4 ps (from -53.7 ps), with hold -6.7 ps at FF on 11 endpoints for the
# pass after it to repair. With TOP_ECO_PORT_PASSES=2 (the default) a second hold and setup
# pass follows on that pass's extraction, at the second pass's hold margin and without slew
# sizing: on run top-r19 the pass after the port step read hold -1.8 ps at FF on 8 endpoints on
# its extraction (+10.0 ps in its own view), and a second pass with slew sizing sized up a
# clock trunk's buffer (max_length6081, BUFx12f to BUFx24), whose rerouted net put the
# u_merge and u_rle registers' clock about 40 ps later at FF than the pass had estimated: hold
# -41.4 ps at FF on 376 endpoints on its extraction, from +5.0 ps in its own view.
# The slew step (TOP_ECO_SLEW_REPEAT=1, top_eco_slew.tcl) comes last, on the second pass's
# extraction, and a hold and setup pass on its own extraction after it (5_4_eco6, as the second
# pass). It gives each data net with a pin over the Liberty's slew limit at SS one repeater
# (TOP_ECO_SLEW_REPEATER_CELL) half way along the corridor path to its failing loads more than
# TOP_ECO_SLEW_NEAR_UM um from the driver, which alone move to it. On run top-r19's final
# layout sign-off read 19 such pins on 15 nets: wires of 150 to 240 um whose own resistance set
# the slew behind drivers up to BUFx24, and flip-flop outputs with one load 60 um away. A clock
# net's repeater (TOP_ECO_SLEW_CLOCK=1) stands at TOP_ECO_SLEW_CLOCK_FRACTION of the path, so
# that its subtree's arrival moves little (top_eco_slew.tcl says why).
# Each session that routes runs under top_eco_retry.sh: where the detailed router stops with
# DRT-1231 (a pin without an access point in one of its windows, top_eco_route.tcl) or ends with
# violations, the step's database before the route is routed again in a session of its own with
# the wires taken off that pin's net or the nets that the violation report names; where the
# violations stay on those nets, once more with the wires taken off every signal net and the
# global route's guides kept.
TOP_ECO_RETRY = $(NRC_ROOT)/flow/scripts/top_eco_retry.sh
TOP_ECO ?= 1
TOP_ECO_SKEW ?= 1
TOP_ECO_SKEW_SETUP_MARGIN ?= -20
TOP_ECO_SKEW_HOLD_MARGIN ?= 10
TOP_ECO_SKEW_MAX_ADD ?= 12
TOP_ECO_SKEW_SLICE_HOLD_MARGIN ?= 20
TOP_ECO_SKEW_PORT_SKEW ?= 38
TOP_ECO_SKEW_PORT_WEIGHT ?= 100
TOP_ECO_CLOCK_REPEAT ?= 0
TOP_ECO_CLOCK_SLEW_PS ?= 70
TOP_ECO_CLOCK_REPEATER_CELL ?= BUFx4_ASAP7_75t_L
TOP_ECO_CLOCK_BUFFER_SLEW_PS ?= 320
TOP_ECO_REPEAT_SESSION ?= 1
TOP_ECO_DATA_REPEAT ?= 1
TOP_ECO_DATA_SLEW_PS ?= 320
TOP_ECO_DATA_REPEAT_UM ?= 60
TOP_ECO_DATA_REPEATER_CELL ?= BUFx4_ASAP7_75t_L
TOP_ECO_SLEW ?= 1
TOP_ECO_PORT ?= 1
TOP_ECO_PORT_SKEW ?= 35
TOP_ECO_PORT_SETUP_MARGIN ?= 5
TOP_ECO_PORT_MAX_ADD ?= 8
TOP_ECO_PORT_MIN_GAIN ?= 2
TOP_ECO_PORT_PASSES ?= 2
TOP_ECO_SLEW_REPEAT ?= 1
TOP_ECO_SLEW_NEAR_UM ?= 30
TOP_ECO_SLEW_REPEATER_CELL ?= BUFx12f_ASAP7_75t_L
TOP_ECO_SLEW_CLOCK ?= 1
TOP_ECO_SLEW_CLOCK_FRACTION ?= 0.9
ifeq ($(TOP_ECO_REPEAT_SESSION),1)
TOP_ECO_SKEW_INPUT = NRC_ECO_INPUT=5_4_repeat.odb NRC_ECO_INPUT_LABEL=repeat
endif
TOP_ECO_HOLD ?= 1
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_VT_PASSES ?= 4
TOP_ECO_HOLD_MARGIN ?= 10
TOP_ECO_HOLD_MARGIN_2 ?= 5
TOP_ECO_BUFFER_PERCENT ?= 25
TOP_VT_SETTINGS = $(if $(filter 1,$(TOP_ECO)),ASAP7_USE_VT="LVT RVT SLVT")
TOP_ECO_SETTINGS = TOP_ECO_HOLD=$(TOP_ECO_HOLD) \
	TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_VT_PASSES=$(TOP_ECO_VT_PASSES) \
	TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_ECO_BUFFER_PERCENT=$(TOP_ECO_BUFFER_PERCENT) \
	TOP_ECO_HOLD_MARGIN_2=$(TOP_ECO_HOLD_MARGIN_2) \
	TOP_ECO_SKEW=$(TOP_ECO_SKEW) TOP_ECO_SKEW_SETUP_MARGIN=$(TOP_ECO_SKEW_SETUP_MARGIN) \
	TOP_ECO_SKEW_HOLD_MARGIN=$(TOP_ECO_SKEW_HOLD_MARGIN) TOP_ECO_SKEW_MAX_ADD=$(TOP_ECO_SKEW_MAX_ADD) \
	TOP_ECO_SKEW_SLICE_HOLD_MARGIN=$(TOP_ECO_SKEW_SLICE_HOLD_MARGIN) \
	TOP_ECO_SKEW_PORT_SKEW=$(TOP_ECO_SKEW_PORT_SKEW) TOP_ECO_SKEW_PORT_WEIGHT=$(TOP_ECO_SKEW_PORT_WEIGHT) \
	TOP_ECO_CLOCK_REPEAT=$(TOP_ECO_CLOCK_REPEAT) TOP_ECO_CLOCK_SLEW_PS=$(TOP_ECO_CLOCK_SLEW_PS) \
	TOP_ECO_CLOCK_REPEATER_CELL=$(TOP_ECO_CLOCK_REPEATER_CELL) \
	TOP_ECO_CLOCK_BUFFER_SLEW_PS=$(TOP_ECO_CLOCK_BUFFER_SLEW_PS) \
	TOP_ECO_REPEAT_SESSION=$(TOP_ECO_REPEAT_SESSION) TOP_ECO_DATA_REPEAT=$(TOP_ECO_DATA_REPEAT) TOP_ECO_DATA_SLEW_PS=$(TOP_ECO_DATA_SLEW_PS) \
	TOP_ECO_DATA_REPEAT_UM=$(TOP_ECO_DATA_REPEAT_UM) TOP_ECO_DATA_REPEATER_CELL=$(TOP_ECO_DATA_REPEATER_CELL) \
	TOP_ECO_PORT=$(TOP_ECO_PORT) TOP_ECO_PORT_SKEW=$(TOP_ECO_PORT_SKEW) \
	TOP_ECO_PORT_SETUP_MARGIN=$(TOP_ECO_PORT_SETUP_MARGIN) TOP_ECO_PORT_MAX_ADD=$(TOP_ECO_PORT_MAX_ADD) \
	TOP_ECO_PORT_MIN_GAIN=$(TOP_ECO_PORT_MIN_GAIN) TOP_ECO_PORT_PASSES=$(TOP_ECO_PORT_PASSES) \
	TOP_ECO_SLEW_REPEAT=$(TOP_ECO_SLEW_REPEAT) TOP_ECO_SLEW_NEAR_UM=$(TOP_ECO_SLEW_NEAR_UM) \
	TOP_ECO_SLEW_REPEATER_CELL=$(TOP_ECO_SLEW_REPEATER_CELL) TOP_ECO_SLEW_CLOCK=$(TOP_ECO_SLEW_CLOCK) \
	TOP_ECO_SLEW_CLOCK_FRACTION=$(TOP_ECO_SLEW_CLOCK_FRACTION) \
	TOP_CLOCK_BALANCE_CELL=$(TOP_CLOCK_BALANCE_CELL) \
	TOP_CLOCK_BALANCE_DRIVE_CELL=$(TOP_CLOCK_BALANCE_DRIVE_CELL) \
	ASAP7_USE_VT="LVT RVT SLVT"
TOP_BEFORE_FINAL = $(if $(filter 1,$(TOP_ECO)),eco,route)

$(TOP_STAMPS)/final.sum: $(TOP_STAMPS)/$(TOP_BEFORE_FINAL).sum nrc-flow-force
	$(call top_checksum,$(TOP_FINAL_INPUTS),$(subst NUM_CORES=$(TOP_THREADS),,$(TOP_ORFS)) $(TOP_VT_SETTINGS))

# The slice's views. From the routed slice they are slice-views, written one session a corner.
# The abstract of the placed slice or its floorplan is written here the same way. The flow reads
# the slow and fast views, and sign-off also wants the typical one. The checksums cover the
# views or the slice database, so a new slice renews the top. Set TOP_SLICE_PREREQ empty on the
# command line to take the slice as it stands, without bringing the slice flow up to date.
ifeq ($(SLICE_ABSTRACT_STAGE),final)
TOP_SLICE_PREREQ ?= $(SLICE_STAMPS)/views.done
else
TOP_SLICE_PREREQ ?= $(SLICE_STAMPS)/$(SLICE_ABSTRACT_STAGE).done
endif
$(TOP_STAMPS)/abstract.done: $(TOP_STAMPS)/abstract.sum | $(TOP_SLICE_PREREQ)
ifeq ($(SLICE_ABSTRACT_STAGE),final)
	@echo "flow: slice views from $(SLICE_VIEWS)"
else
	@echo "flow: slice abstract from $(SLICE_ABSTRACT_ODB)"
	test -s $(SLICE_ABSTRACT_ODB)
	rm -f $(TOP_ABSTRACT)/nrc_slice*.lib $(TOP_ABSTRACT)/nrc_slice.lef
	$(ABSTRACT_ORFS) run NRC_ABSTRACT_CORNER=slow RUN_LOG_NAME_STEM=abstract_slow
	$(ABSTRACT_ORFS) run NRC_ABSTRACT_CORNER=fast RUN_LOG_NAME_STEM=abstract_fast
	$(ABSTRACT_ORFS) run NRC_ABSTRACT_CORNER=typical RUN_LOG_NAME_STEM=abstract_typical
endif
	test -s $(TOP_VIEWS)/nrc_slice.lef
	test -s $(TOP_VIEWS)/nrc_slice_slow.lib
	test -s $(TOP_VIEWS)/nrc_slice_fast.lib
	test -s $(TOP_VIEWS)/nrc_slice_typical.lib
	cp $< $@

# Synthesis with the slice as a black box, then the top's own cell count
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sum | $(TOP_STAMPS)/abstract.done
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
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sum | $(TOP_STAMPS)/synth.done
	@echo "flow: top floorplan"
	$(TOP_ORFS) do-floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_def.tcl RUN_LOG_NAME_STEM=2_5_def \
		NRC_DEF_IN=$(TOP_RESULTS)/2_floorplan.odb NRC_DEF_OUT=$(TOP_RESULTS)/2_floorplan.def
	python3 $(NRC_ROOT)/scripts/bump_map.py --def $(TOP_RESULTS)/2_floorplan.def --out $(TOP_BUILD)/bumps
	cp $< $@

# Placement, scan stitching, setup repair on the legal placement, and the placed timing at
# the slow corner
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sum | $(TOP_STAMPS)/floorplan.done
	@echo "flow: top placement"
	$(TOP_ORFS) do-place
	@echo "flow: top setup repair after placement"
	rm -f $(TOP_RESULTS)/3_6_place_repaired.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_repair.tcl RUN_LOG_NAME_STEM=3_6_repair
	test -s $(TOP_RESULTS)/3_6_place_repaired.odb
	cp $(TOP_RESULTS)/3_6_place_repaired.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_report.tcl RUN_LOG_NAME_STEM=3_report
	cp $< $@

# Settings of the stages after placement. They stand here rather than in config.mk, whose
# checksum starts the flow again from synthesis. The slices' clock pins are hung on the register
# tree once it is built, and a buffered clock wire is costed at TOP_CLOCK_PS_PER_UM at SS, as the
# first such tree measured. The hold margin is smaller than the slice's, because the top's tree
# spreads wider and every hold buffer counts against the top's cell ceiling.
TOP_CLOCK_PS_PER_UM ?= 0.62
TOP_HOLD_MARGIN ?= 5
TOP_CTS_SETTINGS = TOP_CLOCK_PS_PER_UM=$(TOP_CLOCK_PS_PER_UM) HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN) \
	TOP_CLOCK_BALANCE=$(TOP_CLOCK_BALANCE)

# Clock trees and timing repair, by the top's own stage script
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sum | $(TOP_STAMPS)/place.done
	@echo "flow: top clock trees and timing repair"
	rm -f $(TOP_RESULTS)/4_1_cts.odb $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) $(TOP_CTS_SETTINGS) run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	test -s $(TOP_RESULTS)/4_1_cts.odb
	cp $(TOP_RESULTS)/4_1_cts.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_RESULTS)/4_1_cts.sdc
	cp $< $@

# Global route with repair, which is where a floorplan is judged, then detailed route and
# filler cells. FastRoute leaves a few hundred overflow on the top after its 30 extra iterations
# and then starts them again without a clock net's non-default rule, round after round (runs
# top-r10d and top-r10f), so the top allows congestion and leaves the rest to the detailed
# router, whose violations are counted at the end of routing. The kit has no antenna rules, and
# the stage skips the antenna step, after which the parasitics estimate found no global routes
# (EST-0005, run top-r10f).
# Clock latency balancing on the global routes (top_clock_balance.tcl): the delay buffers of
# the tree builder go, and every early group of registers of clk (behind a leaf buffer or a
# clock gate, or a slice) takes a chain of TOP_CLOCK_BALANCE_CELL until its mean arrival comes
# within TOP_CLOCK_BALANCE_TOLERANCE ps of the TOP_CLOCK_BALANCE_PERCENTILE of all groups' at SS
# (TOP_CLOCK_BALANCE_FF_WEIGHT above 0 fits the chains to FF's percentile too; at 1, run
# top-r16 attempt a, it left skew at both corners, so it is 0). The first pass takes
# TOP_CLOCK_BALANCE_BUFFER_PS (and _BUFFER_FF_PS) for one buffer, on the high side, and the later
# passes the delays measured in the one before. The chains are LVT: balanced at SS with RVT
# chains, run top-r15a spread its groups 155 ps (10% to 90%) at FF, since an RVT BUFx2 falls to
# 0.455 of its SS delay at FF, an LVT one to 0.509 (kit tables, chained BUFx2 at 15 ps input
# slew), and the tree's wire-heavy branches to about 0.6.
TOP_CLOCK_BALANCE ?= 1
TOP_CLOCK_BALANCE_CELL ?= BUFx2_ASAP7_75t_L
TOP_CLOCK_BALANCE_TOLERANCE ?= 10
TOP_CLOCK_BALANCE_PERCENTILE ?= 95
TOP_CLOCK_BALANCE_BUFFER_PS ?= 22
TOP_CLOCK_BALANCE_BUFFER_FF_PS ?= 11
TOP_CLOCK_BALANCE_FF_WEIGHT ?= 0
# A slice's chain ends in a strong buffer, which drives the long wire to the slice's clock pin
# (top_clock_balance.tcl says why).
TOP_CLOCK_BALANCE_DRIVE_CELL ?= BUFx8_ASAP7_75t_L
TOP_GRT_SETTINGS = TOP_CLOCK_BALANCE=$(TOP_CLOCK_BALANCE) TOP_CLOCK_BALANCE_CELL=$(TOP_CLOCK_BALANCE_CELL) \
	TOP_CLOCK_BALANCE_TOLERANCE=$(TOP_CLOCK_BALANCE_TOLERANCE) \
	TOP_CLOCK_BALANCE_PERCENTILE=$(TOP_CLOCK_BALANCE_PERCENTILE) \
	TOP_CLOCK_BALANCE_BUFFER_PS=$(TOP_CLOCK_BALANCE_BUFFER_PS) \
	TOP_CLOCK_BALANCE_BUFFER_FF_PS=$(TOP_CLOCK_BALANCE_BUFFER_FF_PS) \
	TOP_CLOCK_BALANCE_DRIVE_CELL=$(TOP_CLOCK_BALANCE_DRIVE_CELL) \
	TOP_CLOCK_BALANCE_FF_WEIGHT=$(TOP_CLOCK_BALANCE_FF_WEIGHT)
TOP_GLOBAL_ROUTE_ARGS ?= -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/route.sum | $(TOP_STAMPS)/cts.done
	@echo "flow: top global route"
	rm -f $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/4_2_balance.odb $(TOP_RESULTS)/4_2_balance.sdc
	test -f $(TOP_RESULTS)/4_1_cts.sdc || cp $(TOP_RESULTS)/4_cts.sdc $(TOP_RESULTS)/4_1_cts.sdc
	cp $(TOP_RESULTS)/4_1_cts.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_RESULTS)/4_1_cts.sdc $(TOP_RESULTS)/4_cts.sdc
ifeq ($(TOP_CLOCK_BALANCE),1)
	$(TOP_ORFS) $(TOP_CTS_SETTINGS) $(TOP_GRT_SETTINGS) GLOBAL_ROUTE_ARGS="$(TOP_GLOBAL_ROUTE_ARGS)" \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_balance.tcl RUN_LOG_NAME_STEM=5_0_balance
	test -s $(TOP_RESULTS)/4_2_balance.odb
	test -s $(TOP_RESULTS)/4_2_balance.sdc
	cp $(TOP_RESULTS)/4_2_balance.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_RESULTS)/4_2_balance.sdc $(TOP_RESULTS)/4_cts.sdc
endif
	$(TOP_ORFS) $(TOP_CTS_SETTINGS) GLOBAL_ROUTE_ARGS="$(TOP_GLOBAL_ROUTE_ARGS)" \
		SKIP_ANTENNA_REPAIR=1 PRE_GLOBAL_ROUTE_TCL=$(NRC_ROOT)/flow/scripts/top_grt_pre.tcl do-grt
	test -s $(TOP_RESULTS)/5_1_grt.odb
	cp $< $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sum | $(TOP_STAMPS)/grt.done
	@echo "flow: top detailed route and fill"
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# Timing ECO on the routed top: extraction, SLVT swap and hold repair with the changed nets
# routed again, and extraction of the result, each in a session of its own. Its database takes
# the place of the routed one, so the final stage reads it unchanged, and the stage itself starts
# again from 5_3_fillcell.odb unless it is resumed.
# With TOP_ECO_RESUME=1 the stage keeps the databases and extractions of an earlier run of it
# that stopped, and runs only the steps whose output is missing (a step's SDC is written after
# its database, an extraction's SPEF at its end). Use it only on the same inputs.
TOP_ECO_RESUME ?= 0
eco_step = test -s $(TOP_RESULTS)/$(1) ||
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sum | $(TOP_STAMPS)/route.done
	@echo "flow: top timing ECO"
	$(if $(filter 1,$(TOP_ECO_RESUME)),true,rm -f) $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/5_4_eco_*.spef \
		$(TOP_RESULTS)/5_4_skew.odb $(TOP_RESULTS)/5_4_skew.sdc \
		$(TOP_RESULTS)/5_4_repeat.odb $(TOP_RESULTS)/5_4_repeat.sdc \
		$(TOP_RESULTS)/5_4_eco2.odb $(TOP_RESULTS)/5_4_eco2.sdc \
		$(TOP_RESULTS)/5_4_eco3.odb $(TOP_RESULTS)/5_4_eco3.sdc \
		$(TOP_RESULTS)/5_4_port.odb $(TOP_RESULTS)/5_4_port.sdc \
		$(TOP_RESULTS)/5_4_eco4.odb $(TOP_RESULTS)/5_4_eco4.sdc \
		$(TOP_RESULTS)/5_4_eco5.odb $(TOP_RESULTS)/5_4_eco5.sdc \
		$(TOP_RESULTS)/5_4_slew.odb $(TOP_RESULTS)/5_4_slew.sdc \
		$(TOP_RESULTS)/5_4_eco6.odb $(TOP_RESULTS)/5_4_eco6.sdc $(TOP_BUILD)/logs/eco_unroute_pins.txt
	$(call eco_step,5_4_eco_before.spef) $(TOP_ORFS) $(TOP_ECO_SETTINGS) NRC_ECO_DB=5_3_fillcell.odb NRC_ECO_LABEL=before \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before
ifeq ($(TOP_ECO_REPEAT_SESSION),1)
	$(call eco_step,5_4_repeat.sdc) $(TOP_ECO_RETRY) $(TOP_BUILD)/logs/5_4_eco_repeat.log 5_4_repeat $(TOP_ORFS) $(TOP_ECO_SETTINGS) \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco_repeat.tcl RUN_LOG_NAME_STEM=5_4_eco_repeat
	test -s $(TOP_RESULTS)/5_4_repeat.odb
	$(call eco_step,5_4_eco_repeat.spef) $(TOP_ORFS) $(TOP_ECO_SETTINGS) NRC_ECO_DB=5_4_repeat.odb NRC_ECO_LABEL=repeat \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_repeat_extract
endif
ifeq ($(TOP_ECO_SKEW),1)
	$(call eco_step,5_4_skew.sdc) $(TOP_ECO_RETRY) $(TOP_BUILD)/logs/5_4_eco_skew.log 5_4_skew $(TOP_ORFS) $(TOP_ECO_SETTINGS) $(TOP_ECO_SKEW_INPUT) \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco_skew.tcl RUN_LOG_NAME_STEM=5_4_eco_skew
	test -s $(TOP_RESULTS)/5_4_skew.odb
	$(call eco_step,5_4_eco_skew.spef) $(TOP_ORFS) $(TOP_ECO_SETTINGS) NRC_ECO_DB=5_4_skew.odb NRC_ECO_LABEL=skew \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_skew_extract
	$(call eco_step,5_4_eco.sdc) $(TOP_ECO_RETRY) $(TOP_BUILD)/logs/5_4_eco.log 5_4_eco $(TOP_ORFS) $(TOP_ECO_SETTINGS) NRC_ECO_INPUT=5_4_skew.odb NRC_ECO_INPUT_LABEL=skew \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
else
	$(call eco_step,5_4_eco.sdc) $(TOP_ECO_RETRY) $(TOP_BUILD)/logs/5_4_eco.log 5_4_eco $(TOP_ORFS) $(TOP_ECO_SETTINGS) \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
endif
	test -s $(TOP_RESULTS)/5_4_eco.odb
	$(call eco_step,5_4_eco_after.spef) $(TOP_ORFS) $(TOP_ECO_SETTINGS) NRC_ECO_DB=5_4_eco.odb NRC_ECO_LABEL=after \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after
ifeq ($(TOP_ECO_HOLD),1)
	$(call eco_step,5_4_eco2.sdc) $(TOP_ECO_RETRY) $(TOP_BUILD)/logs/5_4_eco2.log 5_4_eco2 $(TOP_ORFS) $(TOP_ECO_SETTINGS) TOP_ECO_SETUP_REPAIR=1 TOP_ECO_SLEW=$(TOP_ECO_SLEW) \
		TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN_2) \
		NRC_ECO_INPUT=5_4_eco.odb NRC_ECO_INPUT_LABEL=after NRC_ECO_OUTPUT=5_4_eco2 \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco2
	test -s $(TOP_RESULTS)/5_4_eco2.odb
	$(call eco_step,5_4_eco_after2.spef) $(TOP_ORFS) $(TOP_ECO_SETTINGS) NRC_ECO_DB=5_4_eco2.odb NRC_ECO_LABEL=after2 \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after2
	$(call eco_step,5_4_eco3.sdc) $(TOP_ECO_RETRY) $(TOP_BUILD)/logs/5_4_eco3.log 5_4_eco3 $(TOP_ORFS) $(TOP_ECO_SETTINGS) TOP_ECO_HOLD=0 \
		NRC_ECO_INPUT=5_4_eco2.odb NRC_ECO_INPUT_LABEL=after2 NRC_ECO_OUTPUT=5_4_eco3 \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco3
	test -s $(TOP_RESULTS)/5_4_eco3.odb
	$(call eco_step,5_4_eco_after3.spef) $(TOP_ORFS) $(TOP_ECO_SETTINGS) NRC_ECO_DB=5_4_eco3.odb NRC_ECO_LABEL=after3 \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after3
ifeq ($(TOP_ECO_PORT),1)
	$(call eco_step,5_4_port.sdc) $(TOP_ECO_RETRY) $(TOP_BUILD)/logs/5_4_eco_port.log 5_4_port $(TOP_ORFS) $(TOP_ECO_SETTINGS) \
		NRC_ECO_INPUT=5_4_eco3.odb NRC_ECO_INPUT_LABEL=after3 \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco_port.tcl RUN_LOG_NAME_STEM=5_4_eco_port
	test -s $(TOP_RESULTS)/5_4_port.odb
	$(call eco_step,5_4_eco_port.spef) $(TOP_ORFS) $(TOP_ECO_SETTINGS) NRC_ECO_DB=5_4_port.odb NRC_ECO_LABEL=port \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_port_extract
	$(call eco_step,5_4_eco4.sdc) $(TOP_ECO_RETRY) $(TOP_BUILD)/logs/5_4_eco4.log 5_4_eco4 $(TOP_ORFS) $(TOP_ECO_SETTINGS) TOP_ECO_SETUP_REPAIR=1 TOP_ECO_SLEW=$(TOP_ECO_SLEW) \
		NRC_ECO_INPUT=5_4_port.odb NRC_ECO_INPUT_LABEL=port NRC_ECO_OUTPUT=5_4_eco4 \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco4
	test -s $(TOP_RESULTS)/5_4_eco4.odb
	$(call eco_step,5_4_eco_after4.spef) $(TOP_ORFS) $(TOP_ECO_SETTINGS) NRC_ECO_DB=5_4_eco4.odb NRC_ECO_LABEL=after4 \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after4
ifeq ($(TOP_ECO_PORT_PASSES),2)
	$(call eco_step,5_4_eco5.sdc) $(TOP_ECO_RETRY) $(TOP_BUILD)/logs/5_4_eco5.log 5_4_eco5 $(TOP_ORFS) $(TOP_ECO_SETTINGS) TOP_ECO_SETUP_REPAIR=1 TOP_ECO_SLEW=0 \
		TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN_2) \
		NRC_ECO_INPUT=5_4_eco4.odb NRC_ECO_INPUT_LABEL=after4 NRC_ECO_OUTPUT=5_4_eco5 \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco5
	test -s $(TOP_RESULTS)/5_4_eco5.odb
	$(call eco_step,5_4_eco_after5.spef) $(TOP_ORFS) $(TOP_ECO_SETTINGS) NRC_ECO_DB=5_4_eco5.odb NRC_ECO_LABEL=after5 \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after5
ifeq ($(TOP_ECO_SLEW_REPEAT),1)
	$(call eco_step,5_4_slew.sdc) $(TOP_ECO_RETRY) $(TOP_BUILD)/logs/5_4_eco_slew.log 5_4_slew $(TOP_ORFS) $(TOP_ECO_SETTINGS) \
		NRC_ECO_INPUT=5_4_eco5.odb NRC_ECO_INPUT_LABEL=after5 \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco_slew
	test -s $(TOP_RESULTS)/5_4_slew.odb
	$(call eco_step,5_4_eco_slew.spef) $(TOP_ORFS) $(TOP_ECO_SETTINGS) NRC_ECO_DB=5_4_slew.odb NRC_ECO_LABEL=slew \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_slew_extract
	$(call eco_step,5_4_eco6.sdc) $(TOP_ECO_RETRY) $(TOP_BUILD)/logs/5_4_eco6.log 5_4_eco6 $(TOP_ORFS) $(TOP_ECO_SETTINGS) TOP_ECO_SETUP_REPAIR=1 TOP_ECO_SLEW=0 \
		TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN_2) \
		NRC_ECO_INPUT=5_4_slew.odb NRC_ECO_INPUT_LABEL=slew NRC_ECO_OUTPUT=5_4_eco6 \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco6
	test -s $(TOP_RESULTS)/5_4_eco6.odb
	$(call eco_step,5_4_eco_after6.spef) $(TOP_ORFS) $(TOP_ECO_SETTINGS) NRC_ECO_DB=5_4_eco6.odb NRC_ECO_LABEL=after6 \
		run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after6
	cp $(TOP_RESULTS)/5_4_eco6.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_eco6.sdc $(TOP_RESULTS)/5_route.sdc
else
	cp $(TOP_RESULTS)/5_4_eco5.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_eco5.sdc $(TOP_RESULTS)/5_route.sdc
endif
else
	cp $(TOP_RESULTS)/5_4_eco4.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_eco4.sdc $(TOP_RESULTS)/5_route.sdc
endif
else
	cp $(TOP_RESULTS)/5_4_eco3.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_eco3.sdc $(TOP_RESULTS)/5_route.sdc
endif
else
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/5_route.sdc
endif
	cp $< $@

# Final database, reports, GDS with the slices' layout merged in, and the top's report
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.sum | $(TOP_STAMPS)/$(TOP_BEFORE_FINAL).done
	@echo "flow: top final database and GDS"
	test -s $(NRC_SLICE_GDS)
	$(TOP_ORFS) $(TOP_VT_SETTINGS) do-finish
	$(TOP_ORFS) $(TOP_VT_SETTINGS) do-gds
	$(TOP_ORFS) $(TOP_VT_SETTINGS) run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/top_final.tcl RUN_LOG_NAME_STEM=top_final
	test -s $(TOP_BUILD)/reports/top_final.rpt
	test -s $(TOP_RESULTS)/6_final.odb
	test -s $(TOP_RESULTS)/6_final.gds
	cp $< $@

# Views of the routed top, one session a corner, for whoever places it next
TOP_VIEW_RUN = $(TOP_ORFS) $(TOP_VT_SETTINGS) run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/block_views.tcl \
	NRC_VIEW_DIR=$(TOP_BUILD)/views NRC_VIEW_SDC=$(NRC_ROOT)/constraints/nrc_top.func.sdc \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP_VIEWS)/nrc_slice_typical.lib'
.PHONY: top-views
top-views: $(TOP_STAMPS)/final.done
	rm -rf $(TOP_BUILD)/views
	$(TOP_VIEW_RUN) NRC_VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow
	$(TOP_VIEW_RUN) NRC_VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast
	$(TOP_VIEW_RUN) NRC_VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical
	test -s $(TOP_BUILD)/views/nrc_top.lef
	test -s $(TOP_BUILD)/views/nrc_top_typical.lib

# Hand-off: GDS, LEF, Liberty of each corner, netlist, SPEF and the constraints of every mode,
# for both levels
HANDOFF = $(NRC_ROOT)/build/handoff
.PHONY: handoff
handoff: slice-views top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/nrc_slice $(HANDOFF)/nrc_top
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/nrc_slice/nrc_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/nrc_slice/nrc_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/nrc_slice/nrc_slice.spef
	cp $(SLICE_VIEWS)/nrc_slice.lef $(SLICE_VIEWS)/nrc_slice_*.lib $(HANDOFF)/nrc_slice/
	cp $(NRC_ROOT)/constraints/nrc_slice.*.sdc $(HANDOFF)/nrc_slice/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/nrc_top/nrc_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/nrc_top/nrc_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/nrc_top/nrc_top.spef
	cp $(TOP_BUILD)/views/nrc_top.lef $(TOP_BUILD)/views/nrc_top_*.lib $(HANDOFF)/nrc_top/
	cp $(NRC_ROOT)/constraints/nrc_top.*.sdc $(HANDOFF)/nrc_top/
	ls -l $(HANDOFF)/nrc_slice $(HANDOFF)/nrc_top

# Run one stock ORFS target on the top as it stands, without stamps, while working
top-orfs-%:
	$(TOP_ORFS) $*

slice-abstract: $(TOP_STAMPS)/abstract.done
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-eco: $(TOP_STAMPS)/eco.done
top-final: $(TOP_STAMPS)/final.done

# IR sources of the top's sign-off, from the bump map of its floorplan. The file is committed,
# so this fails when the floorplan has moved the bumps or the straps under them.
.PHONY: top-scan-enable
# Scan enable and test mode timed in the shift mode, on the final top
top-scan-enable: $(TOP_STAMPS)/final.done
	$(TOP_ORFS) run RUN_SCRIPT=$(NRC_ROOT)/flow/scripts/scan_enable_check.tcl \
		NRC_CHECK_ODB=$(TOP_RESULTS)/6_final.odb NRC_SHIFT_SDC=$(NRC_ROOT)/constraints/nrc_top.shift.sdc

.PHONY: top-bumps
top-bumps: $(TOP_STAMPS)/floorplan.done
	cp $(TOP_BUILD)/bumps/bump_sources.toml signoff/nrc_top.bumps.toml
	git diff --exit-code signoff/nrc_top.bumps.toml

# Constraints and taps of the placed top
top-early: $(TOP_STAMPS)/place.done
	signoff run signoff/nrc_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_BUILD)/early

top-clean:
	rm -rf $(TOP_BUILD)
