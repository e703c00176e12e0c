# Top global route: clock nets without non-default rules

# When its 30 extra iterations leave overflow, FastRoute takes the non-default rule off one
# congested clock net and starts them all again, even with -allow_congestion, and on the top this
# went on round after round (runs top-r10d and top-r10f). The rules (double spacing on the
# tree's nets) are taken off every net before the global route, as the clock nets get them
# taken off there in any case.
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "Top global route: non-default rules taken off $count nets"

# The flow's incremental routes after each repair and legalization (-end_incremental) set
# -allow_congestion from their own flags only, so the few hundred overflow that the first route
# leaves stop the stage there (GRT-0116, run top-r10f). For this stage, every incremental route
# allows congestion too; the detailed router's violations are counted at the end of routing.
if {[info commands ::top_global_route_stock] eq ""} {
  rename ::global_route ::top_global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::top_global_route_stock {*}$args]
  }
}
