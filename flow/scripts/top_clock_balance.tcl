# Clock latency balancing of clk on the global routes

# The tree builder balances clk on its own wire estimate, before the tree's buffers are
# legalized into the strips and before any wire is routed. On run top-r14a the routed tree
# spread the mean arrival of the leaves from 581 to 1,150 ps at SS (final parasitics): chains
# of the tree builder's delay buffers on the branches of the merge's link clock gates made those
# late, and branches from the north strip to the south strip ran 410 um on M4 and M5 around the
# slices, 190 ps slower than estimated. The stage's repair works against that skew with data
# buffers and cannot close it. So, once the nets are routed, this step takes out the delay
# buffers and then delays every early group of registers until its mean arrival comes within
# TOP_CLOCK_BALANCE_TOLERANCE of a common target: a chain of buffers goes in front of each
# clock gate, each leaf buffer of the tree and each slice's clock pin (whose arrival counts
# with the slice's own insertion delay). The target is the TOP_CLOCK_BALANCE_PERCENTILE of the
# groups' mean arrivals; the groups above it are reported and left alone.
#
# FF can count too. On run top-r15a, balanced at SS alone with RVT chains, the groups spread
# 155 ps (10% to 90%) at FF: a chain buffer's delay falls to 0.45 of its SS value at FF, the
# tree's wire-heavy branches only to about 0.6. So each group has a target at SS and one at FF
# (the same percentile of each corner's means), and its chain length is the one that comes
# closest to both in the least-squares sense, with the FF shortfall scaled by the ratio of the
# two targets times TOP_CLOCK_BALANCE_FF_WEIGHT (0: SS alone). TOP_CLOCK_BALANCE_CELL should be
# the cell whose FF/SS ratio lies nearest the tree's: in the kit's tables BUFx2 has 0.455 in RVT,
# 0.509 in LVT and 0.556 in SLVT. No cell reaches the wire-heavy branches' ratio, so a fit to
# both corners leaves skew at both: with weight 1 (run top-r16 attempt a) the groups spread 84 ps
# at SS and 62 ps at FF (10% to 90%), and the late groups at SS failed hold at SS by up to 276 ps
# on the global routes.

# Arrival at a pin, by its full name, as {SS FF}, or nothing. With both corners loaded, the
# latest arrival is the slow corner's and the earliest the fast corner's.
proc top_cb_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# The slice's clock insertion delay at FF, from its fast view, like top_slice_insertion at SS
proc top_cb_fast_insertion {} {
  foreach lib $::env(FAST_LIB_FILES) {
    if {[string match *nrc_slice* [file tail $lib]]} {
      set text [exec cat $lib]
      set values {}
      foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)"
        if {![regexp $pattern $text -> value]} {
          utl::error FLW 965 "top_clock_balance: no $kind in $lib"
        }
        lappend values $value
      }
      return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
  }
  utl::error FLW 966 "top_clock_balance: no slice view among FAST_LIB_FILES"
}

# The clock groups of clk: each net that drives registers only (key: its driver), each clock
# gate on the tree above the leaves (key: the gate) and each slice's clock pin. Returns a list
# of {kind head_pin registers gate_above}: head_pin is the dbITerm in front of which a delay
# goes, and gate_above names the clock gate whose branch holds the group, if any.
# Walks through buffers and inverters, and through clock gates into their branches.
proc top_cb_groups {} {
  set block [ord::get_db_block]
  set groups {}
  set mixed 0
  set queue [list [list [[$block findBTerm clk] getNet] ""]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net above
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers {}
    set others 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        lappend groups [list slice $pin {} $above]
        incr others
        continue
      }
      if {[regexp {^(BUF|INV|CKINV)} $name]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue [list $out $above]
          incr others
        }
        continue
      }
      if {[regexp {^ICG} $name]} {
        if {[[$pin getMTerm] getName] eq "CLK"} {
          lappend groups [list gate $pin [top_cb_branch_registers $inst] $above]
          set out [[$inst findITerm GCLK] getNet]
          if {$out ne "NULL"} {
            lappend queue [list $out [$inst getName]]
          }
          incr others
        }
        continue
      }
      if {[[$pin getMTerm] getName] eq "CLK"} {
        lappend registers $pin
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    if {$others > 0} {
      incr mixed
      continue
    }
    # A leaf: the delay goes in front of its driver, when that is a buffer
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      incr mixed
      continue
    }
    lappend groups [list leaf [$driver findITerm A] $registers $above]
  }
  set ::top_cb_mixed $mixed
  return $groups
}

# The register clock pins behind a clock gate, through buffers and inverters
proc top_cb_branch_registers {gate} {
  set registers {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
        continue
      }
      if {[[$pin getMTerm] getName] eq "CLK"} {
        lappend registers $pin
      }
    }
  }
  return $registers
}

