# Top timing ECO: clock skew on the routed wires, in a session of its own

# On run top-r16's extracted detailed routes the clock groups of clk spread 873 to 961 ps at SS
# and 478 to 542 ps at FF (10% to 90%), against 957 to 974 ps on the global routes that the
# balancing step fitted them to; hold then failed by up to 168 ps at FF over about 1,000
# endpoints, mostly scan inputs between groups, and hold buffers for all of them crowded one
# corner past what the detailed router could clear (run top-r16h). This step moves the groups
# instead, on the paths that fail: it reads the routed wires' parasitics, swaps the failing
# setup paths' cells to SLVT (as top_eco.tcl does), writes every near-critical path with the
# clock groups at its two ends, lets top_eco_skew.py choose for each group how many chain
# buffers to add in front of it or take out of the chain that the balancing put there, and
# routes the changed clock nets among the kept wires. The group of a register is the one that
# the balancing step used (top_clock_balance.tcl): a leaf buffer's registers, a clock gate's
# branch or a slice's clock pin. Chains change only at leaf buffers and slice pins, so no
# register moves twice; a gate's registers that no leaf buffer holds stay where they are.
# On run top-r16k (run top-r16's routed top) the step moved 310 of 889 groups (696 chain buffers
# added, 125 taken out), routed the 872 changed nets to no violation in 25 minutes at 12 threads,
# and on the extraction after it hold read -75.1 ps at FF over 635 endpoints and -57.0 ps at SS
# over 276, against -168.1 ps over 1,012 and -175.7 ps over 418 after the swap alone; setup
# read -23.3 ps at SS over 22 endpoints, which the swap of the stage after it took back.
# The solver holds the port registers (those that a timed path from an input port reaches or a
# path to an output starts from, through any logic) within TOP_ECO_SKEW_PORT_SKEW ps of the mean
# of all the clock's registers, as sign-off measures port skew, and gives the hold paths that a
# slice's clock pin captures a margin of TOP_ECO_SKEW_SLICE_HOLD_MARGIN ps, since flat timing
# read such paths of run top-r16k 10 to 17 ps tighter than the slice's Liberty views. The input
# is 5_3_fillcell.odb with its extraction 'before', or NRC_ECO_INPUT and NRC_ECO_INPUT_LABEL.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NRC_ROOT)/flow/scripts/top_eco_lib.tcl
source $::env(NRC_ROOT)/flow/scripts/top_slice_clocks.tcl
source $::env(NRC_ROOT)/flow/scripts/top_clock_balance.tcl
eco_load [eco_setting NRC_ECO_INPUT 5_3_fillcell.odb] \
  $::env(RESULTS_DIR)/5_4_eco_[eco_setting NRC_ECO_INPUT_LABEL before].spef
source $::env(FASTROUTE_TCL)
source $::env(NRC_ROOT)/flow/scripts/top_grt_pre.tcl
set start [clock seconds]
set block [ord::get_db_block]
set work $::env(RESULTS_DIR)/skew
file mkdir $work

# SLVT swap first, so that the setup slack that the skew may spend is the one left after it
set vt_margin [eco_setting TOP_ECO_SETUP_MARGIN 10]
set vt_passes [eco_setting TOP_ECO_VT_PASSES 4]
set swapped [eco_vt_swap $vt_margin $vt_passes]
eco_report "skew step: SLVT swap ($swapped cells)" [eco_figures skew_swap]

# Register and slice clock pins with too much slew, read on the extracted wires before anything
# changes; their repeaters go in after the moves (eco_clock_repeaters_insert), unseen by the
# solver. A repeater in the skew step's own view would need estimated parasitics for its two
# nets, and the estimate over the extracted ones stopped OpenROAD with a segmentation fault.
set clock_loads {}
if {[eco_setting TOP_ECO_CLOCK_REPEAT 0]} {
  set clock_loads [eco_clock_repeater_loads [eco_setting TOP_ECO_CLOCK_SLEW_PS 70] 1e9]
  puts "top_eco_skew: [llength $clock_loads] register or slice clock pins over\
    [eco_setting TOP_ECO_CLOCK_SLEW_PS 70] ps at SS"
}

