# Top cells outside the fences

# Global placement treats the fences as blockages when it places the cells that belong to none,
# so it has only the channels between the slices for them. In run top-r10 it left port buffers
# at the far corner of the die from their ports and spread the collecting gates of the slices'
# BIST flags up and down the die (2.7 ns of setup slack lost). Here each port buffer is put on
# its port and joins the fence that holds the port. Every other cell outside the fences moves
# to the median of the terminals it connects to, and the moves are repeated until they settle.
# Broadcast nets (more than 16 terminals) and the stage registers, which top_stages.tcl places
# next, are left out. The legalizer then takes each cell to the nearest free row.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Return the point of a terminal: a slice's pin, or a cell's centre
proc loose_iterm_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set xy [$iterm getAvgXY]
    if {[lindex $xy 0]} {
      return [lrange $xy 1 2]
    }
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the median of a list of numbers
proc loose_median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Return the fence group whose box holds a point, or an empty string
proc loose_fence_at {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [$block findGroup [$region getName]]
      }
    }
  }
  return ""
}

# Put each port buffer on its port
set port_buffers 0
set fenced 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    continue
  }
  set point ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set xy [$bterm getFirstPinLocation]
      if {[lindex $xy 0]} {
        set point [lrange $xy 1 2]
      }
    }
  }
  if {$point eq ""} {
    utl::error FLW 960 "top_loose: port buffer [$inst getName] has no placed port"
  }
  lassign $point x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$die xMin]), [$die xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$die yMin]), [$die yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr port_buffers
  set group [loose_fence_at $block $x $y]
  if {$group ne "" && $group ne "NULL"} {
    $group addInst $inst
    incr fenced
  }
}
if {$port_buffers == 0} {
  utl::error FLW 961 "top_loose: no port buffer found"
}
puts "Top loose cells: $port_buffers port buffers put on their ports, $fenced of them into a fence"

# Collect the other cells that belong to no fence
set pattern $::env(TOP_STAGE_PATTERN)
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$inst isFixed] || [regexp $pattern [$inst getName]]} {
    continue
  }
  set signals 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$signals} {
    lappend loose $inst
  }
}
puts "Top loose cells: [llength $loose] cells outside the fences"

# Move each to the median of its terminals, and repeat until the moves settle
set before [dict create]
foreach inst $loose {
  dict set before $inst [[$inst getBBox] xMin],[[$inst getBBox] yMin]
}
for {set pass 0} {$pass < 30} {incr pass} {
  set moved 0
  foreach inst $loose {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [loose_iterm_point $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set xy [$bterm getFirstPinLocation]
        if {[lindex $xy 0]} {
          lappend xs [lindex $xy 1]
          lappend ys [lindex $xy 2]
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set master [$inst getMaster]
    set x [expr {round([loose_median $xs]) - [$master getWidth] / 2}]
    set y [expr {round([loose_median $ys]) - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$die xMin]), [$die xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$die yMin]), [$die yMax] - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    set moved [expr {max($moved, abs($x - $old_x) + abs($y - $old_y))}]
    $inst setLocation $x $y
  }
  if {$moved < $dbu} {
    break
  }
}
set far 0
foreach inst $loose {
  lassign [split [dict get $before $inst] ,] x0 y0
  lassign [$inst getLocation] x1 y1
  set far [expr {max($far, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
}
puts "Top loose cells: settled after $pass passes, the farthest moved [format %.0f $far] um"
