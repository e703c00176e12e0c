# Slice stage timing report

# Sum the failing endpoints of one check at one corner
proc nrc_slack_summary {side corner args} {
  set worst [get_property [find_timing_paths -path_delay $side -scenes $corner {*}$args] slack]
  set total 0.0
  set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 {*}$args]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list [format %.1f $worst] [format %.1f $total] [llength $failing]]
}

# Write cells, setup and hold at both corners, and the SRAM paths, with the parasitics loaded
proc nrc_stage_report {stage} {
  set block [ord::get_db_block]
  set cells 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[regexp {^(BUF|HB)} $name]} {
      incr buffers
    }
  }

  set path $::env(REPORTS_DIR)/slice_$stage.rpt
  set report [open $path w]
  puts $report "stage $stage"
  puts $report "cells $cells buffers $buffers (without taps, fill and macros)"
  foreach corner {slow fast} {
    lassign [nrc_slack_summary max $corner] worst total count
    puts $report "setup_${corner}_wns_ps $worst tns_ps $total failing_endpoints $count"
    lassign [nrc_slack_summary min $corner] worst total count
    puts $report "hold_${corner}_wns_ps $worst tns_ps $total failing_endpoints $count"
  }
  set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *]]
  lassign [nrc_slack_summary max slow -through $sram_pins] worst total count
  puts $report "sram_setup_slow_wns_ps $worst"
  close $report

  set report [open $path r]
  puts [read $report]
  close $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
}
