# Procedures of the top's timing ECO (top_eco.tcl, top_eco_extract.tcl)

# Load a database of the top with the constraints read as the tree stage does, with the scan and
# test pins free. The stage runs with the SLVT libraries among ASAP7_USE_VT; their cells enter
# the database here when it has none.
proc eco_load {odb} {
  load_design $odb 5_1_grt.sdc
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
  if {[get_lib_cells -quiet */INVx1_ASAP7_75t_SL] eq ""} {
    utl::error FLW 986 "top_eco: no SLVT Liberty loaded; run the stage with SLVT in ASAP7_USE_VT"
  }
  set ::clock_tree_built 1
  read_sdc $::env(NRC_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(NRC_ROOT)/flow/scripts/top_layer_rc.tcl
}

# Read a SPEF of the routed wires into both corners
proc eco_read_spef {spef} {
  if {![file exists $spef]} {
    utl::error FLW 987 "top_eco: no parasitics $spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Append a line of figures to the stage's report
proc eco_report {label figures} {
  set file [open $::env(REPORTS_DIR)/top_eco.rpt a]
  set line [format "%-28s" $label]
  foreach key {setup hold hold_slow} {
    lassign [dict get $figures $key] worst total count
    append line [format " %24s" "$worst/$total ($count)"]
  }
  append line [format " %6s %5s" [dict get $figures slew] [dict get $figures cap]]
  puts $file $line
  close $file
}

# Return setup at the slow corner, hold at the fast one, and the slew and load violations
proc eco_slack {side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list [format %.1f $worst] [format %.1f $total] [llength $failing]]
}

proc eco_figures {label} {
  set path $::env(REPORTS_DIR)/top_eco_checks_$label.rpt
  report_check_types -max_slew -max_capacitance -violators -max_count 100000 > $path
  set slew 0
  set cap 0
  set section ""
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp -nocase {^\s*max[ _](slew|capacitance)} $line -> section]} {
      set section [string tolower $section]
      continue
    }
    if {[regexp {\(VIOLATED\)} $line]} {
      if {$section eq "slew"} {
        incr slew
      } elseif {$section eq "capacitance"} {
        incr cap
      }
    }
  }
  close $file
  set figures [dict create setup [eco_slack max slow] hold [eco_slack min fast] \
    hold_slow [eco_slack min slow] slew $slew cap $cap]
  puts "Top ECO: $label, setup WNS/TNS/failing at SS [dict get $figures setup], hold at FF\
    [dict get $figures hold], hold at SS [dict get $figures hold_slow], slew violations $slew,\
    load violations $cap"
  return $figures
}

proc eco_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr count
    }
  }
  return $count
}

# The pins of every signal net, to find the nets that the repair changes
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Swap the cells on the failing setup paths at SS to SLVT, whose cells have the footprint and
# pins of the LVT and RVT ones, so that no wire moves. Each pass takes the worst path to every
# endpoint within the margin.
proc eco_vt_swap {margin passes} {
  set swapped 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set todo [dict create]
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} {
          continue
        }
        set master [get_property $cell ref_name]
        if {![regexp {^(.*_75t_)(L|R)$} $master -> stem]} {
          continue
        }
        set target [get_lib_cells -quiet */${stem}SL]
        if {$target ne "" && [[ord::get_db] findMaster ${stem}SL] ne "NULL"} {
          dict set todo [get_full_name $cell] [lindex $target 0]
        }
      }
    }
    if {[dict size $todo] == 0} {
      break
    }
    dict for {name target} $todo {
      replace_cell [get_cells $name] $target
    }
    incr swapped [dict size $todo]
    puts "Top ECO: SLVT pass $pass, [llength $paths] endpoints within $margin ps, [dict size $todo]\
      cells swapped, setup now [eco_slack max slow]"
  }
  return $swapped
}

# A cell whose master changed other than in its threshold voltage: its footprint or pins may
# differ, so it may move and its nets are routed again. A swap between LVT, RVT and SLVT keeps
# the footprint and the pins.
proc eco_resized {old new} {
  regsub {_75t_(L|R|SL)$} $old {} old_stem
  regsub {_75t_(L|R|SL)$} $new {} new_stem
  return [expr {$old_stem ne $new_stem}]
}

# Legalize the cells that a step added or resized, with every other cell locked where it
# stands; take the wires off each net whose pins changed; and route those nets globally into
# the kept routes. Returns the number of nets changed.
proc eco_legalize_and_route {pins_before old_cells label} {
  set block [ord::get_db_block]
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      if {[eco_resized [lindex [dict get $old_cells $name] 0] [[$inst getMaster] getName]]} {
        lappend resized $inst
      }
    }
  }
  # New cells standing in a column or a strip join its fence, and those between the slice rows
  # leave them, as at every other legalization of the top
  source $::env(NRC_ROOT)/flow/scripts/top_fence_members.tcl
  foreach inst $resized {
    $inst setPlacementStatus PLACED
  }
  detailed_placement {*}$::env(TOP_DETAIL_PLACEMENT_ARGS)
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $old_cells $name] 1]
    }
  }
  set violations [check_placement -verbose]
  if {$violations ne ""} {
    utl::error FLW 980 "top_eco: placement violations after legalization: $violations"
  }
  set pins_after [eco_net_pins $block]
  set changed [dict create]
  dict for {name names} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
      dict set changed $name 1
    }
  }
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Top ECO: $label: [llength $resized] cells resized, [dict size $changed] nets changed,\
    wires taken off $destroyed"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$label.rpt
  return [dict size $changed]
}

# Route the nets without wires among the kept ones, with the route stage's settings
proc eco_detailed_route {label} {
  set arguments ""
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append arguments " -verbose 1"
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set arguments $::env(DETAILED_ROUTE_ARGS)
  } else {
    lappend arguments -drc_report_iter_step 5
  }
  set began [clock seconds]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$label.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log {*}$arguments
  set drvs [drt::detailed_route_num_drvs]
  puts "Top ECO: $label: detailed route took [expr {[clock seconds] - $began}] s, $drvs violations"
  if {![design_is_routed]} {
    write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
    utl::error FLW 981 "top_eco: unrouted nets after the detailed route ($label)"
  }
  if {$drvs != 0} {
    write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
    utl::error FLW 984 "top_eco: $drvs detailed route violations ($label), see\
      $::env(REPORTS_DIR)/5_4_eco_drc_$label.rpt"
  }
  return $drvs
}

proc eco_old_cells {block} {
  set old_cells [dict create]
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $old_cells
}

proc eco_setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
