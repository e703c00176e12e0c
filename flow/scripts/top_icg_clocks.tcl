# Clock gates and stray leaves of clk on the top's register tree (a trial, TOP_CLOCK_REHANG=1)

# The tree builder puts every clock gate of clk on a macro tree of its own, 54 sinks spread over
# the die, and balances that tree against the register tree with delay buffers. In run
# top-r14a's tree stage the setup skew between two link register slices reached 476 ps, and a
# probe of its repaired tree (platform wire parasitics) put the gates' clock pins anywhere from
# 530 to 1,100 ps at SS. Seven delay buffers, 190 ps, stood ahead of the register tree's root,
# and the south strip's leaves hung on 175 um wires down the channels from branches in the north
# strip. So the gates' clock pins come off the macro tree, the macro tree and the delay buffers
# go, the leaves whose registers stray more than 25 ps from the mean are hung again on an inner
# net, and each gate's clock pin is hung where its registers then arrive at the mean, as the
# slices' clock pins are (top_slice_clocks.tcl).

# Whether a clock pin at (px, py) may take a tap at (x, y). A tap on the pin's own side of the
# slice rows serves. A tap across the rows serves when the box of the two holds a channel
# between the slice columns or reaches an end column: the shortest route then runs down that
# channel, and the global router finds it inside the net's box. Elsewhere the wire would cross
# a slice row, which the global router takes over the slices on layers that they block (run
# top-r10d).
proc top_tap_allowed {x y px py middle} {
  if {($py >= $middle) == ($y >= $middle)} {
    return 1
  }
  if {![info exists ::top_tap_channels]} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box xMax]]
      }
    }
    set edges [lsort -unique -integer [concat {*}$boxes]]
    set ::top_tap_west [lindex $edges 0]
    set ::top_tap_east [lindex $edges end]
    set ::top_tap_channels {}
    for {set i 1} {$i + 1 < [llength $edges]} {incr i 2} {
      lappend ::top_tap_channels [list [lindex $edges $i] [lindex $edges [expr {$i + 1}]]]
    }
  }
  set x1 [expr {min($x, $px)}]
  set x2 [expr {max($x, $px)}]
  if {$x1 <= $::top_tap_west || $x2 >= $::top_tap_east} {
    return 1
  }
  foreach channel $::top_tap_channels {
    lassign $channel c1 c2
    if {$x1 <= $c1 && $x2 >= $c2} {
      return 1
    }
  }
  return 0
}

# Mean arrival at the clock pins of the registers behind a gate's output, through buffers and
# inverters of the branch
proc top_icg_branch_arrival {gate} {
  set queue [list [[$gate findITerm GCLK] getNet]]
  set total 0.0
  set count 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
        continue
      }
      set sta_pin [get_pins -quiet "[$inst getName]/[[$pin getMTerm] getName]"]
      if {$sta_pin eq "" || [[$pin getMTerm] getName] ne "CLK"} {
        continue
      }
      set arrival [get_property $sta_pin arrival_max_rise]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 950 "top_icg_clocks: no register behind [$gate getName]"
  }
  return [list [expr {$total / $count}] $count]
}

