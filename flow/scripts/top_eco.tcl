# Top timing ECO after routing

# The stage starts from the routed and filled database every time and leaves it unchanged, so
# it can be rerun. NRC_ECO_STOP=repair ends it after the global route, to judge a repair before
# a detailed route is spent on it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set start [clock seconds]
set block [ord::get_db_block]

# Read the constraints as the tree stage does, with the scan and test pins free
set ::clock_tree_built 1
read_sdc $::env(NRC_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(NRC_ROOT)/flow/scripts/top_layer_rc.tcl
source $::env(FASTROUTE_TCL)
source $::env(NRC_ROOT)/flow/scripts/top_grt_pre.tcl

# Extract the routed wires and read them into both corners
define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
  set began [clock seconds]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "Top ECO: extracted $name.spef in [expr {[clock seconds] - $began}] s"
}

# Return setup at the slow corner, hold at the fast one, and the slew and load violations
proc eco_slack {side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list [format %.1f $worst] [format %.1f $total] [llength $failing]]
}

proc eco_figures {label} {
  set path $::env(REPORTS_DIR)/top_eco_checks_$label.rpt
  report_check_types -max_slew -max_capacitance -violators -max_count 100000 > $path
  set slew 0
  set cap 0
  set section ""
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp -nocase {^\s*max[ _](slew|capacitance)} $line -> section]} {
      set section [string tolower $section]
      continue
    }
    if {[regexp {\(VIOLATED\)} $line]} {
      if {$section eq "slew"} {
        incr slew
      } elseif {$section eq "capacitance"} {
        incr cap
      }
    }
  }
  close $file
  set figures [dict create setup [eco_slack max slow] hold [eco_slack min fast] slew $slew cap $cap]
  puts "Top ECO: $label, setup WNS/TNS/failing at SS [dict get $figures setup], hold at FF [dict get $figures hold], slew violations $slew, load violations $cap"
  return $figures
}

proc eco_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr count
    }
  }
  return $count
}

eco_extract 5_4_eco_before
set before [eco_figures before]
set cells_before [eco_cells $block]
set before_seconds [expr {[clock seconds] - $start}]

remove_fillers
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Repair on the extracted parasitics, with the nets that the repair changes estimated from
# their placement. The global routes that the database keeps miss pins of some nets, and the
# repair stops on them (RSZ-0074, GRT-0703), so it does not use them.
set part_began [clock seconds]
est::set_parasitics_src placement
repair_design_helper
repair_timing_helper -setup -max_buffer_percent 40
repair_timing_helper -hold -max_buffer_percent 40
set repaired [eco_figures repaired]
set repair_seconds [expr {[clock seconds] - $part_began}]

set part_began [clock seconds]

# Let only new and resized cells move. New cells standing in a column or a strip join its fence,
# and those between the slice rows leave them, as at every other legalization of the top.
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    if {[lindex [dict get $old_cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
}
source $::env(NRC_ROOT)/flow/scripts/top_fence_members.tcl
foreach inst $resized {
  $inst setPlacementStatus PLACED
}
detailed_placement {*}$::env(TOP_DETAIL_PLACEMENT_ARGS)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $old_cells $name] 1]
  }
}
set violations [check_placement -verbose]
if {$violations ne ""} {
  utl::error FLW 980 "top_eco: placement violations after legalization: $violations"
}
puts "Top ECO: [llength $resized] cells resized, [expr {[eco_cells $block] - $cells_before}] cells added"
set legal_seconds [expr {[clock seconds] - $part_began}]

# Route every net again. An incremental detailed route over the kept wires had some 200,000
# violations a tenth of the way into its first pass on this top, with or without the guides of
# the unchanged nets, so every signal wire comes off and the route stage's global route runs
# again. The detailed route then takes as long as the route stage's, and the new wires, clock
# nets included, move the slack away from what the repair saw.
set part_began [clock seconds]
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Top ECO: wires taken off $destroyed nets"

set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$arguments
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set global_seconds [expr {[clock seconds] - $part_began}]
if {[info exists ::env(NRC_ECO_STOP)] && $::env(NRC_ECO_STOP) eq "repair"} {
  estimate_parasitics -global_routing
  eco_figures global_route
  write_db $::env(OBJECTS_DIR)/5_4_eco_grt.odb
  puts "Top ECO: stopped after the global route, [expr {[clock seconds] - $start}] s"
  exit
}

# Route with the route stage's settings
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append arguments " -verbose 1"
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set arguments $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend arguments -drc_report_iter_step 5
}
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt

set part_began [clock seconds]
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log {*}$arguments
set route_seconds [expr {[clock seconds] - $part_began}]
set drvs [drt::detailed_route_num_drvs]
puts "Top ECO: detailed route took $route_seconds s, $drvs violations"
if {![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  utl::error FLW 981 "top_eco: unrouted nets after the detailed route"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill the rows again and connect the new cells' supplies
set part_began [clock seconds]
filler_placement $::env(FILL_CELLS)
set violations [check_placement -verbose]
if {$violations ne ""} {
  utl::error FLW 983 "top_eco: placement violations after fill: $violations"
}
global_connect

# Extract again and report
eco_extract 5_4_eco
set after [eco_figures after]
set cells_after [eco_cells $block]

set path $::env(REPORTS_DIR)/top_eco.rpt
set report [open $path w]
puts $report "stage eco"
puts $report [format "%-34s %18s %18s" figure before after]
foreach {key label} {setup "setup SS WNS/TNS ps (failing)" hold "hold FF WNS/TNS ps (failing)"} {
  foreach figures [list $before $after] column {b a} {
    lassign [dict get $figures $key] worst total count
    set $column "$worst/$total ($count)"
  }
  puts $report [format "%-34s %18s %18s" $label $b $a]
}
puts $report [format "%-34s %18s %18s" "max slew violations" [dict get $before slew] [dict get $after slew]]
puts $report [format "%-34s %18s %18s" "max capacitance violations" [dict get $before cap] [dict get $after cap]]
puts $report [format "%-34s %18s %18s" "cells (no taps, fill, decap)" $cells_before $cells_after]
puts $report "cells added [expr {$cells_after - $cells_before}], resized [llength $resized]"
puts $report "repair's own view: setup [dict get $repaired setup], hold [dict get $repaired hold], slew [dict get $repaired slew], load [dict get $repaired cap]"
puts $report "nets rerouted $destroyed"
puts $report "runtime s: before figures $before_seconds, repair $repair_seconds, legalization $legal_seconds, global route $global_seconds, detailed route $route_seconds, fill and extraction [expr {[clock seconds] - $part_began}]"
puts $report "router violations $drvs"
puts $report "runtime [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat $path]

if {$drvs != 0} {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  utl::error FLW 984 "top_eco: $drvs detailed route violations, see $drc_report"
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
