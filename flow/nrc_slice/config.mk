# Slice flow settings

export NRC_ROOT
export DESIGN_NAME = nrc_slice
export DESIGN_NICKNAME = nrc_slice
export PLATFORM = asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(NRC_ROOT)/flow/nrc_slice/flow.sdc
export NRC_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 941
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# The stock adder map leaves the lane arithmetic short of the clock at SS, so the adders go
# through ABC's speed script too. The area script (ABC_AREA, which also maps for delay) gave
# 35% more cells, 56,800 against 42,100, which is over the slice's cell ceiling.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Macros and timing corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_256x32.lib \
                         $(LIB_DIR)/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export SLICE_UTILIZATION = 0.53
# Cell growth from the scan netlist to the routed layout, as measured on run slice-r2 (9%)
export SLICE_GROWTH = 1.09
export SLICE_ASPECT = 2.0
export SLICE_BANK_CHANNEL = 16.0
export PRE_FLOORPLAN_TCL = $(NRC_ROOT)/flow/scripts/slice_outline.tcl
export FOOTPRINT_TCL = $(NRC_ROOT)/flow/scripts/slice_pins.tcl
export POST_FLOORPLAN_TCL = $(NRC_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(NRC_ROOT)/flow/scripts/slice_macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(NRC_ROOT)/flow/scripts/slice_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(NRC_ROOT)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(NRC_ROOT)/flow/scripts/slice_connect.tcl
export SCAN_CHAINS = 4
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Clock tree in LVT, with timing repair after the SDC is read again
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(NRC_ROOT)/flow/scripts/slice_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(NRC_ROOT)/flow/scripts/post_cts.tcl

# Routing, with a timing report on the global routes
export POST_GLOBAL_ROUTE_TCL = $(NRC_ROOT)/flow/scripts/slice_route.tcl
