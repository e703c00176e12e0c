# Scan enable timing check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NRC_CHECK_ODB)
read_sdc $::env(NRC_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
puts "scan-enable: $::env(NRC_CHECK_ODB) with $::env(NRC_SHIFT_SDC)"

# Collect the scan flip-flops' enable pins
set enables {}
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_cells -of_objects $pin]
  if {[string match SDF* [get_property $cell ref_name]]} {
    lappend enables $pin
  }
}
puts "scan-enable: [llength $enables] scan flip-flops"

# Find enable pins without a setup or a hold check
# A pin held constant by case analysis has no path, so its slack reads infinite.
set untimed 0
set worst_setup 1e30
set worst_hold 1e30
foreach pin $enables {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] \
    || abs($setup) > 1e6 || abs($hold) > 1e6} {
    if {$untimed < 5} {
      puts "scan-enable: untimed [get_full_name $pin] (setup $setup, hold $hold)"
    }
    incr untimed
    continue
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}

# Check that the paths start at the scan enable port
set from_port [llength [find_timing_paths -from [get_ports scan_en] -path_delay min_max \
  -group_path_count 1 -endpoint_path_count 1]]

if {[llength $enables] == 0 || $untimed > 0 || $from_port == 0} {
  puts "scan-enable: FAIL ($untimed of [llength $enables] enable pins untimed, $from_port paths from scan_en)"
  exit 1
}
puts [format "scan-enable: PASS (%d enable pins timed, worst setup %.1f ps, worst hold %.1f ps, without parasitics)" \
  [llength $enables] $worst_setup $worst_hold]
exit 0