# The full name of a pin for the timer
proc top_cb_pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Mean arrival of a group as {SS FF}: of its registers, or of a slice's clock pin plus the
# slice's own insertion delay (insertion is {SS FF})
proc top_cb_mean {group insertion} {
  lassign $group kind head registers
  lassign $insertion insertion_slow insertion_fast
  if {$kind eq "slice"} {
    set arrival [top_cb_arrival [top_cb_pin_name $head]]
    if {$arrival eq ""} {
      return ""
    }
    lassign $arrival slow fast
    return [list [expr {$slow + $insertion_slow}] [expr {$fast + $insertion_fast}]]
  }
  set total_slow 0.0
  set total_fast 0.0
  set count 0
  foreach pin $registers {
    set arrival [top_cb_arrival [top_cb_pin_name $pin]]
    if {$arrival ne ""} {
      lassign $arrival slow fast
      set total_slow [expr {$total_slow + $slow}]
      set total_fast [expr {$total_fast + $fast}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$total_slow / $count}] [expr {$total_fast / $count}]]
}

# The cell that ends a slice's chain, which drives the clock net's long wire to the slice
proc top_cb_drive_master {} {
  set master [[ord::get_db] findMaster $::env(TOP_CLOCK_BALANCE_DRIVE_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 967 "top_clock_balance: no cell $::env(TOP_CLOCK_BALANCE_DRIVE_CELL)"
  }
  return $master
}

# Put a chain of count buffers in front of a pin, at the place of its instance or, for a
# slice, of the driver of its clock net. A slice's chain ends in TOP_CLOCK_BALANCE_DRIVE_CELL:
# there the chain's last buffer drives the long wire that its clock net's driver drove before
# (up to 135 um on run top-r15a, where a BUFx2 at that place gave the slices' clock pins 160 to
# 280 ps of slew at TT).
proc top_cb_chain {pin count prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_CLOCK_BALANCE_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 961 "top_clock_balance: no cell $::env(TOP_CLOCK_BALANCE_CELL)"
  }
  set net [$pin getNet]
  set inst [$pin getInst]
  set slice [[$inst getMaster] isBlock]
  if {$slice} {
    set place $inst
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set place [$other getInst]
      }
    }
  } else {
    set place $inst
  }
  lassign [$place getLocation] x y
  $pin disconnect
  set previous $net
  for {set index 0} {$index < $count} {incr index} {
    incr ::top_cb_count
    set cell $master
    if {$slice && $index == $count - 1} {
      set cell [top_cb_drive_master]
    }
    set buffer [odb::dbInst_create $block $cell ${prefix}_$::top_cb_count]
    set next [odb::dbNet_create $block ${prefix}_net_$::top_cb_count]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $next
  }
  $pin connect $previous
}