# Take out the clock buffers of clk whose output net no longer reaches a sink. A buffer whose
# output is open is one of the tree builder's dummy loads and goes with the net that it loads.
proc top_icg_prune {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach entry [top_tree_nets clk] {
      lassign $entry net driver
      set live 0
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set inst [$pin getInst]
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] \
              && [$out getNet] eq "NULL"} {
          continue
        }
        set live 1
        break
      }
      if {$live || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {$inst ne $driver} {
          odb::dbInst_destroy $inst
          incr removed
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
  return $removed
}

# Bypass the tree builder's delay buffers on clk. They balanced the register tree against the
# macro tree, which is gone, and in run top-r14a put seven buffers, 190 ps, ahead of the root
# of the register tree.
proc top_icg_bypass_delay_buffers {} {
  set bypassed 0
  foreach entry [top_tree_nets clk] {
    lassign $entry net driver
    if {![string match delaybuf_* [$driver getName]]} {
      continue
    }
    set in_net [[$driver findITerm A] getNet]
    foreach pin [$net getITerms] {
      if {[$pin getInst] ne $driver} {
        $pin disconnect
        $pin connect $in_net
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr bypassed
  }
  return $bypassed
}

# Mean arrival at the registers on clk that no gate drives
proc top_icg_register_mean {} {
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
    utl::error FLW 952 "top_icg_clocks: no register on clk has an arrival"
  }
  return [list [expr {$total / $count}] $count]
}

# Tree nets of clk with the arrival at their driver's output and its place, leaving out the
# nets that drive registers only when asked
proc top_icg_candidates {without_leaves} {
  set candidates {}
  foreach entry [top_tree_nets clk] {
    lassign $entry net inst
    if {$without_leaves && [top_icg_leaf_registers $net] ne ""} {
      continue
    }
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
  return $candidates
}

# The register clock pins of a net that drives registers and nothing else (a leaf of the
# register tree), or nothing
proc top_icg_leaf_registers {net} {
  set registers {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|ICG)} $master] || [[$inst getMaster] isBlock]} {
      if {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] eq "NULL"} {
        continue
      }
      return {}
    }
    if {[[$pin getMTerm] getName] eq "CLK"} {
      lappend registers $pin
    }
  }
  return $registers
}

# The middle of the slice rows
proc top_icg_middle {} {
  set block [ord::get_db_block]
  set middle_sum 0
  set slices 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nrc_slice"} {
      set box [$inst getBBox]
      set middle_sum [expr {$middle_sum + ([$box yMin] + [$box yMax]) / 2}]
      incr slices
    }
  }
  if {$slices == 0} {
    utl::error FLW 955 "top_icg_clocks: no slice"
  }
  return [expr {$middle_sum / $slices}]
}

