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
export PRE_FLOORPLAN_TCL = $(NRC_ROOT)/flow/scripts/top_outline.tcl
export FOOTPRINT_TCL = $(NRC_ROOT)/flow/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(NRC_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(NRC_ROOT)/flow/scripts/top_pdn.tcl

# Routing layers, with M8 and M9 left to the power grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(NRC_ROOT)/flow/scripts/top_scan.tcl
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Final report, with resistance on the power-only layers
export PRE_FINAL_REPORT_TCL = $(NRC_ROOT)/flow/scripts/top_layer_rc.tcl