# Keep what stands now, and let the global router follow the changes
set pins_before [eco_net_pins $block]
set old_cells [eco_old_cells $block]
remove_fillers
global_route -start_incremental

# Delay of one chain buffer at each corner: median over the balancing's chain buffers that drive
# one chain buffer, of the rise in arrival from input to output
proc skew_buffer_delay {} {
  set slow {}
  set fast {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbal_[0-9]+$} [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getITerms]] != 2} {
      continue
    }
    set next ""
    foreach pin [$out getITerms] {
      if {[$pin isInputSignal] && [regexp {^clkbal_[0-9]+$} [[$pin getInst] getName]]} {
        set next [$pin getInst]
      }
    }
    if {$next eq ""} {
      continue
    }
    set a [top_cb_arrival "[$inst getName]/A"]
    set b [top_cb_arrival "[$next getName]/A"]
    if {$a eq "" || $b eq ""} {
      continue
    }
    lappend slow [expr {[lindex $b 0] - [lindex $a 0]}]
    lappend fast [expr {[lindex $b 1] - [lindex $a 1]}]
  }
  if {[llength $slow] < 20} {
    utl::error FLW 990 "top_eco_skew: only [llength $slow] chain buffers to measure"
  }
  return [list [top_cb_percentile $slow 50] [top_cb_percentile $fast 50] [llength $slow]]
}

# Chain buffers of the balancing in front of a pin that serve that pin alone
proc skew_trim_capacity {pin} {
  set count 0
  set net [$pin getNet]
  while {1} {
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
      return $count
    }
    incr count
    set net [[$driver findITerm A] getNet]
  }
}

# Groups: leaf buffers and slice pins are movable; a gate's registers that no leaf holds belong
# to the gate's group, which is written as fixed
set insertion [list [top_slice_insertion] [top_cb_fast_insertion]]
set groups [top_cb_groups]
set member [dict create]
set file [open $work/groups.tsv w]
puts $file "id\tkind\thead\ttrim\tregisters\tslow\tfast"
set id 0
foreach kind {leaf slice gate} {
  foreach group $groups {
    lassign $group group_kind head registers above
    if {$group_kind ne $kind} {
      continue
    }
    set mean [top_cb_mean $group $insertion]
    if {$mean eq ""} {
      continue
    }
    incr id
    set names {}
    if {$kind eq "slice"} {
      lappend names [[$head getInst] getName]
    } else {
      foreach pin $registers {
        lappend names [[$pin getInst] getName]
      }
    }
    set fresh 0
    foreach name $names {
      if {![dict exists $member $name]} {
        dict set member $name $id
        incr fresh
      }
    }
    set trim [expr {$kind eq "gate" ? 0 : [skew_trim_capacity $head]}]
    puts $file [format "%d\t%s\t%s\t%d\t%d\t%.2f\t%.2f" $id $kind [top_cb_pin_name $head] $trim $fresh \
      {*}$mean]
  }
}
close $file
set file [open $work/members.tsv w]
dict for {name id} $member {
  puts $file "$name\t$id"
}
close $file

# Port registers (eco_port_registers) with their clock pins' arrivals at SS and FF
set file [open $work/ports.tsv w]
set arrivals [open $work/port_arrivals.tsv w]
set count 0
dict for {inst port} [eco_port_registers] {
  set clock_pin [sta::find_pin "$inst/CLK"]
  puts $file "$port\t$inst"
  puts $arrivals [format "%s\t%.2f\t%.2f" $inst \
    [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]]
  incr count
}
puts "top_eco_skew: $count port registers"
close $file
close $arrivals

# Near-critical paths with the instances at their ends: setup at SS, hold at FF and at SS
proc skew_write_paths {file kind side scene margin per_endpoint} {
  set count 0
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 \
      -endpoint_path_count $per_endpoint -slack_max $margin] {
    set from [get_property $path startpoint]
    set to [get_property $path endpoint]
    set from_name [expr {[$from is_top_level_port] ? "-" : [get_full_name [get_cells -of_objects $from]]}]
    set to_name [expr {[$to is_top_level_port] ? "-" : [get_full_name [get_cells -of_objects $to]]}]
    puts $file [format "%s\t%s\t%s\t%.2f" $kind $from_name $to_name [get_property $path slack]]
    incr count
  }
  puts "top_eco_skew: $count $kind paths within $margin ps"
}
set setup_margin [eco_setting TOP_ECO_SKEW_SETUP_WINDOW 150]
set hold_margin [eco_setting TOP_ECO_SKEW_HOLD_WINDOW 120]
set file [open $work/paths.tsv w]
skew_write_paths $file setup_slow max slow $setup_margin 4
skew_write_paths $file hold_fast min fast $hold_margin 4
skew_write_paths $file hold_slow min slow $hold_margin 4
close $file
lassign [skew_buffer_delay] delay_slow delay_fast measured
puts [format "top_eco_skew: one chain buffer %.1f ps at SS, %.1f ps at FF (median of %d)" \
  $delay_slow $delay_fast $measured]

