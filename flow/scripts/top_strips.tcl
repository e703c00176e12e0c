# Top cells between the slice rows

# Every cell outside the fences that stands between the strips, over the slice array or in a
# channel, is moved before each legalization. The channels are 10.8 um wide, and in run
# top-r10a global route overflowed where the frame slots' and the slices' control registers
# had settled in the channel between the rows, half way between the west and east columns. In
# run top-r10b the long-wire buffers of those paths stood there, and FastRoute took the wires
# between them and the strips straight over the slices on M3 and M5, where the slices leave no
# capacity.
#
# A cell's side comes from its anchors: the terminals that it reaches through nets of at most 16
# terminals, passing through other such cells, that stand outside the band. Anchors in the
# columns at the ends count for neither side, since a column reaches both strips. A cell with
# anchors on one side moves, at its x, into that side's strip. A cell with anchors on both
# sides carries a wire across the rows, and moves into the nearest channel between the slice
# columns, within 30 um of the channel between the rows, where its wires cross the rows on
# every layer and reach the end columns along the channel between the rows. A cell with no anchor takes
# the strip of its bit's parity (even north, odd south), so that a register and the next stage
# of the same bit share a strip, and the north strip without a bit number.
proc ::loose_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::loose_to_strips {block} {
  set dbu [$block getDbUnitsPerMicron]
  set west ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$west eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] west south east north
    } else {
      set west [expr {min($west, [$box xMin])}]
      set south [expr {min($south, [$box yMin])}]
      set east [expr {max($east, [$box xMax])}]
      set north [expr {max($north, [$box yMax])}]
    }
  }
  set middle [expr {($south + $north) / 2}]
  set row [expr {round(0.27 * $dbu)}]

  # Find the cells in the band
  set band [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [::loose_centre $inst] x y
    if {$x > $west && $x < $east && $y > $south && $y < $north} {
      dict set band $inst 1
    }
  }

  # The channels between the slice columns
  set channels {}
  set slice_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend slice_boxes [list [$box xMin] [$box xMax]]
    }
  }
  set edges [lsort -unique -integer [concat {*}$slice_boxes]]
  for {set i 1} {$i + 1 < [llength $edges]} {incr i 2} {
    lappend channels [expr {([lindex $edges $i] + [lindex $edges [expr {$i + 1}]]) / 2}]
  }

  # Choose each cell's side from its anchors. Anchors in the columns at the ends count for
  # neither side, since a column reaches both strips.
  set sides [dict create]
  set crossing 0
  dict for {inst -} $band {
    set seen [dict create $inst 1]
    set queue [list $inst]
    set north_anchors 0
    set south_anchors 0
    while {[llength $queue] && [dict size $seen] < 64} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] > 16} {
          continue
        }
        set points {}
        foreach other [$net getITerms] {
          set next [$other getInst]
          if {[dict exists $seen $next]} {
            continue
          }
          dict set seen $next 1
          if {[dict exists $band $next]} {
            lappend queue $next
          } elseif {[[$next getMaster] isBlock]} {
            set xy [$other getAvgXY]
            if {[lindex $xy 0]} {
              lappend points [lrange $xy 1 2]
            }
          } else {
            lappend points [::loose_centre $next]
          }
        }
        foreach bterm [$net getBTerms] {
          set xy [$bterm getFirstPinLocation]
          if {[lindex $xy 0]} {
            lappend points [lrange $xy 1 2]
          }
        }
        foreach point $points {
          lassign $point x y
          if {$x <= $west || $x >= $east} {
            continue
          }
          if {$y >= $middle} {
            incr north_anchors
          } else {
            incr south_anchors
          }
        }
      }
    }
    if {$north_anchors && $south_anchors} {
      set side channel
      incr crossing
    } elseif {$north_anchors} {
      set side north
    } elseif {$south_anchors} {
      set side south
    } elseif {[regexp {\[([0-9]+)\\?\]} [$inst getName] -> bit] && $bit % 2} {
      set side south
    } else {
      set side north
    }
    dict set sides $inst $side
  }

  # Move them: to a strip, or for a cell whose anchors lie on both sides, into the nearest
  # channel between the slice columns, where its wires can cross the rows on every layer
  set moved_north 0
  set moved_south 0
  set moved_channel 0
  dict for {inst side} $sides {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {$side eq "north"} {
      $inst setLocation [$box xMin] [expr {$north + $row}]
      incr moved_north
    } elseif {$side eq "south"} {
      $inst setLocation [$box xMin] [expr {$south - $row - [$master getHeight]}]
      incr moved_south
    } else {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set best ""
      foreach channel $channels {
        if {$best eq "" || abs($channel - $x) < abs($best - $x)} {
          set best $channel
        }
      }
      set y [expr {min(max([$box yMin], $middle - 30 * $dbu), $middle + 30 * $dbu)}]
      if {$best ne ""} {
        $inst setLocation [expr {$best - [$master getWidth] / 2}] $y
      }
      incr moved_channel
    }
  }
  puts "Top loose cells: moved $moved_north cells from between the slice rows into the north strip, $moved_south into the south strip and $moved_channel that cross the rows into the channels between the slice columns"
}
