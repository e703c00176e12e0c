# Slice clock pins on the top's register tree

# The tree builder puts every hardened block on a macro tree of its own, with the clock gates,
# and balances it against the register tree by chains of delay buffers, which left the top's
# registers spread over 300 ps. So the slices' clock pins come off the net before the tree is
# built, and each is then hung on the register tree at the point whose arrival lies the slice's
# own insertion delay ahead of the mean arrival at the top's registers. The slice's registers
# are then clocked with the top's, as flat timing would show.

# Take the slices' clock pins off their net before the tree is built
proc top_slice_clocks_detach {} {
  set block [ord::get_db_block]
  set ::top_slice_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nrc_slice"} {
      continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    lappend ::top_slice_clocks [list [$inst getName] [$net getName]]
    $pin disconnect
  }
  if {[llength $::top_slice_clocks] != 8} {
    utl::error FLW 943 "top_slice_clocks: found [llength $::top_slice_clocks] slice clock pins, expected 8"
  }
  puts "top_slice_clocks: took 8 slice clock pins off [lsort -unique [lmap entry $::top_slice_clocks {lindex $entry 1}]]"
}

# Read the slice's insertion delay from its slow view: the mean of the rising minimum and
# maximum clock tree paths of its clock pin
proc top_slice_insertion {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *nrc_slice* [file tail $lib]]} {
      set text [exec cat $lib]
      set values {}
      foreach kind {min_clock_tree_path max_clock_tree_path} {
        # The brace of the table is matched as \x7b, so that the pattern keeps braces balanced
        set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)"
        if {![regexp $pattern $text -> value]} {
          utl::error FLW 944 "top_slice_clocks: no $kind in $lib"
        }
        lappend values $value
      }
      return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
  }
  utl::error FLW 945 "top_slice_clocks: no slice view among SLOW_LIB_FILES"
}

# Return the nets of a clock's register tree, from its port through buffers, with the driving
# buffer of each. Clock gates and registers end the walk.
proc top_tree_nets {port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set found {}
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[$pin getIoType] ne "INPUT"} {
        continue
      }
      if {![regexp {^BUF} $master]} {
        continue
      }
      set out [$inst findITerm Y]
      set next [$out getNet]
      if {$next ne "NULL"} {
        lappend found [list $next $inst]
        lappend queue $next
      }
    }
  }
  return $found
}

# Hang each slice's clock pin on the register tree
proc top_slice_clocks_attach {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  estimate_parasitics -placement

  # Mean arrival at the top's registers on clk, at the slow corner
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 946 "top_slice_clocks: no register on clk has an arrival"
  }
  set mean [expr {$total / $count}]
  set insertion [top_slice_insertion]
  set target [expr {$mean - $insertion}]
  puts "top_slice_clocks: mean arrival at $count registers [format %.1f $mean] ps, slice insertion [format %.1f $insertion] ps, target at the slice pins [format %.1f $target] ps"

  # Arrival at each tree buffer's output, and its place
  set candidates {}
  foreach entry [top_tree_nets clk] {
    lassign $entry net inst
    set out [get_pins -quiet "[$inst getName]/Y"]
    if {$out eq ""} {
      continue
    }
    set arrival [get_property $out arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set box [$inst getBBox]
    lappend candidates [list $net $inst $arrival [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  puts "top_slice_clocks: [llength $candidates] nets on the register tree of clk"

  # For each slice, take the tree net whose arrival, plus the new buffer and the buffered wire
  # to the slice, comes closest to the target. The wire is costed at TOP_CLOCK_PS_PER_UM. Only
  # taps on the slice's own side of the channel between the rows count: a slice's clock pin
  # faces its strip, and a tap on the other side puts the wire across a slice row, which the
  # global router then takes over the slices on layers that they block (run top-r10d).
  set middle_sum 0
  foreach entry $::top_slice_clocks {
    set box [[$block findInst [lindex $entry 0]] getBBox]
    set middle_sum [expr {$middle_sum + ([$box yMin] + [$box yMax]) / 2}]
  }
  set middle [expr {$middle_sum / [llength $::top_slice_clocks]}]
  set per_um $::env(TOP_CLOCK_PS_PER_UM)
  set index 0
  foreach entry $::top_slice_clocks {
    lassign $entry name old_net
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok px py
    if {!$ok} {
      utl::error FLW 947 "top_slice_clocks: $name/clk has no shape"
    }
    set best {}
    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate net driver arrival x y
      if {($py >= $middle) != ($y >= $middle)} {
        continue
      }
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      set estimate [expr {$arrival + 25.0 + $per_um * $distance}]
      set cost [expr {abs($estimate - $target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [concat $candidate $distance $estimate]
      }
    }
    if {$best eq {}} {
      utl::error FLW 948 "top_slice_clocks: no tree net for $name/clk"
    }
    lassign $best net driver arrival x y distance estimate

    # Drive the pin from a buffer of its own beside the tap. The wire to the slice is buffered
    # by repair_clock_nets below.
    set new_buffer [odb::dbInst_create $block $buffer slice_clkbuf_$index]
    set new_net [odb::dbNet_create $block slice_clknet_$index]
    $new_net setSigType CLOCK
    [$new_buffer findITerm A] connect $net
    [$new_buffer findITerm Y] connect $new_net
    $pin connect $new_net
    $new_buffer setLocation $x $y
    $new_buffer setPlacementStatus PLACED
    puts "top_slice_clocks: $name/clk on [$net getName] ([format %.1f $arrival] ps, [format %.0f $distance] um away, estimate [format %.1f $estimate] ps) by slice_clkbuf_$index"
    incr index
  }
  estimate_parasitics -placement
  repair_clock_nets
  global_connect
}

# Report the arrival at each slice's clock pin against the target
proc top_slice_clocks_report {} {
  estimate_parasitics -placement
  foreach entry $::top_slice_clocks {
    set name [lindex $entry 0]
    set pin [get_pins "$name/clk"]
    puts "top_slice_clocks: $name/clk arrives at [format %.1f [get_property $pin arrival_max_rise]] ps (slow, rising)"
  }
}