# Solve
set solution $work/moves.tsv
exec python3 $::env(NRC_ROOT)/flow/scripts/top_eco_skew.py --work $work \
  --buffer-slow $delay_slow --buffer-fast $delay_fast \
  --setup-margin [eco_setting TOP_ECO_SKEW_SETUP_MARGIN -20] \
  --hold-margin [eco_setting TOP_ECO_SKEW_HOLD_MARGIN 10] \
  --slice-hold-margin [eco_setting TOP_ECO_SKEW_SLICE_HOLD_MARGIN 20] \
  --port-skew [eco_setting TOP_ECO_SKEW_PORT_SKEW 38] \
  --port-weight [eco_setting TOP_ECO_SKEW_PORT_WEIGHT 100] \
  --max-add [eco_setting TOP_ECO_SKEW_MAX_ADD 12] --explain 20 >@ stdout 2>@ stderr
if {[eco_setting NRC_ECO_STOP ""] eq "solve"} {
  puts "top_eco_skew: stopped after the solution, [expr {[clock seconds] - $start}] s"
  exit
}

# Apply the moves: chains in front of the early groups' heads, chain buffers out of the late ones
# (past every chain buffer's number, since the step can run on a database that it changed before)
set ::top_cb_count 1000000
foreach inst [$block getInsts] {
  if {[regexp {^clkbal_([0-9]+)$} [$inst getName]  -> number] && $number > $::top_cb_count} {
    set ::top_cb_count $number
  }
}
set added 0
set removed 0
set file [open $solution]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] head value
  if {![regexp {^(.*)/([^/]+)$} $head -> inst_name pin_name]} {
    utl::error FLW 991 "top_eco_skew: bad head pin $head"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 992 "top_eco_skew: no instance $inst_name"
  }
  set pin [$inst findITerm $pin_name]
  if {$value > 0} {
    top_cb_chain $pin $value clkbal
    incr added $value
  } else {
    set taken [top_cb_trim $pin [expr {-$value}]]
    if {$taken != -$value} {
      utl::error FLW 993 "top_eco_skew: took $taken of [expr {-$value}] chain buffers from $head"
    }
    incr removed $taken
  }
}
close $file
puts "top_eco_skew: $added chain buffers added, $removed taken out"
set repeaters [eco_clock_repeaters_insert $clock_loads \
  [eco_setting TOP_ECO_CLOCK_REPEATER_CELL BUFx4_ASAP7_75t_L]]
set changed [eco_legalize_and_route $pins_before $old_cells skew]
if {[eco_setting NRC_ECO_STOP ""] eq "repair"} {
  write_db $::env(OBJECTS_DIR)/5_4_skew_grt.odb
  puts "top_eco_skew: stopped after the global route, [expr {[clock seconds] - $start}] s"
  exit
}
set drvs [eco_detailed_route skew 5_4_skew]
filler_placement $::env(FILL_CELLS)
set violations [check_placement -verbose]
if {$violations ne ""} {
  utl::error FLW 994 "top_eco_skew: placement violations after fill: $violations"
}
global_connect
set file [open $::env(REPORTS_DIR)/top_eco.rpt a]
puts $file "skew step: $swapped cells swapped to SLVT; $repeaters clock repeaters; [llength [split [string trim [exec cat $solution]] \n]]\
  groups moved, $added chain buffers added, $removed taken out; nets routed again $changed; router\
  violations $drvs; [expr {[clock seconds] - $start}] s"
close $file
write_db $::env(RESULTS_DIR)/5_4_skew.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_skew.sdc
