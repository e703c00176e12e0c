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
eco_load [eco_setting NRC_ECO_INPUT 5_3_fillcell.odb] \
  $::env(RESULTS_DIR)/5_4_eco_[eco_setting NRC_ECO_INPUT_LABEL before].spef
source $::env(FASTROUTE_TCL)
source $::env(NRC_ROOT)/flow/scripts/top_grt_pre.tcl
set start [clock seconds]
set block [ord::get_db_block]
set seconds [dict create]

# Steps that add or resize cells route again; the SLVT swap alone changes no wire
set rerouting [expr {[eco_setting TOP_ECO_HOLD 0] || [eco_setting TOP_ECO_SETUP_REPAIR 0]
  || [eco_setting TOP_ECO_SLEW 0]}]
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
if {$rerouting} {
  global_route -start_incremental
}

# Size up the drivers of the nets whose loads see too much slew (TOP_ECO_SLEW=1, off). A probe
# on run top-r16k's first pass took the data pins over the Liberty limit from 432 to 277 with
# 400 cells sized in four passes, but moved hold at SS from -0.3 to -21.8 ps and left the
# worst pins (long wires of up to 68 fF) and the worst clock pins (191 ps at SS) as they were:
# those wires need repeaters, which the stage does not place.
set slew_sized 0
if {[eco_setting TOP_ECO_SLEW 0]} {
  set slew_sized [eco_slew_upsize [eco_setting TOP_ECO_CLOCK_SLEW_PS 80] 4]
  eco_report "slew sizing ($slew_sized cells)" [eco_figures slew_sized]
}
set vt_swapped [eco_vt_swap $vt_margin $vt_passes]
eco_report "SLVT swap ($vt_swapped cells)" [eco_figures swapped]
dict set seconds swap [expr {[clock seconds] - $part_began}]
# The repairs below estimate the nets that they change from the placement; the swap above and
# the sizing before it time every net on the extracted parasitics
if {$rerouting} {
  est::set_parasitics_src placement
}

# Repair what the swap left of setup by sizing alone (TOP_ECO_SETUP_REPAIR=1), for a second
# pass on a database that the stage has repaired once. On run top-r16k the hold repair's
# buffers on one path into slice 6 stood on long wires once legalized (each driving 7 to 15 fF)
# and its setup read -393.5 ps on the extraction after the route, against +5.8 ps in the
# repair's own view; after a pass of swap and sizing it still read -121.6 ps, with 165.6 ps of
# hold slack at FF. So hold buffers come out of the failing setup paths first where hold allows
# (eco_unbuffer_setup), and then the sizing, which keeps every buffer, takes the rest.
set unbuffered 0
if {[eco_setting TOP_ECO_SETUP_REPAIR 0]} {
  set part_began [clock seconds]
  set unbuffered [eco_unbuffer_setup [eco_setting TOP_ECO_HOLD_MARGIN 10]]
  eco_report "hold buffers out ($unbuffered)" [eco_figures unbuffered]
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -skip_size_down -verbose
  eco_report "setup repair, its own view" [eco_figures setup_repaired]
  dict set seconds setup [expr {[clock seconds] - $part_began}]
}

# Repair hold on the extracted parasitics, with the nets that the repair changes estimated from
# their placement. The repair adds buffers, none where its view says setup would break, and
# replaces hold buffers of the earlier stages on the paths it repairs: on run top-r16k's skew
# database it inserted 479 buffers and changed 5,081 nets, with or without -skip_buffer_removal.
# Their detailed route converged there (15,612, 3,110, 2,419 ... 0 violations, 41 minutes at 12
# threads); the same repair on the database without the skew step (run top-r16h, 4,392 buffers,
# 8,020 nets) stalled above 2,000 violations in the corner where its buffers crowded.
set hold_margin [eco_setting TOP_ECO_HOLD_MARGIN 10]
set buffer_percent [eco_setting TOP_ECO_BUFFER_PERCENT 25]
set changed 0
set drvs 0
if {[eco_setting TOP_ECO_HOLD 0]} {
  set part_began [clock seconds]
  if {[eco_setting TOP_ECO_HOLD_MODE resizer] eq "chains"} {
    # Chains in front of the failing endpoints alone (eco_hold_chains); the new nets have no
    # parasitics until the extraction after the stage, so this view counts their wires as ideal
    set ::eco_hold_count 0
    lassign [eco_hold_chains $hold_margin [eco_setting TOP_ECO_HOLD_CELL BUFx2_ASAP7_75t_L] \
      [list [eco_setting TOP_ECO_HOLD_BUFFER_PS 19.9] [eco_setting TOP_ECO_HOLD_BUFFER_FF_PS 9.7]] 3] \
      hold_buffers hold_endpoints
    puts "Top ECO: hold chains: $hold_buffers buffers in front of $hold_endpoints endpoints"
  } else {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent \
      -skip_buffer_removal -verbose
  }
  eco_report "hold repair, its own view" [eco_figures repaired]
  dict set seconds hold [expr {[clock seconds] - $part_began}]
}

if {$rerouting} {
  set part_began [clock seconds]
  set changed [eco_legalize_and_route $pins_before $old_cells hold]
  dict set seconds global_route [expr {[clock seconds] - $part_began}]
  if {[eco_setting NRC_ECO_STOP ""] eq "repair"} {
    write_db $::env(OBJECTS_DIR)/5_4_eco_grt.odb
    puts "Top ECO: stopped after the global route, [expr {[clock seconds] - $start}] s"
    exit
  }

  # The detailed router takes about ten minutes a pass over the whole top even with nothing to
  # route, so a pass that changed no net skips it
  set part_began [clock seconds]
  if {$changed > 0} {
    set drvs [eco_detailed_route hold [eco_setting NRC_ECO_OUTPUT 5_4_eco]]
  }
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
puts $file "settings: SLVT swap within $vt_margin ps of setup at SS, $vt_passes passes; setup repair by\
  sizing [expr {[eco_setting TOP_ECO_SETUP_REPAIR 0] ? "on" : "off"}]; hold repair\
  [expr {[eco_setting TOP_ECO_HOLD 0] ? "margin $hold_margin ps, at most $buffer_percent% buffers" : "off"}]"
puts $file "cells swapped to SLVT $vt_swapped; cells sized for slew $slew_sized; hold buffers taken out\
  $unbuffered; nets routed again $changed; router violations $drvs"
puts $file "runtime s: $seconds, total [expr {[clock seconds] - $start}]"
close $file

set output [eco_setting NRC_ECO_OUTPUT 5_4_eco]
write_db $::env(RESULTS_DIR)/$output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
