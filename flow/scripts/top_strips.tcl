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

  # Find the cells in the band. The timing ECO's repeaters (clkrep_, datarep_) stay where it put
  # them, beside the loads that they drive: moved by their anchors, the clock repeaters of run
  # top-r16m went to the far strip (slice 6's, put at its clock pin in the south, went to the
  # north strip, and its two wires read 230 and 214 ps at FF).
  set band [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"
        || [regexp {^(clkrep|datarep)_[0-9]+$} [$inst getName]]} {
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

# Split every net that joins the two sides of the slice rows where no channel lies under its
# box. FastRoute searches for a detour only near a net's box, so such a net stays on the
# blocked layers over the slices however long it iterates (run top-r10d: the clock tree's
# branches between the strips and the scan chain from the north row to the south row). A
# pair of buffers at the two mouths of the nearest channel between the slice columns carries
# the wire across: the one on the driver's side, in its strip, takes the far side's loads, and
# drives the one on the far side, which drives them. Each of the three nets then lies in a strip
# or in the channel. With a single buffer half way down the channel (run top-r11a), both halves
# still had boxes over a slice, and FastRoute took the wires from the north-east slice's scan
# outputs straight down over it, where the slices leave no capacity, in its first pass.
# Clock nets are left whole. A pair adds about 140 ps that the tree builder never sees, and one
# branch of run top-r13a's tree crossed three times. Without the pairs, the same placement's
# tree read -317.8 ps setup and -215.6 ps hold instead of -432.7 ps and -358.7 ps, and the global
# route cleared its two crossing clock nets after 13 extra iterations.
proc ::split_crossing_nets {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set west [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
  set south [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
  set east [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
  set north [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
  set middle [expr {($south + $north) / 2}]
  set edges [lsort -unique -integer [concat {*}[lmap b $boxes {list [lindex $b 0] [lindex $b 2]}]]]
  set channels {}
  for {set i 1} {$i + 1 < [llength $edges]} {incr i 2} {
    lappend channels [list [lindex $edges $i] [lindex $edges [expr {$i + 1}]]]
  }
  set data_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  if {$data_buffer eq "NULL"} {
    utl::error FLW 963 "top_strips: buffer master not found"
  }
  set split 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "SIGNAL"} {
      continue
    }
    if {[$net getBTermCount] > 0 || [$net getITermCount] < 2} {
      continue
    }
    # Sort the terminals by side, and find the driver
    set driver ""
    set terms {}
    set sides [dict create north 0 south 0]
    set xs {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          continue
        }
      } else {
        lassign [::loose_centre $inst] x y
      }
      lappend xs $x
      if {[$iterm isOutputSignal]} {
        set driver [list $iterm $x $y]
        continue
      }
      set side [expr {$y >= $middle ? "north" : "south"}]
      dict incr sides $side
      lappend terms [list $iterm $x $y $side]
    }
    if {$driver eq ""} {
      continue
    }
    lassign $driver driver_iterm dx dy
    set driver_side [expr {$dy >= $middle ? "north" : "south"}]
    set far_side [expr {$driver_side eq "north" ? "south" : "north"}]
    if {[dict get $sides $far_side] == 0} {
      continue
    }
    # Keep nets whose box reaches an end column or holds a channel
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    if {$x1 <= $west || $x2 >= $east} {
      continue
    }
    set covered 0
    foreach channel $channels {
      lassign $channel c1 c2
      if {$x2 >= $c1 && $x1 <= $c2} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    # Buffer the far side's loads from the nearest channel
    set centre [expr {($x1 + $x2) / 2}]
    set best ""
    foreach channel $channels {
      set c [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
      if {$best eq "" || abs($c - $centre) < abs($best - $centre)} {
        set best $c
      }
    }
    set master $data_buffer
    set id [$net getId]
    set near [odb::dbInst_create $block $master "cross_buf_$id"]
    set far [odb::dbInst_create $block $master "cross_far_$id"]
    set channel_net [odb::dbNet_create $block "cross_net_$id"]
    set far_net [odb::dbNet_create $block "cross_far_net_$id"]
    $channel_net setSigType $type
    $far_net setSigType $type
    [$near findITerm A] connect $net
    [$near findITerm Y] connect $channel_net
    [$far findITerm A] connect $channel_net
    [$far findITerm Y] connect $far_net
    foreach term $terms {
      lassign $term iterm x y side
      if {$side eq $far_side} {
        $iterm disconnect
        $iterm connect $far_net
      }
    }
    set row [expr {round(0.27 * $dbu)}]
    set x [expr {$best - [$master getWidth] / 2}]
    set north_y [expr {$north + $row}]
    set south_y [expr {$south - $row - [$master getHeight]}]
    $near setLocation $x [expr {$driver_side eq "north" ? $north_y : $south_y}]
    $far setLocation $x [expr {$driver_side eq "north" ? $south_y : $north_y}]
    $near setPlacementStatus PLACED
    $far setPlacementStatus PLACED
    incr split
  }
  if {$split} {
    global_connect
  }
  puts "Top crossing nets: $split nets split by a pair of buffers at the mouths of a channel between the slice columns"
}
