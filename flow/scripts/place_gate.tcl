# Placement gate

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc gate_result {name passed detail} {
  upvar 1 failures failures
  if {$passed} {
    puts "gate $name: PASS ($detail)"
  } else {
    puts "gate $name: FAIL ($detail)"
    incr failures
  }
}

# Read the constraints again and catch names that match nothing
set sdc_log $::env(REPORTS_DIR)/place_gate_sdc.log
log_begin $sdc_log
read_sdc $::env(NRC_SDC_FILE)
log_end
set handle [open $sdc_log r]
set unmatched [regexp -all -line {(not found|STA-0(3[0-9][0-9])|matches no)} [read $handle]]
close $handle
gate_result constraints [expr {$unmatched == 0}] "$unmatched unmatched names in $::env(NRC_SDC_FILE)"

# Find unconstrained endpoints
set constrained [check_setup -verbose -unconstrained_endpoints]
gate_result endpoints [expr {$constrained == 1}] "check_setup -unconstrained_endpoints returned $constrained"

# Check the macros
set die [$block getDieArea]
set macros 0
set bad_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set status [$inst getPlacementStatus]
  set fixed [expr {$status in {FIRM LOCKED COVER}}]
  set grid [expr {max(1, $dbu / 1000)}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  if {!$inside || !$fixed || !$on_grid} {
    lappend bad_macros "[$inst getName] inside=$inside status=$status"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] \
      && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend bad_macros "[$inst getName] overlaps [$other getName]"
    }
  }
}
gate_result macros [expr {$macros > 0 && [llength $bad_macros] == 0}] \
  "$macros macros [join $bad_macros {; }]"

# Check legal placement of the cells
set placement_ok [expr {[catch {check_placement -verbose} message] == 0}]
gate_result placement $placement_ok "check_placement"

# Check that every supply pin is on a supply net
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
gate_result supply_pins [expr {[llength $open_supply] == 0}] \
  "[llength $open_supply] unconnected [lrange $open_supply 0 4]"

foreach net_name {VDD VSS} {
  set grid_ok [expr {[catch {check_power_grid -net $net_name} result] == 0 && $result == 1}]
  gate_result grid_$net_name $grid_ok "check_power_grid -net $net_name"
}

if {$failures > 0} {
  puts "place_gate: FAIL, $failures checks failed"
  exit 1
}
puts "place_gate: PASS"
