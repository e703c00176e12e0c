# Top scan stitching

# Chains 0 to 3 run on the core clock through the eight slices, as the RTL connects them, and go
# on from the last slice's scan_out[k] through the top's own core flops to the port scan_out[k]. Chain 4
# takes the fabric flops from scan_in[4] to scan_out[4]. The flops are stitched in the order of
# a serpentine over vertical bands of the placement, and the core flops are split into four
# runs of equal length. Synchronizer first stages are no scan flops and stay off the chains.
# Each clock gate's flops are stitched together, because neighbours behind different gates sit
# on different branches of the tree, and the skew between branches made nearly every scan input
# a hold repair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {20.0 * $dbu}]

# Find the driver of a net, as an instance terminal, or the port that drives it
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Return the net on an instance pin, with a new one if the pin is open
proc scan_pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Order flops along a serpentine over vertical bands
proc scan_serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int($x / $band)}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $x $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Order flops group by group, each group being the flops of one clock net in one band, with the
# groups in the order of a serpentine over their centres and the flops of each group likewise
proc scan_grouped {flops band} {
  set groups [dict create]
  foreach flop $flops {
    set clock [[[$flop findITerm CLK] getNet] getName]
    lassign [$flop getLocation] x y
    if {$clock in {clk hclk}} {
      set clock "$clock/[expr {int($x / $band)}]"
    }
    dict lappend groups $clock $flop
  }
  set keyed {}
  dict for {clock members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set column [expr {int($centre_x / $band)}]
    if {$column % 2} {
      set centre_y [expr {-$centre_y}]
    }
    lappend keyed [list $column $centre_y $clock]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[scan_serpentine [dict get $groups [lindex $item 2]] $band]
  }
  puts "Top scan: [llength $flops] flops in [dict size $groups] clock groups"
  return $ordered
}

# Drive a scan output port from a net, through its port buffer if it has one, and remove the
# tie cell that held it at zero
proc scan_drive_port {block port net} {
  set bterm [$block findBTerm $port]
  set target [$bterm getNet]
  set buffer ""
  set driver [scan_driver $target]
  while {$driver ne "" && ![string match *dbBTerm* $driver] && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set target [[$buffer findITerm A] getNet]
    set driver [scan_driver $target]
  }
  if {$buffer ne ""} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
  if {$driver ne "" && ![string match *dbBTerm* $driver]} {
    set tie [$driver getInst]
    if {[string match TIE* [[$tie getMaster] getName]] && [llength [$target getITerms]] == 1 && [llength [$target getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $target
    }
  }
}

# Sort the scan flops by clock
set core {}
set fabric {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq "clk"} {
    lappend core $inst
  } elseif {$root eq "hclk"} {
    lappend fabric $inst
  } else {
    utl::error FLW 940 "top_scan: cannot trace the clock of [$inst getName] to clk or hclk"
  }
}
puts "Top scan: [llength $core] core flops, [llength $fabric] fabric flops"

# Find the last slice of the core chains, whose scan outputs feed no other slice. The RTL runs
# the chains along the north row and back along the south row, so it is slice 4.
set last_slice ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nrc_slice"} {
    continue
  }
  set feeds_slice 0
  set net [[$inst findITerm {scan_out[0]}] getNet]
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "nrc_slice" && [$load getInst] ne $inst} {
        set feeds_slice 1
      }
    }
  }
  if {!$feeds_slice} {
    if {$last_slice ne ""} {
      utl::error FLW 952 "top_scan: both [$last_slice getName] and [$inst getName] end the slice chains"
    }
    set last_slice $inst
  }
}
if {$last_slice eq ""} {
  utl::error FLW 953 "top_scan: no slice ends the slice chains"
}
puts "Top scan: the slice chains end at [$last_slice getName]"

# Find the source of chain 4, past an input buffer
set scan_in4 [[$block findBTerm {scan_in[4]}] getNet]
if {$scan_in4 eq "NULL"} {
  set scan_in4 [odb::dbNet_create $block {scan_in[4]}]
  [$block findBTerm {scan_in[4]}] connect $scan_in4
}
set loads [lsearch -all -inline -not [$scan_in4 getITerms] NULL]
if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set scan_in4 [scan_pin_net $block [[[lindex $loads 0] getInst] findITerm Y] scan_in4_buffered]
}

# Stitch the chains
set core [scan_grouped $core $band]
set count [llength $core]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
for {set chain 0} {$chain < 5} {incr chain} {
  if {$chain < 4} {
    set first [expr {$chain * $count / 4}]
    set last [expr {($chain + 1) * $count / 4 - 1}]
    set flops [lrange $core $first $last]
    set source [scan_pin_net $block [$last_slice findITerm "scan_out\[$chain\]"] "scan_slices_out_$chain"]
    puts $chain_file "chain $chain clk scan_in\[$chain\] g_slice\[0..7\] [llength $flops] scan_out\[$chain\]"
  } else {
    set flops [scan_grouped $fabric $band]
    set source $scan_in4
    puts $chain_file "chain $chain hclk scan_in\[4\] [llength $flops] scan_out\[4\]"
  }

  # End the chain at its flop nearest the output port, because in functional mode the last
  # flop's output is timed to the port
  set port [$block findBTerm "scan_out\[$chain\]"]
  lassign [$port getFirstPinLocation] found port_x port_y
  if {$found && [llength $flops] > 1} {
    lassign [[lindex $flops 0] getLocation] first_x first_y
    lassign [[lindex $flops end] getLocation] last_x last_y
    if {abs($first_x - $port_x) + abs($first_y - $port_y) < abs($last_x - $port_x) + abs($last_y - $port_y)} {
      set flops [lreverse $flops]
    }
  }

  set net $source
  set position 0
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    puts $chain_file "$chain $position [$flop getName]"
    set net [scan_pin_net $block [$flop findITerm QN] "scan_chain_${chain}_$position"]
    incr position
  }
  scan_drive_port $block "scan_out\[$chain\]" $net
  puts "Top scan: chain $chain stitched with [llength $flops] top flops"
}
close $chain_file