# Hang a clock pin, by a new buffer, on the candidate tree net whose arrival plus the buffer and
# the buffered wire comes within 15 ps of the target with the shortest wire, or else closest to
# the target. Return the tap, or nothing when no tap is allowed.
proc top_icg_hang {pin target candidates prefix index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set per_um $::env(TOP_CLOCK_PS_PER_UM)
  set middle [top_icg_middle]
  lassign [$pin getAvgXY] ok px py
  if {!$ok} {
    utl::error FLW 953 "top_icg_clocks: [[$pin getInst] getName] has no pin shape"
  }
  set best {}
  set best_cost 1e9
  set near {}
  set near_distance 1e9
  foreach candidate $candidates {
    lassign $candidate net driver arrival x y
    if {![top_tap_allowed $x $y $px $py $middle]} {
      continue
    }
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    set estimate [expr {$arrival + 25.0 + $per_um * $distance}]
    set cost [expr {abs($estimate - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [concat $candidate $distance $estimate]
    }
    if {$cost <= 15.0 && $distance < $near_distance} {
      set near_distance $distance
      set near [concat $candidate $distance $estimate]
    }
  }
  if {$near ne {}} {
    set best $near
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best net driver arrival x y distance estimate
  set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set new_buffer [odb::dbInst_create $block $buffer ${prefix}_clkbuf_$index]
  set new_net [odb::dbNet_create $block ${prefix}_clknet_$index]
  $new_net setSigType CLOCK
  $pin disconnect
  [$new_buffer findITerm A] connect $net
  [$new_buffer findITerm Y] connect $new_net
  $pin connect $new_net
  $new_buffer setLocation $x $y
  $new_buffer setPlacementStatus PLACED
  return [list $net $arrival $distance $estimate]
}

proc top_icg_clocks_rehang {} {
  set block [ord::get_db_block]
  set ::top_icg_taps [dict create]
  estimate_parasitics -placement

  # The clock gates on clk, and the delay of each one's branch: from its clock pin to the mean
  # arrival at the registers behind it
  set clk_net [[$block findBTerm clk] getNet]
  set tree_nets [concat [list $clk_net] [lmap entry [top_tree_nets clk] {lindex $entry 0}]]
  set gates {}
  set gated_regs 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $tree_nets [[$inst findITerm CLK] getNet]] < 0} {
      continue
    }
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    lassign [top_icg_branch_arrival $inst] branch_mean count
    incr gated_regs $count
    lappend gates [list $inst [expr {$branch_mean - $arrival}] $arrival $branch_mean]
  }
  if {[llength $gates] == 0} {
    utl::error FLW 951 "top_icg_clocks: no clock gate on clk"
  }
  puts "top_icg_clocks: [llength $gates] clock gates on clk with $gated_regs registers behind them"

  # Take each gate's clock pin off the macro tree, the macro tree out, and the delay buffers
  # ahead of the register tree away
  foreach entry $gates {
    [[lindex $entry 0] findITerm CLK] disconnect
  }
  puts "top_icg_clocks: took out [top_icg_prune] instances of the macro tree"
  puts "top_icg_clocks: bypassed [top_icg_bypass_delay_buffers] delay buffers"
  estimate_parasitics -placement
  lassign [top_icg_register_mean] mean count
  puts "top_icg_clocks: mean arrival at $count registers on the register tree [format %.1f $mean] ps"

  # Leaves of the register tree whose registers lie more than 25 ps from that mean are hung
  # again on an inner net of the tree, each by a buffer of its own. In run top-r14a the south
  # strip's leaves hung on 175 um wires down the channels from the tree's branches in the north
  # strip, and their registers arrived up to 270 ps after the north strip's.
  set leaves {}
  foreach entry [top_tree_nets clk] {
    lassign $entry net driver
    set registers [top_icg_leaf_registers $net]
    if {$registers eq ""} {
      continue
    }
    set total 0.0
    set n 0
    foreach pin $registers {
      set arrival [get_property [get_pins "[[$pin getInst] getName]/CLK"] arrival_max_rise]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr n
      }
    }
    if {$n == 0} {
      continue
    }
    set leaf_mean [expr {$total / $n}]
    if {abs($leaf_mean - $mean) <= 25.0} {
      continue
    }
    set input [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]
    lappend leaves [list $driver [expr {$leaf_mean - $input}] $leaf_mean]
  }
  set candidates [top_icg_candidates 1]
  set index 0
  foreach entry $leaves {
    lassign $entry driver branch leaf_mean
    set target [expr {$mean - $branch}]
    set tap [top_icg_hang [$driver findITerm A] $target $candidates leaf $index]
    if {$tap eq {}} {
      puts "top_icg_clocks: leaf [$driver getName] at [format %.1f $leaf_mean] ps has no tap"
      continue
    }
    lassign $tap net arrival distance estimate
    puts "top_icg_clocks: leaf [$driver getName] at [format %.1f $leaf_mean] ps on [$net getName] ([format %.1f $arrival] ps, [format %.0f $distance] um away, estimate [format %.1f $estimate] ps against [format %.1f $target] ps) by leaf_clkbuf_$index"
    incr index
  }
  puts "top_icg_clocks: hung $index of [llength $leaves] leaves again"
  puts "top_icg_clocks: took out [top_icg_prune] instances of the old branches"
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement
  lassign [top_icg_register_mean] mean count
  puts "top_icg_clocks: mean arrival at $count registers on the register tree [format %.1f $mean] ps"

  # Hang each gate's clock pin where its registers then arrive at the registers' mean
  set candidates [top_icg_candidates 0]
  set index 0
  foreach entry $gates {
    lassign $entry gate branch old_arrival old_mean
    set target [expr {$mean - $branch}]
    set tap [top_icg_hang [$gate findITerm CLK] $target $candidates icg $index]
    if {$tap eq {}} {
      utl::error FLW 954 "top_icg_clocks: no tree net for [$gate getName]/CLK"
    }
    lassign $tap net arrival distance estimate
    dict set ::top_icg_taps [$gate getName] [list icg_clkbuf_$index $distance]
    puts "top_icg_clocks: [$gate getName]/CLK was at [format %.1f $old_arrival] ps with its registers at [format %.1f $old_mean] ps; on [$net getName] ([format %.1f $arrival] ps, [format %.0f $distance] um away, estimate [format %.1f $estimate] ps against [format %.1f $target] ps) by icg_clkbuf_$index"
    incr index
  }
  set ::top_icg_gates $gates
  set ::top_icg_mean $mean
  estimate_parasitics -placement
  repair_clock_nets
  top_icg_refine
  global_connect
}