# Give the registers of each tree net that also drives buffers, gates or slices a leaf buffer
# of their own at their middle, so that they can be delayed alone. Returns how many.
proc top_cb_split_mixed {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set split 0
  set queue [list [[$block findBTerm clk] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers {}
    set others 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        incr others
      } elseif {[regexp {^(BUF|INV|CKINV)} $name]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
          incr others
        }
      } elseif {[regexp {^ICG} $name]} {
        if {[[$pin getMTerm] getName] eq "CLK"} {
          set out [[$inst findITerm GCLK] getNet]
          if {$out ne "NULL"} {
            lappend queue $out
          }
          incr others
        }
      } elseif {[[$pin getMTerm] getName] eq "CLK"} {
        lappend registers $pin
      }
    }
    if {[llength $registers] == 0 || $others == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach pin $registers {
      lassign [[$pin getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    incr split
    set buffer [odb::dbInst_create $block $master clkbal_leaf_$split]
    set leaf [odb::dbNet_create $block clkbal_leaf_net_$split]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach pin $registers {
      $pin disconnect
      $pin connect $leaf
    }
    $buffer setLocation [expr {$sx / [llength $registers]}] [expr {$sy / [llength $registers]}]
    $buffer setPlacementStatus PLACED
  }
  return $split
}

# Take up to count chain buffers of this step out from in front of a pin, last first, where the
# chain serves that pin alone, and return how many went
proc top_cb_trim {pin count} {
  set removed 0
  while {$removed < $count} {
    set net [$pin getNet]
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![regexp {^clkbal_[0-9]+$} [$driver getName]]} {
      break
    }
    set in_net [[$driver findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $pin connect $in_net
    incr removed
  }
  # A slice's chain keeps its strong last buffer
  if {$removed > 0 && [[[$pin getInst] getMaster] isBlock]} {
    foreach other [[$pin getNet] getITerms] {
      if {[$other isOutputSignal] && [regexp {^clkbal_[0-9]+$} [[$other getInst] getName]]} {
        [$other getInst] swapMaster [top_cb_drive_master]
      }
    }
  }
  return $removed
}

# Bypass the tree builder's delay buffers on clk, and return how many went
proc top_cb_bypass {} {
  set block [ord::get_db_block]
  set bypassed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_*_clk [$inst getName]]} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach pin [$out_net getITerms] {
      if {[$pin getInst] ne $inst} {
        $pin disconnect
        $pin connect $in_net
      }
    }
    foreach port [$out_net getBTerms] {
      utl::error FLW 962 "top_clock_balance: [$inst getName] drives a port"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr bypassed
  }
  return $bypassed
}

# Percentile of a list
proc top_cb_percentile {values percent} {
  set sorted [lsort -real $values]
  set index [expr {int(floor($percent / 100.0 * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

# Report the spread of the groups' mean arrivals at both corners, and return
# {groups means_slow means_fast}
proc top_cb_measure {label insertion} {
  set groups [top_cb_groups]
  set slow {}
  set fast {}
  set kept {}
  foreach group $groups {
    set mean [top_cb_mean $group $insertion]
    if {$mean eq ""} {
      continue
    }
    lappend kept $group
    lappend slow [lindex $mean 0]
    lappend fast [lindex $mean 1]
  }
  if {[llength $slow] == 0} {
    utl::error FLW 963 "top_clock_balance: no group of clk has an arrival"
  }
  foreach corner {SS FF} means [list $slow $fast] {
    puts [format "top_clock_balance: %s: %s: %d groups (%d nets with registers and other loads left out),\
      mean arrival %.1f to %.1f ps, 10%% %.1f, median %.1f, 90%% %.1f" $label $corner [llength $means] \
      $::top_cb_mixed [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
      [top_cb_percentile $means 10] [top_cb_percentile $means 50] [top_cb_percentile $means 90]]
  }
  return [list $kept $slow $fast]
}

# Delay of one chain buffer at each corner as measured, {SS FF}: the median over the groups
# that took three or more buffers in the last pass of the rise in their mean arrival per buffer
proc top_cb_calibrate {groups slow fast per_buffer} {
  set rates_slow {}
  set rates_fast {}
  foreach group $groups mean_slow $slow mean_fast $fast {
    set name [top_cb_pin_name [lindex $group 1]]
    if {![dict exists $::top_cb_trial $name]} {
      continue
    }
    lassign [dict get $::top_cb_trial $name] before_slow before_fast count
    if {$count >= 3} {
      lappend rates_slow [expr {($mean_slow - $before_slow) / $count}]
      lappend rates_fast [expr {($mean_fast - $before_fast) / $count}]
    }
  }
  set ::top_cb_trial [dict create]
  if {[llength $rates_slow] < 10} {
    return $per_buffer
  }
  set measured [list [top_cb_percentile $rates_slow 50] [top_cb_percentile $rates_fast 50]]
  puts [format "top_clock_balance: one chain buffer measured %.1f ps at SS and %.1f ps at FF (medians of %d groups)" \
    {*}$measured [llength $rates_slow]]
  return $measured
}

# Report the latest groups at SS, with their FF means
proc top_cb_report_late {groups slow fast count} {
  set order [lsort -real -decreasing -indices $slow]
  foreach index [lrange $order 0 [expr {$count - 1}]] {
    lassign [lindex $groups $index] kind head registers above
    puts [format "top_clock_balance: late %-5s %7.1f ps (FF %6.1f) %s (%d registers%s)" $kind [lindex $slow $index] \
      [lindex $fast $index] [top_cb_pin_name $head] [llength $registers] \
      [expr {$above ne "" ? ", under $above" : ""}]]
  }
}

# Report the earliest groups at FF, with their SS means
proc top_cb_report_early_fast {groups slow fast count} {
  set order [lsort -real -increasing -indices $fast]
  foreach index [lrange $order 0 [expr {$count - 1}]] {
    lassign [lindex $groups $index] kind head registers above
    puts [format "top_clock_balance: early at FF %-5s %6.1f ps (SS %7.1f) %s (%d registers%s)" $kind \
      [lindex $fast $index] [lindex $slow $index] [top_cb_pin_name $head] [llength $registers] \
      [expr {$above ne "" ? ", under $above" : ""}]]
  }
}

# Chain length for a group from its shortfalls at both corners: the least-squares fit of
# count * per_buffer to the shortfalls, the FF one scaled by weight. Negative for a late group.
proc top_cb_count {short_slow short_fast per_buffer weight} {
  lassign $per_buffer buffer_slow buffer_fast
  set numerator [expr {$buffer_slow * $short_slow + $weight * $weight * $buffer_fast * $short_fast}]
  set denominator [expr {$buffer_slow * $buffer_slow + $weight * $weight * $buffer_fast * $buffer_fast}]
  return [expr {int(round($numerator / $denominator))}]
}

# Balance: one pass of delay chains from the measured shortfalls at both corners against the
# targets {SS FF}, with the delay of one chain buffer taken as per_buffer {SS FF} ps
proc top_cb_pass {targets insertion per_buffer pass} {
  lassign [top_cb_measure "pass $pass, before" $insertion] groups slow fast
  lassign $targets target_slow target_fast
  set weight [expr {$::env(TOP_CLOCK_BALANCE_FF_WEIGHT) * $target_slow / $target_fast}]
  set tolerance $::env(TOP_CLOCK_BALANCE_TOLERANCE)
  set added 0
  set late 0
  set trimmed 0
  set delayed [dict create]
  foreach kind {gate slice leaf} {
    foreach group $groups mean_slow $slow mean_fast $fast {
      lassign $group group_kind head registers above
      if {$group_kind ne $kind || ($above ne "" && [dict exists $delayed $above])} {
        continue
      }
      set short_slow [expr {$target_slow - $mean_slow}]
      set short_fast [expr {$target_fast - $mean_fast}]
      if {abs($short_slow) <= $tolerance && abs($short_fast) * $weight <= $tolerance} {
        continue
      }
      set count [top_cb_count $short_slow $short_fast $per_buffer $weight]
      if {$count < 0} {
        incr late
        set taken [top_cb_trim $head [expr {-$count}]]
        incr trimmed $taken
        if {$taken > 0 && $kind eq "gate"} {
          dict set delayed [[$head getInst] getName] 1
        }
        continue
      }
      if {$count < 1} {
        continue
      }
      top_cb_chain $head $count clkbal
      incr added $count
      dict set ::top_cb_trial [top_cb_pin_name $head] [list $mean_slow $mean_fast $count]
      if {$kind eq "gate"} {
        dict set delayed [[$head getInst] getName] 1
      }
    }
  }
  puts [format "top_clock_balance: pass %d: targets %.1f ps at SS and %.1f ps at FF, %d buffers added,\
    %d groups later than the targets, %d chain buffers taken out of them" $pass $target_slow $target_fast \
    $added $late $trimmed]
  return [expr {$added + $trimmed}]
}

# Legalize the new buffers into their fences
proc top_cb_legalize {} {
  source $::env(NRC_ROOT)/flow/scripts/top_fence_members.tcl
  detailed_placement {*}$::env(TOP_DETAIL_PLACEMENT_ARGS)
  set violations [check_placement -verbose]
  if {$violations ne ""} {
    utl::error FLW 964 "top_clock_balance: placement violations after legalization: $violations"
  }
}

# Route the changed nets again and update the parasitics
proc top_cb_reroute {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc top_clock_balance {} {
  set ::top_cb_count 0
  set ::top_cb_trial [dict create]
  set insertion [list [top_slice_insertion] [top_cb_fast_insertion]]
  puts [format "top_clock_balance: slice insertion delay %.1f ps at SS, %.1f ps at FF" {*}$insertion]
  global_route -start_incremental
  puts "top_clock_balance: bypassed [top_cb_bypass] delay buffers"
  puts "top_clock_balance: gave [top_cb_split_mixed] groups of registers on inner nets a leaf buffer"
  top_cb_legalize
  top_cb_reroute
  lassign [top_cb_measure "after the bypass" $insertion] groups slow fast
  top_cb_report_late $groups $slow $fast 40
  top_cb_report_early_fast $groups $slow $fast 20
  set targets [list [top_cb_percentile $slow $::env(TOP_CLOCK_BALANCE_PERCENTILE)] \
    [top_cb_percentile $fast $::env(TOP_CLOCK_BALANCE_PERCENTILE)]]
  set per_buffer [list $::env(TOP_CLOCK_BALANCE_BUFFER_PS) $::env(TOP_CLOCK_BALANCE_BUFFER_FF_PS)]
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {$pass > 1} {
      lassign [top_cb_measure "pass $pass, calibration" $insertion] groups slow fast
      set per_buffer [top_cb_calibrate $groups $slow $fast $per_buffer]
    }
    global_route -start_incremental
    set added [top_cb_pass $targets $insertion $per_buffer $pass]
    top_cb_legalize
    top_cb_reroute
    if {$added == 0} {
      break
    }
  }
  lassign [top_cb_measure "after balancing" $insertion] groups slow fast
  top_cb_report_late $groups $slow $fast 20
  top_cb_report_early_fast $groups $slow $fast 20
}
