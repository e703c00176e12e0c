# Top timing ECO: repeaters for the pins over the slew limit, in a session of its own

# After the passes behind the port step, sign-off of run top-r19's final layout read 19 pins over
# the Liberty's 0.32 ns at SS: the inputs of buffers at the far end of wires of 150 to 220 um
# between the strips round the slices, driven by buffers and inverters up to BUFx24 (the wire's
# own resistance sets the slew there, so no sizing mends it), five flip-flop outputs (SDFHx1)
# with one load near and one 60 um away, and one clock trunk's far load (max_length6081 to
# wire6107, 176 um north). The repeater session at the start of the stage placed repeaters only
# on nets of 120 um or more along its corridors, and the passes after it sized the rest.
# This step reads the extraction of the pass before it, and gives each such net one repeater
# half way along the corridor path from the driver to the middle of the failing loads that stand
# more than TOP_ECO_SLEW_NEAR_UM um from the driver; only those loads move to the repeater, so a
# hold buffer beside a flip-flop stays on it. A data net's repeater is
# TOP_ECO_SLEW_REPEATER_CELL. Where the driver's own output is over the limit and no failing
# load is far, every far load moves.
# A clock net gets one with TOP_ECO_SLEW_CLOCK=1, of its driver's cell, at
# TOP_ECO_SLEW_CLOCK_FRACTION of the path, so that its subtree's arrival stays about where it
# was: the wire's delay goes with the square of its length, so with the repeater at 0.9 the
# wire before it keeps about 0.81 of the branch's delay (0.81 of its slew as well), and the
# repeater's own delay takes the place of the rest. On the trunk max_length6081 to wire6107
# (268 um routed, M5 north along a column channel and M4 east; 112 ps at SS and 98 ps at FF
# from the driver's output to the far load, 0.34 ns of slew there, 2,986 endpoints behind it)
# that reckons at about 4 ps earlier at SS and 8 ps at FF, for the hold pass after the step;
# at the middle the step's own view, in which the new nets had no wire yet, read hold -62.4 ps
# at FF and setup -93.5 ps. The step then legalizes, routes the changed nets among the kept wires and
# fills, as the other steps do; the hold pass after it, on its extraction, repairs what the
# moved clock and data arrivals change.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NRC_ROOT)/flow/scripts/top_eco_lib.tcl
eco_load [eco_setting NRC_ECO_INPUT 5_4_eco5.odb] \
  $::env(RESULTS_DIR)/5_4_eco_[eco_setting NRC_ECO_INPUT_LABEL after5].spef
source $::env(FASTROUTE_TCL)
source $::env(NRC_ROOT)/flow/scripts/top_grt_pre.tcl
set start [clock seconds]
set block [ord::get_db_block]
if {![grt::have_routes]} {
  utl::error FLW 1010 "top_eco_slew: the routed database keeps no global route guides"
}
eco_report "slew step, before" [eco_figures slew_before]
set pins_before [eco_net_pins $block]
set old_cells [eco_old_cells $block]
remove_fillers
global_route -start_incremental
lassign [eco_slew_repeaters [eco_setting TOP_ECO_SLEW_NEAR_UM 30] \
  [eco_setting TOP_ECO_SLEW_REPEATER_CELL BUFx12f_ASAP7_75t_L] [eco_setting TOP_ECO_SLEW_CLOCK 0] \
  [eco_setting TOP_ECO_SLEW_CLOCK_FRACTION 0.9]] nets repeaters
set changed 0
set drvs 0
if {$nets > 0} {
  set changed [eco_legalize_and_route $pins_before $old_cells slew]
  est::set_parasitics_src placement
  eco_report "slew repeaters, own view" [eco_figures slew_repeated]
  set drvs [eco_detailed_route slew 5_4_slew]
} else {
  global_route -end_incremental
}
filler_placement $::env(FILL_CELLS)
set violations [check_placement -verbose]
if {$violations ne ""} {
  utl::error FLW 1011 "top_eco_slew: placement violations after fill: $violations"
}
global_connect
set file [open $::env(REPORTS_DIR)/top_eco.rpt a]
puts $file "slew repeaters: $repeaters on $nets nets; nets routed again $changed; router violations $drvs;\
  [expr {[clock seconds] - $start}] s"
close $file
write_db $::env(RESULTS_DIR)/5_4_slew.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_slew.sdc
