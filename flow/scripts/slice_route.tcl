# Slice global route report

# Report timing on the global routes, after the flow's repair
source $::env(NRC_ROOT)/flow/scripts/slice_timing.tcl
estimate_parasitics -global_routing
nrc_stage_report grt
