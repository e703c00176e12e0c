# Top timing ECO after routing

# The stage starts from the routed and filled database every time and leaves it unchanged, so
# it can be rerun. It reads the routed wires' parasitics, extracted in a session of its own
# (top_eco_extract.tcl, which says why), swaps the cells of the failing setup paths to SLVT and
# repairs hold with buffers (TOP_ECO_HOLD=1). Every existing cell stays where it stands, and
# only the nets whose pins changed are routed again: their wires come off, the route stage's
# global route (kept in the database as guides) is extended to them incrementally, and the
# detailed router routes them among the kept wires. NRC_ECO_STOP=repair ends it after the hold
# repair's global route.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NRC_ROOT)/flow/scripts/top_eco_lib.tcl
# The skew step (top_eco_skew.tcl, TOP_ECO_SKEW=1) hands on its database and its extraction
eco_load [eco_setting NRC_ECO_INPUT 5_3_fillcell.odb]
source $::env(FASTROUTE_TCL)
source $::env(NRC_ROOT)/flow/scripts/top_grt_pre.tcl
set start [clock seconds]
set block [ord::get_db_block]
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_[eco_setting NRC_ECO_INPUT_LABEL before].spef
set seconds [dict create]

# Steps that add cells route again; the SLVT swap alone changes no wire
set rerouting [eco_setting TOP_ECO_HOLD 0]
if {$rerouting} {
  if {![grt::have_routes]} {
    utl::error FLW 985 "top_eco: the routed database keeps no global route guides"
  }
  remove_fillers
}

# Swap cells on the failing setup paths to SLVT
set part_began [clock seconds]
set vt_margin [eco_setting TOP_ECO_SETUP_MARGIN 10]
set vt_passes [eco_setting TOP_ECO_VT_PASSES 4]
set pins_before [eco_net_pins $block]
set old_cells [eco_old_cells $block]
set vt_swapped [eco_vt_swap $vt_margin $vt_passes]
eco_report "SLVT swap ($vt_swapped cells)" [eco_figures swapped]
dict set seconds swap [expr {[clock seconds] - $part_began}]

# Repair hold on the extracted parasitics, with the nets that the repair changes estimated from
# their placement. The repair adds buffers only, and none where it would break setup.
set hold_margin [eco_setting TOP_ECO_HOLD_MARGIN 10]
set buffer_percent [eco_setting TOP_ECO_BUFFER_PERCENT 25]
set changed 0
set drvs 0
if {[eco_setting TOP_ECO_HOLD 0]} {
  set part_began [clock seconds]
  global_route -start_incremental
  est::set_parasitics_src placement
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent -verbose
  eco_report "hold repair, its own view" [eco_figures repaired]
  dict set seconds hold [expr {[clock seconds] - $part_began}]

  set part_began [clock seconds]
  set changed [eco_legalize_and_route $pins_before $old_cells hold]
  dict set seconds global_route [expr {[clock seconds] - $part_began}]
  if {[eco_setting NRC_ECO_STOP ""] eq "repair"} {
    write_db $::env(OBJECTS_DIR)/5_4_eco_grt.odb
    puts "Top ECO: stopped after the global route, [expr {[clock seconds] - $start}] s"
    exit
  }

  set part_began [clock seconds]
  set drvs [eco_detailed_route hold]
  dict set seconds detailed_route [expr {[clock seconds] - $part_began}]
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  # Fill the rows again and connect the new cells' supplies
  set part_began [clock seconds]
  filler_placement $::env(FILL_CELLS)
  set violations [check_placement -verbose]
  if {$violations ne ""} {
    utl::error FLW 983 "top_eco: placement violations after fill: $violations"
  }
  global_connect
  dict set seconds fill [expr {[clock seconds] - $part_began}]
}

set file [open $::env(REPORTS_DIR)/top_eco.rpt a]
puts $file "settings: SLVT swap within $vt_margin ps of setup at SS, $vt_passes passes; hold repair\
  [expr {[eco_setting TOP_ECO_HOLD 0] ? "margin $hold_margin ps, at most $buffer_percent% buffers" : "off"}]"
puts $file "cells swapped to SLVT $vt_swapped; nets routed again $changed; router violations $drvs"
puts $file "runtime s: $seconds, total [expr {[clock seconds] - $start}]"
close $file

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
