# Top timing ECO: port registers back within the port skew bound, in a session of its own

# Sign-off holds every register on a port path within 5% of the period (47.05 ps) of the mean
# clock arrival of all of clk's registers, at every corner. On layout top-r16q3 two of the 98
# stood outside, at FF alone: the scan chain end at scan_out[1]
# (u_merge/g_link[5].u_link_slice/skid_data_q[8], +55.8 ps at FF, +26.0 ps at SS) and mbist_done
# (-49.9 ps at FF, +26.4 ps at SS). Their clock paths differ in make-up more than in length. The
# first runs through long trunk wires, whose delay hardly falls from SS to FF; the second through
# 21 chain buffers of the balancing, whose delay falls to about half. A chain buffer moves a
# register about twice as far at SS as at FF, so one that is early at FF and late at SS cannot
# come in by the length of its chain alone. In the kit's tables an SLVT buffer keeps more of its
# SS delay at FF than an LVT one (top_clock_balance.tcl), so swapping chain buffers to SLVT and
# adding LVT ones moves a group later at FF with little change at SS.
#
# For each port register of clk outside TOP_ECO_PORT_SKEW ps of the mean at SS or at FF (read on
# the extracted wires, both corners loaded), the step finds the head of its group: the first pin
# on its clock path, going up, in front of which the balancing left a chain that serves that pin
# alone (a leaf buffer, a clock gate or the register itself). It reads each chain buffer's delay
# at SS and at FF, and the change of one buffer swapped to SLVT, and chooses how many chain
# buffers to take out (nearest the head first), how many of the rest to swap to SLVT and how many
# LVT buffers to add, so that the worst distance from the mean over the group's port registers
# and the two corners is least, with the fewest changes among equals; a group whose worst comes
# in by less than TOP_ECO_PORT_MIN_GAIN ps stays as it is. A choice must keep the
# setup slack at SS of the paths into and out of the group's registers above
# TOP_ECO_PORT_SETUP_MARGIN ps; the hold pass after the step repairs what it costs in hold. The
# changed clock nets are routed among the kept wires. The input is NRC_ECO_INPUT with its
# extraction NRC_ECO_INPUT_LABEL; the output 5_4_port.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NRC_ROOT)/flow/scripts/top_eco_lib.tcl
source $::env(NRC_ROOT)/flow/scripts/top_clock_balance.tcl
eco_load [eco_setting NRC_ECO_INPUT 5_4_eco3.odb] \
  $::env(RESULTS_DIR)/5_4_eco_[eco_setting NRC_ECO_INPUT_LABEL after3].spef
source $::env(FASTROUTE_TCL)
source $::env(NRC_ROOT)/flow/scripts/top_grt_pre.tcl
set start [clock seconds]
set block [ord::get_db_block]
set bound [eco_setting TOP_ECO_PORT_SKEW 35]
set setup_margin [eco_setting TOP_ECO_PORT_SETUP_MARGIN 5]
set max_add [eco_setting TOP_ECO_PORT_MAX_ADD 8]
set min_gain [eco_setting TOP_ECO_PORT_MIN_GAIN 2]

# Mean arrival of clk's register clock pins at SS and at FF
set clock_pins [dict create]
set sum_slow 0.0
set sum_fast 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  set slow [get_property $pin arrival_max_rise]
  set fast [get_property $pin arrival_min_rise]
  if {$slow eq "" || $fast eq ""} {
    continue
  }
  dict set clock_pins [get_full_name $pin] 1
  set sum_slow [expr {$sum_slow + $slow}]
  set sum_fast [expr {$sum_fast + $fast}]
}
set registers [dict size $clock_pins]
if {$registers == 0} {
  utl::error FLW 970 "top_eco_port: no clock pin of clk with an arrival"
}
set mean_slow [expr {$sum_slow / $registers}]
set mean_fast [expr {$sum_fast / $registers}]
puts [format "top_eco_port: mean arrival of %d register clock pins %.1f ps at SS, %.1f ps at FF" \
  $registers $mean_slow $mean_fast]

