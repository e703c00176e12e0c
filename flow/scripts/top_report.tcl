# Top placed report

# Time the placed top in a session of its own at the slow corner, with the slice's slow view
# and the functional constraints as signed off (scan and test pins held by case analysis).
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/3_place.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(NRC_ROOT)/constraints/nrc_top.func.sdc

# Estimate the wires from placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Count the top's own cells, apart from the slices and the taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create slices 0 taps 0 cells 0 buffers 0 flops 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts slices
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      dict incr counts buffers
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      dict incr counts flops
    }
  }
}

# Write the timing report
set report [open $reports/top_place_timing.rpt w]
set die [$block getDieArea]
puts $report "Die [expr {double([$die dx]) / $dbu}] x [expr {double([$die dy]) / $dbu}] um"
puts $report "Top cells [dict get $counts cells] ([dict get $counts buffers] buffers, [dict get $counts flops] flops, [format %.1f $cell_area] um2), taps [dict get $counts taps], slices [dict get $counts slices]"
puts $report "Setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, TNS [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps at SS, wires estimated from placement"
puts $report "Hold WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps at SS, ideal clocks"
close $report
report_checks -path_delay max -group_path_count 20 -format end >> $reports/top_place_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/top_place_timing.rpt
check_setup -verbose >> $reports/top_place_timing.rpt
puts [exec head -4 $reports/top_place_timing.rpt]

# Write the DEF and the picture
write_def $results/3_place.def
exec klayout -zz -r $::env(NRC_ROOT)/flow/scripts/top_picture.py \
  -rd def_=$results/3_place.def \
  -rd "lefs=$::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)" \
  -rd picture=$::env(WORK_HOME)/place.png >@ stdout 2>@ stderr
