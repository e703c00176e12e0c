# Utilization and SLVT share of a final layout
#
#   openroad -exit -no_splash scripts/final_figures.tcl   with the environment:
#     FIGURES_ODB       the final database
#     FIGURES_LEVEL     name printed with the figures
#     FIGURES_UTIL      optional: target utilization in percent, met within FIGURES_UTIL_TOL points
#     FIGURES_UTIL_TOL  optional, default 1.5
#     FIGURES_SLVT_MAX  largest SLVT share in percent, default 25
#
# Utilization is standard cells without fill, decap and taps, plus macros, over the core.
# The SLVT share counts the same cells. Exits with 1 when a figure misses its target, and
# with 2 when the database can't be read or holds no cells.

proc fail {code message} {
  puts "final_figures: error: $message"
  exit $code
}

foreach name {FIGURES_ODB FIGURES_LEVEL} {
  if {![info exists ::env($name)]} {
    fail 2 "$name is not set"
  }
}
set odb $::env(FIGURES_ODB)
set level $::env(FIGURES_LEVEL)
set slvt_max [expr {[info exists ::env(FIGURES_SLVT_MAX)] ? $::env(FIGURES_SLVT_MAX) : 25.0}]
set tolerance [expr {[info exists ::env(FIGURES_UTIL_TOL)] ? $::env(FIGURES_UTIL_TOL) : 1.5}]
if {![file readable $odb]} {
  fail 2 "cannot read $odb"
}
if {[catch {read_db $odb} message]} {
  fail 2 "cannot load $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail 2 "$odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Add up the cells
set cells 0
set slvt 0
set lvt 0
set rvt 0
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  } elseif {[string match *_L $name]} {
    incr lvt
  } elseif {[string match *_R $name]} {
    incr rvt
  }
}
if {$cells == 0} {
  fail 2 "$odb holds no standard cells"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]

puts [format "final_figures: %s cells %d (LVT %d, RVT %d, SLVT %d), cell area %.1f um2, %d macros %.1f um2, core %.1f um2" \
  $level $cells $lvt $rvt $slvt $cell_area $macros $macro_area $core_area]
set failed 0
if {[info exists ::env(FIGURES_UTIL)]} {
  set target $::env(FIGURES_UTIL)
  set ok [expr {abs($utilization - $target) <= $tolerance}]
  puts [format "final_figures: %s utilization %.1f%% against %.1f%% +/- %.1f: %s" $level $utilization $target $tolerance [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    set failed 1
  }
} else {
  puts [format "final_figures: %s utilization %.1f%% (no target at this level)" $level $utilization]
}
set ok [expr {$slvt_share <= $slvt_max}]
puts [format "final_figures: %s SLVT share %.1f%% against at most %.1f%%: %s" $level $slvt_share $slvt_max [expr {$ok ? "pass" : "FAIL"}]]
if {!$ok} {
  set failed 1
}
exit $failed
