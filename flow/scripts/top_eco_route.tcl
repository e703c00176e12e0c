# Top timing ECO: the detailed route of an ECO step again, in a session of its own
#
# An ECO step (top_eco.tcl, top_eco_skew.tcl, top_eco_repeat.tcl, top_eco_port.tcl) writes its database just
# before its detailed route as <output>_preroute.odb. Five routes of run top-r16m stopped with
# DRT-1231 ("Pin ... does not have access point") in the router's third pass, on one of three
# scan flip-flop pins (two SI, one SE). Read from the database, each pin's shape crosses a gcell
# line whose index is 7k + 2 and its access point stands on the far side of that line; if the
# router's third pass works in windows of 7 gcells offset by -5 (assumed here, not read from its
# source), a window begins on that line. Each pin's net was kept from the earlier route. The
# router ends the session at that error and writes nothing. This session reads the database
# before the route, takes the wires off the nets of the pins that the router stopped on
# (NRC_ECO_UNROUTE_PINS, a file of inst/pin names, one to a line), so that the first pass routes
# them again, and runs the route and the rest of the step: antenna check, fill and supplies.
# top_eco_retry.sh runs it. On run top-r16m's slew-sizing pass (1,018 changed nets), which had
# stopped on g_link[5].u_link_strip/skid_data_q[51] SI, this session with that one net taken
# off passed the third pass and routed to 0 violations (4,246 s at 8 threads).
#
# Where a step's route ends with violations, top_eco_retry.sh also lists the nets that its
# report names (NRC_ECO_UNROUTE_NETS), and this session takes their wires off too. Where the
# violations stay on nets whose wires were taken off already, the wrapper routes the step once
# more with NRC_ECO_UNROUTE_ALL=1: the wires of every signal net come off and the global
# route's guides stay, so the detailed router routes the whole top afresh, as the route stage
# did. On run top-r19's second pass, routes with the nets of the reports taken off kept 2
# violations between top wires and slice 3's obstruction at its north-east corner from the
# router's tenth pass to its 43rd; the route stage, which routes every net, had ended with none
# on the same floorplan. Where violations stay after that too, NRC_ECO_UNROUTE_ALL=2 also routes
# every net globally again with the route stage's settings, since the guides that the ECO's
# incremental global routes add may overfill a region (they are routed with -allow_congestion):
# on that pass the guides in the gcells along slice 3's east edge at its corner had grown from
# the route stage's, whose global route ended without overflow.
#
# NRC_ECO_OUTPUT names the step's database (<output>.odb, <output>.sdc), NRC_ECO_ROUTE_LABEL
# the route's label in the reports.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NRC_ROOT)/flow/scripts/top_eco_lib.tcl
set start [clock seconds]
set output $::env(NRC_ECO_OUTPUT)
set label [eco_setting NRC_ECO_ROUTE_LABEL retry]
eco_load [eco_setting NRC_ECO_ROUTE_INPUT ${output}_preroute.odb]
source $::env(FASTROUTE_TCL)
source $::env(NRC_ROOT)/flow/scripts/top_grt_pre.tcl
set block [ord::get_db_block]

# Take the wires off the nets at the pins that the router stopped on, and off the nets named in
# the violations that an earlier route of the step ended with (NRC_ECO_UNROUTE_NETS, a file of
# net names, one to a line)
proc count_names {file} {
  set handle [open $file]
  set count [llength [regexp -all -inline {\S+} [read $handle]]]
  close $handle
  return $count
}
set pin_count [count_names $::env(NRC_ECO_UNROUTE_PINS)]
set net_file [eco_setting NRC_ECO_UNROUTE_NETS ""]
set net_count [expr {$net_file eq "" ? 0 : [count_names $net_file]}]
set unroute_all [eco_setting NRC_ECO_UNROUTE_ALL 0]
set keepoff [eco_setting NRC_ECO_KEEPOFF ""]
if {$pin_count + $net_count == 0 && !$unroute_all && $keepoff eq ""} {
  utl::error FLW 970 "top_eco_route: no pins in $::env(NRC_ECO_UNROUTE_PINS) and no nets to route again"
}
set unrouted {}
if {$pin_count > 0} {
  set unrouted [eco_unroute_pins $::env(NRC_ECO_UNROUTE_PINS) 1]
}
if {$net_count > 0} {
  lappend unrouted {*}[eco_unroute_nets $net_file]
}
puts "top_eco_route: wires taken off [llength $unrouted] nets: [join $unrouted {, }]"
# Keep-off strips beside the slices' edges where the violations of a route that ended with a few
# (NRC_ECO_KEEPOFF, its report; the database is then that route's, NRC_ECO_ROUTE_INPUT) lie
# against a slice's obstruction, and the wires off the nets that the report names; the strips
# go again after the route
set strips {}
if {$keepoff ne ""} {
  lassign [eco_keepoff_strips $keepoff 0.06 1.0] strips keep_nets
  set wanted [dict create]
  foreach name $keep_nets {
    dict set wanted [string map {\\ ""} $name] 1
  }
  foreach net [$block getNets] {
    if {[dict exists $wanted [string map {\\ ""} [$net getName]]] && ![$net isSpecial]
        && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend unrouted [$net getName]
    }
  }
  puts "top_eco_route: [llength $strips] keep-off strips; wires taken off the nets of $keepoff:\
    [join $keep_nets {, }]"
}
if {$unroute_all} {
  if {![grt::have_routes]} {
    utl::error FLW 969 "top_eco_route: the database keeps no global route guides to route every net by"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend unrouted [$net getName]
    }
  }
  if {$unroute_all >= 2} {
    # A new global route of every net, with the route stage's settings
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$label.rpt \
      -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
    puts "top_eco_route: wires taken off every signal net, [llength $unrouted] in all; global\
      route of every net again"
  } else {
    puts "top_eco_route: wires taken off every signal net, [llength $unrouted] in all; guides kept"
  }
}

set failed [catch {eco_detailed_route $label} drvs options]
foreach strip $strips {
  odb::dbObstruction_destroy $strip
}
if {$failed} {
  if {[llength $strips] > 0} {
    write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  }
  error $drvs [dict get $options -errorinfo]
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
set violations [check_placement -verbose]
if {$violations ne ""} {
  utl::error FLW 973 "top_eco_route: placement violations after fill: $violations"
}
global_connect
set file [open $::env(REPORTS_DIR)/top_eco.rpt a]
puts $file "route of $output again ($label): wires taken off [llength $unrouted] nets at\
  $pin_count pins and $net_count nets named[expr {$keepoff ne "" ? ", [llength $strips] keep-off strips" : ""}][expr {$unroute_all ? " and every signal net" : ""}][expr {$unroute_all >= 2 ? ", global route again" : ""}];\
  router violations $drvs; [expr {[clock seconds] - $start}] s"
close $file
write_db $::env(RESULTS_DIR)/$output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
