# Top flow settings

export NRC_ROOT
export DESIGN_NAME = nrc_top
export DESIGN_NICKNAME = nrc_top
export PLATFORM = asap7

# Synthesis, as for the slice
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(NRC_ROOT)/flow/nrc_top/flow.sdc
export NRC_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 941
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(NRC_ROOT)/flow/scripts/top_keep.tcl

# The slice is a hardened block, seen through its abstract. Its Liberty also makes it a black
# box in synthesis, so none of its RTL is mapped here.
export NRC_ABSTRACT_DIR ?= $(NRC_ROOT)/build/nrc_top/abstract
export ADDITIONAL_LEFS = $(NRC_ABSTRACT_DIR)/nrc_slice.lef
export ADDITIONAL_LIBS = $(NRC_ABSTRACT_DIR)/nrc_slice_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(NRC_ABSTRACT_DIR)/nrc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(NRC_ABSTRACT_DIR)/nrc_slice_fast.lib

# Floorplan
export TOP_UTILIZATION = 0.50
export TOP_GROWTH = 1.20
export TOP_CHANNEL_MIN = 8.0
export TOP_CHANNEL_MAX = 12.0
export TOP_STRAP_PITCH = 10.8
# Each strip is at least 21.6 um high, for its wires. In the placement of run top-r9, 315 nets
# lay wholly in the 10.8 um north strip where it crossed x = 430 um, and 313 in the south strip,
# with about 100 more passing in from the slices' pins. A 10.8 um strip gives 225 M4 and 168 M6
# tracks, 295 after the router's adjustment of 0.25, and M2 goes mostly to the cells' pins, so
# global route overflowed there (run top-r8). At 21.6 um the same wires take about 60% of the
# tracks.
export TOP_STRIP_MIN = 21.6
# The north strip is taller. Every wire between it and the east column passes the 21.6 um
# window where the strip meets the column, since the slices block M2 to M6 below: the four
# northern result links, the north-east slice's results and the status to the register file.
# Global route of run top-r10f left 567 overflow, all of it in that window (517 on M6), and its
# 30 extra iterations pushed other nets round the slices, to -2,290 ps on the global routes.
# At 32.4 um the window has half as many tracks again.
export TOP_NORTH_STRIP_MIN = 32.4
export PRE_FLOORPLAN_TCL = $(NRC_ROOT)/flow/scripts/top_outline.tcl
export FOOTPRINT_TCL = $(NRC_ROOT)/flow/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(NRC_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
# Rows stop 1.35 um from a slice, one row more than the grid's halo of 1.08 um. The halo cuts the
# M5 straps, and a row half inside it had its rail fed only from the slice's corners (40 mV on
# VSS under slice 6 in run top-r12a).
export MACRO_ROWS_HALO_Y = 1.35
export MACRO_PLACEMENT_TCL = $(NRC_ROOT)/flow/scripts/top_fences.tcl
export PDN_TCL = $(NRC_ROOT)/flow/scripts/top_pdn.tcl

# Routing layers, with M8 and M9 left to the power grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement. Timing-driven global placement stops in its first kept repair with RSZ-2008
# (wire step options empty) on a sample input buffer, so the placement is driven by wire length,
# and timing is repaired after it. Routability is left out, because the slices' obstructions
# overflow three quarters of the routing tiles whatever the cells do.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.60
# Register stages that top_stages.tcl places along their paths. The slices' BIST flag registers
# are among them: left by wire length at the far end, slice 4's flag crossed the die after the
# slice's 498 ps from clock pin to output (-304.7 ps on the global routes of run top-r11b).
export TOP_STAGE_PATTERN = ^(g_slice.*\.(far|near)_|merge_(frame_end|end_parity|slot)_|(ingress|detect)_rst_q|g_link.*link_rst_q|slice_(rst_n|mbist_en|mbist_fail)_q)
export POST_GLOBAL_PLACE_TCL = $(NRC_ROOT)/flow/scripts/top_stages.tcl
export PRE_DETAIL_PLACE_TCL = $(NRC_ROOT)/flow/scripts/top_fence_members.tcl
# Cells that global placement leaves over a slice must travel past it to a row, up to 216 um.
# The flow hands DETAIL_PLACEMENT_ARGS to the placement stage only, so the top's own scripts
# legalize with TOP_DETAIL_PLACEMENT_ARGS, which reaches every stage (run top-r10f stopped in its
# global route stage on the missing variable).
export TOP_DETAIL_PLACEMENT_ARGS = -max_displacement {4000 800}
export DETAIL_PLACEMENT_ARGS = $(TOP_DETAIL_PLACEMENT_ARGS)
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Clock trees in LVT, built by the top's own stage script (top_cts.tcl), which also repairs
# timing with the constraints read again
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Global route, with the repair legalized under the top's placement arguments and fences
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(NRC_ROOT)/flow/scripts/top_grt.tcl

# The slices' layout, merged into the top's GDS in place of their abstract
export ADDITIONAL_GDS = $(NRC_SLICE_GDS)

# Final report, with resistance on the power-only layers
export PRE_FINAL_REPORT_TCL = $(NRC_ROOT)/flow/scripts/top_layer_rc.tcl
