# Scan chain stitching

# Stitch the scan flops into SCAN_CHAINS chains by their global placement, from scan_in[k] to
# scan_out[k]. Each clock domain gets chains of its own, so no chain mixes clocks. Within a
# domain the flops are split into strips from west to east, one a chain, and each strip is
# walked north to south in bands of four rows, alternating direction. SDFH has only QN, so the
# data inverts at every flop of a chain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Find the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {[[$driver getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {[[$input getMTerm] getName] in {CLK A} && [[$input getMTerm] getIoType] eq "INPUT"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Remove the cells that drove a net which now has no load, such as the RTL's tie on scan_out
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[[$input getMTerm] getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

# Return the net on an output pin, creating one if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Group the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 903 "scan_stitch: no clock port found behind [$inst getName]"
  }
  dict lappend domains $root $inst
}
if {[dict size $domains] > $chain_count} {
  utl::error FLW 904 "scan_stitch: [dict size $domains] clock domains for $chain_count chains"
}

# Share the chains among the domains by their flop counts, at least one each
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set shares {}
set given 0
foreach root [lsort [dict keys $domains]] {
  set share [expr {max(1, int(double($chain_count) * [llength [dict get $domains $root]] / $total))}]
  dict set shares $root $share
  incr given $share
}
set largest ""
foreach root [dict keys $domains] {
  if {$largest eq "" || [llength [dict get $domains $root]] > [llength [dict get $domains $largest]]} {
    set largest $root
  }
}
dict incr shares $largest [expr {$chain_count - $given}]

# Order each chain by location and connect it
set band [expr {4 * 270 * $dbu / 1000}]
set chain 0
set record [open $::env(SCAN_CHAIN_FILE) w]
puts $record "# chain position instance; every flop inverts (QN), scan_in\[k\] to scan_out\[k\]"
foreach root [lsort [dict keys $domains]] {
  set flops {}
  foreach inst [dict get $domains $root] {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set strips [dict get $shares $root]
  set size [expr {int(ceil(double([llength $flops]) / $strips))}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]

    # Walk the strip north to south, alternating direction in each band
    set keyed {}
    foreach member $members {
      lassign $member x y inst
      set row [expr {-($y / $band)}]
      set along [expr {($row % 2) ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $member 2]
    }

    # Connect scan_in, the flops in order, and scan_out
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach inst $ordered {
      [$inst findITerm SI] connect $source
      set source [output_net $inst QN]
      puts $record "$chain $position [$inst getName]"
      incr position
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $source
    remove_dead_drivers $old
    puts "Scan stitch: chain $chain on $root, [llength $ordered] flops"
    incr chain
  }
}
close $record
