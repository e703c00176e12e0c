# Top register stages

# The long control and frame paths cross the die through register stages of their own, and the
# reset is distributed from one register. Wire length alone does not place them, because any
# point between the two ends of a chain gives the same length, and global placement leaves
# them at one end. Each such register is moved to the mean of its driver and its loads, and the
# moves are repeated until the stages of a chain stand evenly along it. A register that drives
# many loads settles among them. Inverters and buffers are looked through. Those that a stage
# register drives move with it, and so does the gate that alone drives its input, unless a
# fence holds them.

# The cells outside the fences are placed first, by top_loose.tcl
source $::env(NRC_ROOT)/flow/scripts/top_loose.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pattern $::env(TOP_STAGE_PATTERN)

# Return the centre of an instance
proc stage_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return a single-input inverter or buffer, else an empty string
proc stage_follower {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
    return ""
  }
  return $inst
}

# Return the position of a terminal, at the pin on a slice and at the centre of a cell
# (loose_iterm_point of top_loose.tcl, sourced above)
proc stage_iterm_point {iterm} {
  return [loose_iterm_point $iterm]
}

# Return the driver of a net as a point. A cell that moves with another register stands for
# that register. Inverters and buffers are looked through, and so is the gate that feeds a
# register's own input, along its inputs other than broadcast nets such as the reset.
proc stage_source {net self} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::stage_owner $inst]} {
      set owner [dict get $::stage_owner $inst]
      if {$owner ne $self} {
        return [stage_centre $owner]
      }
      set points {}
      foreach input [$inst getITerms] {
        set far [$input getNet]
        if {[$input isInputSignal] && $far ne "NULL" && [$far getSigType] eq "SIGNAL" && [$far getITermCount] <= 16} {
          set point [stage_source $far $self]
          if {$point ne ""} {
            lappend points $point
          }
        }
      }
      return [expr {[llength $points] ? [stage_mean $points] : ""}]
    }
    if {[stage_follower $inst] ne ""} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        return [stage_source $input $self]
      }
    }
    return [stage_iterm_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    set xy [$bterm getFirstPinLocation]
    if {[lindex $xy 0]} {
      return [lrange $xy 1 2]
    }
  }
  return ""
}

# Return the loads of a net as points, in the same way
proc stage_loads {net self} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::stage_owner $inst] && [dict get $::stage_owner $inst] ne $self} {
      lappend points [stage_centre [dict get $::stage_owner $inst]]
      continue
    }
    if {[stage_follower $inst] ne ""} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend points {*}[stage_loads $output $self]
      }
      continue
    }
    lappend points [stage_iterm_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    set xy [$bterm getFirstPinLocation]
    if {[lindex $xy 0]} {
      lappend points [lrange $xy 1 2]
    }
  }
  return $points
}

# Return the mean of a list of points
proc stage_mean {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Return the data terminals of a register, leaving out its clock and scan pins
proc stage_data_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] in {D Q QN}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Find the stage registers and their followers
set stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
    lappend stages $inst
  }
}
if {[llength $stages] == 0} {
  utl::error FLW 950 "top_stages: no register matches $pattern"
}
set followers [dict create]
set ::stage_owner [dict create]
foreach inst $stages {
  dict set ::stage_owner $inst $inst
}
foreach inst $stages {
  set list {}
  foreach iterm [stage_data_iterms $inst] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [$net getITermCount] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      set next [$other getInst]
      set master [$next getMaster]
      if {$next eq $inst || [dict exists $::stage_owner $next] || [$master isBlock] || [$master isSequential] || [$next getGroup] ne "NULL"} {
        continue
      }
      if {[stage_follower $next] ne "" || [$iterm isInputSignal]} {
        lappend list $next
        dict set ::stage_owner $next $inst
      }
    }
  }
  dict set followers $inst $list
}

# Move each register to the mean of its driver and loads, and repeat until the chains settle
set before [dict create]
foreach inst $stages {
  dict set before $inst [stage_centre $inst]
}
for {set pass 0} {$pass < 40} {incr pass} {
  set moved 0
  foreach inst $stages {
    set points {}
    foreach iterm [stage_data_iterms $inst] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set point [stage_source $net $inst]
        if {$point ne ""} {
          lappend points $point
        }
      } else {
        lappend points {*}[stage_loads $net $inst]
      }
    }
    if {[llength $points] < 2} {
      continue
    }
    lassign [stage_mean $points] x y
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    lassign [stage_centre $inst] old_x old_y
    set moved [expr {max($moved, abs($x - $old_x) + abs($y - $old_y))}]
    set half_x [expr {[[$inst getMaster] getWidth] / 2}]
    set half_y [expr {[[$inst getMaster] getHeight] / 2}]
    $inst setLocation [expr {$x - $half_x}] [expr {$y - $half_y}]
    foreach follower [dict get $followers $inst] {
      $follower setLocation [expr {$x - $half_x}] [expr {$y - $half_y}]
    }
  }
  if {$moved < $dbu} {
    break
  }
}

# Report the distance that each kind of register moved
set report [dict create]
foreach inst $stages {
  lassign [dict get $before $inst] x0 y0
  lassign [stage_centre $inst] x1 y1
  regsub -all {\\?\[[0-9]+\\?\]|\$.*$} [$inst getName] {} kind
  dict lappend report $kind [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}
dict for {kind distances} $report {
  puts "Top stages: [format %-28s $kind] [llength $distances] moved up to [format %.0f [tcl::mathfunc::max {*}$distances]] um"
}
puts "Top stages: [llength $stages] registers settled after $pass passes"

# Spread the western links' middle register slices over a 40 um box half way between their
# slice's east edge and the east column, in the strip of their row. Wire length alone leaves a
# middle slice beside its strip slice, with the whole distance in one cycle.
set array_east 0
set slice_east [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nrc_slice"} {
    continue
  }
  set array_east [expr {max($array_east, [[$inst getBBox] xMax])}]
  if {[regexp {g_slice\\?\[([0-7])\\?\]} [$inst getName] -> index]} {
    dict set slice_east $index [list [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set die [$block getDieArea]
set row_height [expr {round(0.27 * $dbu)}]
set box_width [expr {40 * $dbu}]
foreach index {0 1 4 5} {
  lassign [dict get $slice_east $index] east_edge slice_bottom slice_top
  set x1 [expr {($east_edge + $array_east) / 2 - $box_width / 2}]
  if {$index < 4} {
    set y1 [expr {$slice_top + 2 * $row_height}]
    set rows [expr {([$die yMax] - $y1) / $row_height - 2}]
  } else {
    set y1 [expr {2 * $row_height}]
    set rows [expr {($slice_bottom - $y1) / $row_height - 2}]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp "^g_link\\\\?\\\[$index\\\\?\\\]\\.g_mid\\." [$inst getName]]} {
      continue
    }
    set x [expr {$x1 + ($count * 7919) % $box_width}]
    set y [expr {$y1 + (($count * 13) % $rows) * $row_height}]
    $inst setLocation $x $y
    incr count
  }
  if {$count == 0} {
    utl::error FLW 951 "top_stages: no middle register slice found for link $index"
  }
  puts "Top stages: link $index middle slice, $count cells at x = [format %.1f [expr {double($x1) / $dbu}]] um"
}

# Take the cells outside the fences out of the channels between the slices
source $::env(NRC_ROOT)/flow/scripts/top_strips.tcl
::loose_to_strips $block

# Stitch the scan chains on the settled placement
source $::env(NRC_ROOT)/flow/scripts/top_scan.tcl
