# Top final report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Read the extracted parasitics into each corner. The stock report reads them once, which
# leaves the fast corner's hold a few ps off sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Count the top's own cells, apart from the slices, taps, fill and decap
set block [ord::get_db_block]
set cells 0
set buffers 0
set slices 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr slices
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
}

# Write cells, setup and hold at both corners
source $::env(NRC_ROOT)/flow/scripts/slice_timing.tcl

# The top has several path groups (clk, hclk and the reset's max-delay paths), and the worst path
# of each comes back, so the worst slack is the least of them
proc nrc_slack_summary {side corner args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 975 "top_final: no $side path at the $corner corner"
  }
  set total 0.0
  set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 {*}$args]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list [format %.1f $worst] [format %.1f $total] [llength $failing]]
}
set path $::env(REPORTS_DIR)/top_final.rpt
set report [open $path w]
puts $report "stage final"
puts $report "cells $cells buffers $buffers slices $slices (without taps, fill and decap)"
foreach corner {slow fast} {
  lassign [nrc_slack_summary max $corner] worst total count
  puts $report "setup_${corner}_wns_ps $worst tns_ps $total failing_endpoints $count"
  lassign [nrc_slack_summary min $corner] worst total count
  puts $report "hold_${corner}_wns_ps $worst tns_ps $total failing_endpoints $count"
}
close $report
puts [exec cat $path]
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
}
