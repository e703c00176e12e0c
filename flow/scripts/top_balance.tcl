# Top clock latency balancing on the global routes, as a stage of its own

# The balancing (top_clock_balance.tcl) needs the global routes, and its changes leave the
# parasitics estimator in a state in which repair then stops (EST-0104, run top-r15a's first
# two attempts, with and without reading the constraints again). So it runs in a session of its
# own: the clock stage's database is routed globally, balanced, and written back, and the global
# route stage then routes it afresh and repairs as before.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_1_cts.sdc
source $::env(NRC_ROOT)/flow/scripts/top_grt_pre.tcl
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Report the slack on the global routes before and after the balancing
report_worst_slack -max
report_worst_slack -min
report_tns
source $::env(NRC_ROOT)/flow/scripts/top_slice_clocks.tcl
source $::env(NRC_ROOT)/flow/scripts/top_clock_balance.tcl
top_clock_balance

# Read the constraints again, so that the port budgets count from the mean clock arrival of the
# balanced tree. The clock stage's constraints name as reference the register then at the mean;
# the balancing moves the mean by about 250 ps, and on run top-r16 the stale reference put the
# sample inputs' hold at -256.5 ps against -107.5 ps with the reference picked again (probe on
# placement parasitics). The stage writes them with its database.
set ::clock_tree_built 1
read_sdc $::env(NRC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
write_db $::env(RESULTS_DIR)/4_2_balance.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_2_balance.sdc
