# Slice final report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Read the extracted parasitics into each corner. The stock report reads them once, which
# leaves the fast corner's hold a few ps off sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report cells and timing on the routed slice
source $::env(NRC_ROOT)/flow/scripts/slice_timing.tcl
nrc_stage_report final

# Report the clock tree
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
}