# Hang again each gate whose registers lie more than 20 ps from the mean. Long wires cost more
# than TOP_CLOCK_PS_PER_UM (in run top-r14a's trial, 0.88 ps/um over 445 um to the east
# column's gates), so the new tap is costed at the delay per micron that the gate's first wire
# showed. The first buffer and the long-wire buffers behind it come out.
proc top_icg_refine {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set redo {}
  foreach entry $::top_icg_gates {
    lassign $entry gate branch
    lassign [top_icg_branch_arrival $gate] branch_mean count
    set off [expr {$branch_mean - $::top_icg_mean}]
    if {abs($off) <= 20.0} {
      continue
    }
    lassign [dict get $::top_icg_taps [$gate getName]] buffer_name distance
    set clock_pin [$gate findITerm CLK]
    set pin_arrival [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
    set buffer_arrival [get_property [get_pins "$buffer_name/A"] arrival_max_rise]
    set per_um $::env(TOP_CLOCK_PS_PER_UM)
    if {$distance > 20.0} {
      set per_um [expr {max($per_um, ($pin_arrival - $buffer_arrival - 25.0) / $distance)}]
    }
    # The chain from the first buffer to the gate, one load on each net
    set chain {}
    set net [$clock_pin getNet]
    while {1} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || [llength [$net getITerms]] != 2} {
        break
      }
      lappend chain $driver $net
      if {[$driver getName] eq $buffer_name} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain] == 0 || [[lindex $chain end-1] getName] ne $buffer_name} {
      puts "top_icg_clocks: [$gate getName] is [format %+.1f $off] ps off and its wire is shared; left"
      continue
    }
    lappend redo [list $gate $branch $off $per_um $chain $pin_arrival]
  }
  foreach entry $redo {
    lassign $entry gate branch off per_um chain
    [$gate findITerm CLK] disconnect
    foreach {inst net} $chain {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  if {[llength $redo] == 0} {
    return
  }
  estimate_parasitics -placement
  set candidates [top_icg_candidates 0]
  set index 0
  set saved $::env(TOP_CLOCK_PS_PER_UM)
  foreach entry $redo {
    lassign $entry gate branch off per_um chain pin_arrival
    set target [expr {$::top_icg_mean - $branch}]
    set ::env(TOP_CLOCK_PS_PER_UM) $per_um
    set tap [top_icg_hang [$gate findITerm CLK] $target $candidates icg_again $index]
    set ::env(TOP_CLOCK_PS_PER_UM) $saved
    if {$tap eq {}} {
      utl::error FLW 956 "top_icg_clocks: no tree net for [$gate getName]/CLK"
    }
    lassign $tap net arrival distance estimate
    puts "top_icg_clocks: [$gate getName] was [format %+.1f $off] ps off; on [$net getName] ([format %.1f $arrival] ps, [format %.0f $distance] um away at [format %.2f $per_um] ps/um, estimate [format %.1f $estimate] ps against [format %.1f $target] ps) by icg_again_clkbuf_$index"
    incr index
  }
  estimate_parasitics -placement
  repair_clock_nets
}

# Report the mean arrival behind each gate against the register tree's mean
proc top_icg_clocks_report {} {
  estimate_parasitics -placement
  set worst 0.0
  foreach entry $::top_icg_gates {
    set gate [lindex $entry 0]
    lassign [top_icg_branch_arrival $gate] branch_mean count
    set off [expr {$branch_mean - $::top_icg_mean}]
    if {abs($off) > abs($worst)} {
      set worst $off
    }
    puts "top_icg_clocks: [$gate getName] registers at [format %.1f $branch_mean] ps ([format %+.1f $off] ps)"
  }
  puts "top_icg_clocks: worst gated branch [format %+.1f $worst] ps from the register tree's mean"
}
