# Top timing repair after placement

# The stock flow repairs only slew and load at placement and leaves setup to the clock tree
# stage. At the top the long links decide the floorplan, so they are repaired here on the
# legal placement and judged before the tree is built.
set results $::env(RESULTS_DIR)
read_db $results/3_5_place_dp.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
# Repair setup against the functional constraints as signed off. The flow's own constraints
# leave the scan enable free, which makes it a path at the core period to every flop, and
# repair would spend itself on that.
read_sdc $::env(NRC_ROOT)/constraints/nrc_top.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Report the slack as detailed placement left it
estimate_parasitics -placement
puts "Top repair: before, setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, TNS [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps"

# Repair slew and load on the nets that legalization stretched, then setup
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose

# Legalize the new buffers. Those that stand in a column or a strip join its fence first.
source $::env(NRC_ROOT)/flow/scripts/top_fence_members.tcl
detailed_placement {*}$::env(TOP_DETAIL_PLACEMENT_ARGS)
optimize_mirroring
set violations [check_placement -verbose]
if {$violations ne ""} {
  utl::error FLW 940 "top_repair: placement violations after legalization: $violations"
}

# Report the repaired slack and write the database
estimate_parasitics -placement
puts "Top repair: after, setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, TNS [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps"
write_db $results/3_6_place_repaired.odb
