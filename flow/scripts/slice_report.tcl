# Placed slice report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]

# Count cells and area by kind
set counts [dict create cells 0 buffers 0 ties 0 flops 0 scan 0 gates 0 slvt 0 physical 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffers
  }
  if {[string match TIE* $name]} {
    dict incr counts ties
  }
  if {[string match SDFH* $name]} {
    dict incr counts scan
  }
  if {[string match DFF* $name] || [string match SDFH* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $um2}]

set report [open $::env(REPORTS_DIR)/slice_place.rpt w]
proc line {report text} {
  puts $text
  puts $report $text
}
line $report "die_um [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}]"
line $report "core_area_um2 [format %.1f $core_area]"
line $report "cells [dict get $counts cells] (without taps and endcaps)"
line $report "cells_without_buffers_and_ties [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]"
line $report "flops [dict get $counts flops] scan_flops [dict get $counts scan] clock_gates [dict get $counts gates]"
line $report "slvt_share_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]"
line $report "cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area]"
line $report "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"

# Report timing at the slow corner for setup and the fast one for hold
proc slack_summary {side scene args} {
  set worst [get_property [find_timing_paths -path_delay $side -scenes $scene {*}$args] slack]
  set total 0.0
  set failing [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 {*}$args]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list [format %.1f $worst] [format %.1f $total] [llength $failing]]
}
lassign [slack_summary max slow] worst total count
line $report "setup_slow_wns_ps $worst tns_ps $total failing_endpoints $count"
lassign [slack_summary min fast] worst total count
line $report "hold_fast_wns_ps $worst tns_ps $total failing_endpoints $count"

# Report the SRAM paths, which must keep 100 ps of setup slack at the slow corner
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *]]
lassign [slack_summary max slow -through $sram_pins] worst total count
line $report "sram_setup_slow_wns_ps $worst"
close $report

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay max -scenes slow -through $sram_pins -format end -group_path_count 5
