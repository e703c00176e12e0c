# Placed density map
#
#   openroad -exit -no_splash scripts/density_map.tcl   with the environment:
#     DENSITY_ODB    a placed or final database
#     DENSITY_BIN    bin size in um, default 10
#     DENSITY_MAX    largest density of a bin in percent, default 85
#     DENSITY_OUT    optional: file for the map
#
# A bin's density is the area of standard cells (without fill, decap and taps) whose centre lies
# in it, over the bin's area outside macros and their placement halo. Exits with 1 when a bin
# is over DENSITY_MAX, and with 2 when the database can't be read.

proc fail {message} {
  puts "density_map: error: $message"
  exit 2
}

if {![info exists ::env(DENSITY_ODB)] || ![file readable $::env(DENSITY_ODB)]} {
  fail "DENSITY_ODB is not set or not readable"
}
if {[catch {read_db $::env(DENSITY_ODB)} message]} {
  fail "cannot load $::env(DENSITY_ODB): $message"
}
set bin [expr {[info exists ::env(DENSITY_BIN)] ? double($::env(DENSITY_BIN)) : 10.0}]
set limit [expr {[info exists ::env(DENSITY_MAX)] ? double($::env(DENSITY_MAX)) : 85.0}]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / $dbu}]
set y0 [expr {[$core yMin] / $dbu}]
set columns [expr {int(ceil([$core dx] / $dbu / $bin))}]
set rows [expr {int(ceil([$core dy] / $dbu / $bin))}]

# Sum the cell area of each bin and collect the macros
set area [dict create]
set macros {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros [list [expr {[$box xMin] / $dbu - 2.0}] [expr {[$box yMin] / $dbu - 2.0}] \
      [expr {[$box xMax] / $dbu + 2.0}] [expr {[$box yMax] / $dbu + 2.0}]]
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || ![$inst isPlaced]} {
    continue
  }
  incr cells
  set column [expr {int((([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x0) / $bin)}]
  set row [expr {int((([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y0) / $bin)}]
  set cell_area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {[dict exists $area $row,$column]} {
    set cell_area [expr {$cell_area + [dict get $area $row,$column]}]
  }
  dict set area $row,$column $cell_area
}
if {$cells == 0} {
  fail "no placed standard cell in $::env(DENSITY_ODB)"
}

# Return the free area of a bin, in 1 um steps
proc free_area {bx1 by1 bx2 by2 macros} {
  set free 0.0
  for {set y [expr {$by1 + 0.5}]} {$y < $by2} {set y [expr {$y + 1.0}]} {
    for {set x [expr {$bx1 + 0.5}]} {$x < $bx2} {set x [expr {$x + 1.0}]} {
      set blocked 0
      foreach macro $macros {
        lassign $macro mx1 my1 mx2 my2
        if {$x > $mx1 && $x < $mx2 && $y > $my1 && $y < $my2} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        set free [expr {$free + 1.0}]
      }
    }
  }
  return $free
}

# Write the map, north row first
set worst 0.0
set worst_at ""
set lines {}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%6.1f |" [expr {$y0 + $row * $bin}]]
  for {set column 0} {$column < $columns} {incr column} {
    set bx1 [expr {$x0 + $column * $bin}]
    set by1 [expr {$y0 + $row * $bin}]
    set free [free_area $bx1 $by1 [expr {min($bx1 + $bin, $x0 + [$core dx] / $dbu)}] [expr {min($by1 + $bin, $y0 + [$core dy] / $dbu)}] $macros]
    set used [expr {[dict exists $area $row,$column] ? [dict get $area $row,$column] : 0.0}]
    if {$free < 0.25 * $bin * $bin} {
      append line "   -"
      continue
    }
    set density [expr {100.0 * $used / $free}]
    append line [format " %3.0f" $density]
    if {$density > $worst} {
      set worst $density
      set worst_at [format "(%.0f, %.0f)" $bx1 $by1]
    }
  }
  lappend lines $line
}
set header "density_map: $::env(DENSITY_ODB), $cells cells, bins of [format %.0f $bin] um, percent of the free area"
puts $header
puts [join $lines \n]
if {[info exists ::env(DENSITY_OUT)]} {
  set out [open $::env(DENSITY_OUT) w]
  puts $out $header
  puts $out [join $lines \n]
  close $out
}
set ok [expr {$worst <= $limit}]
puts [format "density_map: densest bin %.0f%% at %s against at most %.0f%%: %s" $worst $worst_at $limit [expr {$ok ? "pass" : "FAIL"}]]
exit [expr {$ok ? 0 : 1}]
