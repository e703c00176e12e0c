# Top timing repair on the global routes

# The stock incremental repair legalizes without the top's placement arguments and fences, so
# the top skips it (SKIP_INCREMENTAL_REPAIR) and repairs here. ORFS sources this hook inside a
# procedure, so shared names carry '::'.
proc ::top_grt_legalize {} {
  global_route -start_incremental
  source $::env(NRC_ROOT)/flow/scripts/top_fence_members.tcl
  detailed_placement {*}$::env(TOP_DETAIL_PLACEMENT_ARGS)
  set violations [check_placement -verbose]
  if {$violations ne ""} {
    utl::error FLW 942 "top_grt: placement violations after legalization: $violations"
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_top_repair.rpt
  estimate_parasitics -global_routing
}

# Report the slack on the global routes before repair, with the worst endpoints of each kind
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# Repair slew and load, then setup and hold. The setup misses left here come from clock skew,
# which repair on the global routes cannot reach, so its iterations are bounded (run top-r13a
# spent 2,000 of them for 2 ps).
repair_design_helper
::top_grt_legalize
repair_timing_helper -max_buffer_percent 40 -max_iterations 1000
::top_grt_legalize

# Report the repaired slack
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