# Distance from the mean of each port register of clk, as {SS FF}
set ports [dict create]
dict for {inst port} [eco_port_registers] {
  if {![dict exists $clock_pins "$inst/CLK"]} {
    continue
  }
  lassign [top_cb_arrival "$inst/CLK"] slow fast
  dict set ports $inst [list [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]]
}
puts "top_eco_port: [dict size $ports] port registers of clk"

# The driver iterm of a net and the number of its input iterms
proc port_net_ends {net} {
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } elseif {[$other isInputSignal]} {
      incr loads
    }
  }
  return [list $driver $loads]
}

# The head of a clock pin's group: going up through buffers and clock gates, the first pin whose
# net a chain buffer of the balancing drives with that pin as its only load; or nothing
proc port_head {iterm} {
  set pin $iterm
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [port_net_ends $net] driver loads
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {$loads == 1 && [regexp {^clkbal_[0-9]+$} [$inst getName]]} {
      return $pin
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set pin [$inst findITerm A]
    } elseif {[regexp {^ICG} $master]} {
      set pin [$inst findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}

# The chain in front of a head pin, nearest the head first
proc port_chain {head} {
  set chain {}
  set pin $head
  while {1} {
    lassign [port_net_ends [$pin getNet]] driver loads
    if {$driver eq "" || $loads != 1 || ![regexp {^clkbal_[0-9]+$} [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set pin [[$driver getInst] findITerm A]
  }
}

# Registers whose clock pins stand at and below a head pin
proc port_sinks {head} {
  set inst [$head getInst]
  set master [[$inst getMaster] getName]
  if {[[$head getMTerm] getName] eq "CLK" && ![regexp {^ICG} $master]} {
    return [list $inst]
  }
  set sinks {}
  set queue [list [[$inst findITerm [expr {[regexp {^ICG} $master] ? "GCLK" : "Y"}]] getNet]]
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
      set load [$pin getInst]
      set name [[$load getMaster] getName]
      if {[regexp {^(BUF|HB)} $name]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[regexp {^ICG} $name]} {
        if {[[$pin getMTerm] getName] eq "CLK"} {
          lappend queue [[$load findITerm GCLK] getNet]
        }
      } elseif {[[$pin getMTerm] getName] eq "CLK"} {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# Delay of a chain buffer from its input to its output, as {SS FF}
proc port_buffer_delay {inst} {
  set a [top_cb_arrival "[$inst getName]/A"]
  set y [top_cb_arrival "[$inst getName]/Y"]
  if {$a eq "" || $y eq ""} {
    utl::error FLW 971 "top_eco_port: no arrival at chain buffer [$inst getName]"
  }
  return [list [expr {[lindex $y 0] - [lindex $a 0]}] [expr {[lindex $y 1] - [lindex $a 1]}]]
}

# Worst setup slack at SS of the paths into and out of a list of registers
proc port_setup {insts} {
  set ends {}
  set clocks {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [top_cb_pin_name $iterm]]
      if {$pin eq "" || $pin eq "NULL"} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend clocks $pin
      } else {
        lappend ends $pin
      }
    }
  }
  set in 1e9
  foreach path [find_timing_paths -path_delay max -scenes slow -to $ends] {
    set in [get_property $path slack]
  }
  set out 1e9
  foreach path [find_timing_paths -path_delay max -scenes slow -from $clocks] {
    set out [get_property $path slack]
  }
  return [list $in $out]
}

# The instance name as the timer writes it, without the database's escapes
proc port_plain {name} {
  return [string map {"\\" ""} $name]
}

# Groups with a port register outside the bound
set heads [dict create]
set outside 0
dict for {inst distance} $ports {
  lassign $distance slow fast
  if {abs($slow) <= $bound && abs($fast) <= $bound} {
    continue
  }
  incr outside
  set pin [sta::sta_to_db_pin [sta::find_pin "$inst/CLK"]]
  set head [port_head $pin]
  puts [format "top_eco_port: %s %+.1f ps at SS, %+.1f ps at FF; head %s" $inst $slow $fast \
    [expr {$head eq "" ? "none" : [top_cb_pin_name $head]}]]
  if {$head ne ""} {
    dict set heads [top_cb_pin_name $head] $head
  }
}
puts "top_eco_port: $outside port registers outside $bound ps, [dict size $heads] groups with a chain"

# Choose the change of each group
set ::top_cb_count 1000000
foreach inst [$block getInsts] {
  if {[regexp {^clkbal_([0-9]+)$} [$inst getName] -> number] && $number > $::top_cb_count} {
    set ::top_cb_count $number
  }
}
set lvt_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BALANCE_CELL)]
set plans {}
dict for {name head} $heads {
  set sinks [port_sinks $head]
  set members {}
  foreach sink $sinks {
    set plain [port_plain [$sink getName]]
    if {[dict exists $ports $plain]} {
      lappend members $plain
    }
  }
  set chain [port_chain $head]
  set delays {}
  set lvt_delays_slow {}
  set lvt_delays_fast {}
  foreach buffer $chain {
    set delay [port_buffer_delay $buffer]
    lappend delays $delay
    if {[[$buffer getMaster] getName] eq $::env(TOP_CLOCK_BALANCE_CELL)} {
      lappend lvt_delays_slow [lindex $delay 0]
      lappend lvt_delays_fast [lindex $delay 1]
    }
  }
  # One LVT buffer of the chain, swapped to SLVT and back, gives the fraction of its delay that
  # a swap keeps at each corner
  set keep_slow 1.0
  set keep_fast 1.0
  set sample ""
  foreach buffer $chain {
    if {[[$buffer getMaster] getName] eq $::env(TOP_CLOCK_BALANCE_CELL)} {
      set sample $buffer
      break
    }
  }
  regsub {_75t_L$} $::env(TOP_CLOCK_BALANCE_CELL) {_75t_SL} slvt_name
  set slvt [get_lib_cells -quiet */$slvt_name]
  if {$sample ne "" && $slvt ne ""} {
    lassign [port_buffer_delay $sample] before_slow before_fast
    replace_cell [get_cells [$sample getName]] [lindex $slvt 0]
    lassign [port_buffer_delay $sample] after_slow after_fast
    replace_cell [get_cells [$sample getName]] [lindex [get_lib_cells */$::env(TOP_CLOCK_BALANCE_CELL)] 0]
    set keep_slow [expr {$after_slow / $before_slow}]
    set keep_fast [expr {$after_fast / $before_fast}]
  }
  if {[llength $lvt_delays_slow]} {
    set add_slow [top_cb_percentile $lvt_delays_slow 50]
    set add_fast [top_cb_percentile $lvt_delays_fast 50]
  } else {
    set add_slow 19.9
    set add_fast 9.7
  }
  lassign [port_setup $sinks] setup_in setup_out
  set best ""
  set count [llength $chain]
  for {set take 0} {$take <= $count} {incr take} {
    set removed_slow 0.0
    set removed_fast 0.0
    for {set i 0} {$i < $take} {incr i} {
      set removed_slow [expr {$removed_slow + [lindex $delays $i 0]}]
      set removed_fast [expr {$removed_fast + [lindex $delays $i 1]}]
    }
    set swappable {}
    for {set i $take} {$i < $count} {incr i} {
      if {[[[lindex $chain $i] getMaster] getName] eq $::env(TOP_CLOCK_BALANCE_CELL)} {
        lappend swappable $i
      }
    }
    for {set swaps 0} {$swaps <= [llength $swappable]} {incr swaps} {
      set swap_slow 0.0
      set swap_fast 0.0
      foreach i [lrange $swappable 0 [expr {$swaps - 1}]] {
        set swap_slow [expr {$swap_slow + [lindex $delays $i 0] * (1.0 - $keep_slow)}]
        set swap_fast [expr {$swap_fast + [lindex $delays $i 1] * (1.0 - $keep_fast)}]
      }
      for {set add 0} {$add <= $max_add} {incr add} {
        if {$take > 0 && $add > 0} {
          continue
        }
        set shift_slow [expr {$add * $add_slow - $removed_slow - $swap_slow}]
        set shift_fast [expr {$add * $add_fast - $removed_fast - $swap_fast}]
        if {$shift_slow < 0 && $setup_in + $shift_slow < $setup_margin} {
          continue
        }
        if {$shift_slow > 0 && $setup_out - $shift_slow < $setup_margin} {
          continue
        }
        set worst 0.0
        foreach member $members {
          lassign [dict get $ports $member] slow fast
          set worst [expr {max($worst, abs($slow + $shift_slow), abs($fast + $shift_fast))}]
        }
        set key [list $worst [expr {$take + $swaps + $add}]]
        if {$best eq "" || [lindex $key 0] < [lindex $best 0] - 0.05
            || (abs([lindex $key 0] - [lindex $best 0]) <= 0.05 && [lindex $key 1] < [lindex $best 1])} {
          set best [list $worst [expr {$take + $swaps + $add}] $take $swaps $add $shift_slow $shift_fast]
        }
      }
    }
  }
  set now 0.0
  foreach member $members {
    lassign [dict get $ports $member] slow fast
    set now [expr {max($now, abs($slow), abs($fast))}]
  }
  lassign $best worst changes take swaps add shift_slow shift_fast
  puts [format "top_eco_port: group %s: %d registers, %d port registers, chain of %d (%.1f/%.1f ps\
    a buffer added, SLVT keeps %.2f/%.2f), setup in %.1f out %.1f ps; worst %.1f ps now, %.1f ps\
    with %d out, %d to SLVT, %d added (%+.1f ps at SS, %+.1f ps at FF)" $name [llength $sinks] \
    [llength $members] $count $add_slow $add_fast $keep_slow $keep_fast $setup_in $setup_out $now \
    $worst $take $swaps $add $shift_slow $shift_fast]
  if {$changes > 0 && $worst < $now - $min_gain} {
    lappend plans [list $name $head $take $swaps $add]
  }
}
if {[eco_setting NRC_ECO_STOP ""] eq "solve"} {
  puts "top_eco_port: stopped after the choice, [expr {[clock seconds] - $start}] s"
  exit
}

# Apply: chain buffers out, swaps, chain buffers in; then legalize and route the changed nets
set pins_before [eco_net_pins $block]
set old_cells [eco_old_cells $block]
remove_fillers
global_route -start_incremental
set slvt_cell [lindex [get_lib_cells */$slvt_name] 0]
set totals [dict create out 0 swapped 0 added 0]
foreach plan $plans {
  lassign $plan name head take swaps add
  if {$take > 0} {
    set taken [top_cb_trim $head $take]
    if {$taken != $take} {
      utl::error FLW 972 "top_eco_port: took $taken of $take chain buffers from $name"
    }
  }
  set done 0
  foreach buffer [port_chain $head] {
    if {$done >= $swaps} {
      break
    }
    if {[[$buffer getMaster] getName] eq $::env(TOP_CLOCK_BALANCE_CELL)} {
      replace_cell [get_cells [$buffer getName]] $slvt_cell
      incr done
    }
  }
  if {$done != $swaps} {
    utl::error FLW 973 "top_eco_port: swapped $done of $swaps chain buffers of $name"
  }
  if {$add > 0} {
    top_cb_chain $head $add clkbal
  }
  dict incr totals out $take
  dict incr totals swapped $swaps
  dict incr totals added $add
}
puts "top_eco_port: [llength $plans] groups changed: [dict get $totals out] chain buffers out,\
  [dict get $totals swapped] swapped to SLVT, [dict get $totals added] added"
set changed [eco_legalize_and_route $pins_before $old_cells port]
set drvs [eco_detailed_route port 5_4_port]
filler_placement $::env(FILL_CELLS)
set violations [check_placement -verbose]
if {$violations ne ""} {
  utl::error FLW 974 "top_eco_port: placement violations after fill: $violations"
}
global_connect
set file [open $::env(REPORTS_DIR)/top_eco.rpt a]
puts $file "port step: $outside port registers outside $bound ps; [llength $plans] groups changed,\
  [dict get $totals out] chain buffers out, [dict get $totals swapped] swapped to SLVT,\
  [dict get $totals added] added; nets routed again $changed; router violations $drvs;\
  [expr {[clock seconds] - $start}] s"
close $file
write_db $::env(RESULTS_DIR)/5_4_port.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_port.sdc
