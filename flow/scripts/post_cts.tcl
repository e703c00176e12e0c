# Timing repair after the clock tree

# Find the register behind a net, through buffers and inverters
proc nrc_driving_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Check that a clock net is fed from the given root through tree buffers alone, so that no
# clock gate stands between them
proc nrc_on_root {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Hang each SRAM clock pin on the leaf net that clocks most of the registers driving its inputs,
# so that the macro is clocked with its own request registers
set block [ord::get_db_block]
foreach entry $::nrc_sram_clocks {
  lassign $entry name root
  set inst [$block findInst $name]
  set votes [dict create]
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set register [nrc_driving_register [$pin getNet]]
    if {$register eq ""} {
      continue
    }
    set leaf [[$register findITerm CLK] getNet]
    dict incr votes [$leaf getName]
  }
  set best ""
  set best_count 0
  dict for {leaf count} $votes {
    if {$count > $best_count} {
      set best $leaf
      set best_count $count
    }
  }
  if {$best eq "" || ![nrc_on_root [$block findNet $best] $root]} {
    error "post_cts: no register leaf of $root found for $name"
  }
  [$inst findITerm clk] connect [$block findNet $best]
  puts "post_cts: $name/clk on $best ($best_count of its input registers)"
}

# Find the signal ports whose net reaches a pin other than a buffer's
proc nrc_bare_ports {block} {
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {![string match BUF* [[[$pin getInst] getMaster] getName]]} {
        lappend bare $bterm
        break
      }
    }
  }
  return $bare
}

# Buffer the ports that placement left bare. buffer_ports skips an input under case analysis
# (mbist_en), and scan stitching can join a functional net straight to a scan output. The
# buffer is built in the database because insert_buffer would also move the net's other loads
# behind it.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [nrc_bare_ports $block] {
  set label [string map {[ _ ] _} [$bterm getName]]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$label]
  set inner [odb::dbNet_create $block port_net_$label]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $inner
    }
  } else {
    $bterm disconnect
    $bterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "post_cts: buffered port [$bterm getName]"
}
global_connect

# Read the constraints again now that the tree is built, so that the port budgets count from
# the mean clock arrival at the registers. The flow's SDC_FILE is unset by this stage.
set ::clock_tree_built 1
read_sdc $::env(NRC_SDC_FILE)

# Time mbist_en in every mode, so that hold repair also covers it. The functional constraints
# hold it at 0, but the shift mode leaves it free.
unset_case_analysis [get_ports mbist_en]
estimate_parasitics -placement

# Report timing before repair
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Report timing after repair
report_worst_slack -max
report_worst_slack -min
report_tns

# Report the repaired tree
source $::env(NRC_ROOT)/flow/scripts/slice_timing.tcl
nrc_stage_report cts
