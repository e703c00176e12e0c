# Procedures of the top's timing ECO (top_eco.tcl, top_eco_extract.tcl)

# Load a database of the top with the constraints read as the tree stage does, with the scan and
# test pins free. The stage runs with the SLVT libraries among ASAP7_USE_VT; their cells enter
# the database here when it has none. The parasitics of the routed wires (spef) are read before
# the constraints, since the port budgets count from the registers' mean clock arrival
# (at_mean_arrival), which the SDC fixes, as a reference pin, when it is read. The flow's
# load_design also reads the SDC that the global route stage wrote, whose reference pins were
# chosen on that stage's estimates: on run top-r19 that put the input out_ready 66 ps earlier at
# SS than sign-off, on the final layout, put it, so the ECO saw setup at +45.1 ps on the path
# from out_ready to the output stage's clock gate where sign-off read -21.4 ps, and it had
# stretched that path with nine hold buffers. With sdc 0 the constraints are left for
# eco_read_sdc (the extraction session reads them after its extraction).
proc eco_load {odb {spef ""} {sdc 1}} {
  set db [ord::get_db]
  if {[$db getChip] ne "NULL" && [[$db getChip] getBlock] ne "NULL"} {
    utl::error FLW 962 "top_eco: a design is loaded already"
  }
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/$odb
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    log_cmd source $::env(PLATFORM_DIR)/derate.tcl
  }
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    log_cmd source $::env(LAYER_PARASITICS_FILE)
  } else {
    log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
  }
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
  if {[get_lib_cells -quiet */INVx1_ASAP7_75t_SL] eq ""} {
    utl::error FLW 986 "top_eco: no SLVT Liberty loaded; run the stage with SLVT in ASAP7_USE_VT"
  }
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(NRC_ROOT)/flow/scripts/top_layer_rc.tcl
  if {$spef ne ""} {
    eco_read_spef $spef
  }
  if {$sdc} {
    eco_read_sdc
  }
}

# Read the flow's constraints, with the clock tree built
proc eco_read_sdc {} {
  set ::clock_tree_built 1
  read_sdc $::env(NRC_SDC_FILE)
  set_propagated_clock [all_clocks]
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

# Take the wires off the nets at the pins listed in a file (inst/pin names, one to a line, as
# the router prints them). With strict set, a pin that is not in the database or is on no net is
# an error; without it, such a pin is skipped with a warning. Returns the names of the nets whose
# wires were taken off.
proc eco_unroute_pins {file strict} {
  set block [ord::get_db_block]
  set wanted [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne ""} {
      dict set wanted [string map {\\ ""} $line] 0
    }
  }
  close $handle
  if {$strict && [dict size $wanted] == 0} {
    utl::error FLW 970 "top_eco: no pins in $file"
  }
  set unrouted {}
  foreach iterm [$block getITerms] {
    set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![dict exists $wanted $name]} {
      continue
    }
    dict set wanted $name 1
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {$strict} {
        utl::error FLW 971 "top_eco: pin $name is on no net"
      }
      utl::warn FLW 974 "top_eco: pin $name is on no net"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend unrouted [$net getName]
    }
  }
  dict for {name found} $wanted {
    if {!$found} {
      if {$strict} {
        utl::error FLW 972 "top_eco: no pin $name in the database"
      }
      utl::warn FLW 975 "top_eco: no pin $name in the database"
    }
  }
  return $unrouted
}

# Take the wires off the nets listed in a file (net names, one to a line, as the router's
# violation report gives them). A name that is no net of the database is an error. Returns the
# names of the nets whose wires were taken off.
proc eco_unroute_nets {file} {
  set block [ord::get_db_block]
  set wanted [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne ""} {
      dict set wanted [string map {\\ ""} $line] 0
    }
  }
  close $handle
  set unrouted {}
  foreach net [$block getNets] {
    set name [string map {\\ ""} [$net getName]]
    if {![dict exists $wanted $name]} {
      continue
    }
    dict set wanted $name 1
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend unrouted [$net getName]
    }
  }
  dict for {name found} $wanted {
    if {!$found} {
      utl::error FLW 976 "top_eco: no net $name in the database"
    }
  }
  return $unrouted
}

# Keep-off strips for the violations in a detailed route report that lie between a top wire and
# a hardened block's obstruction. The router can leave a wire end or a via's enclosure closer to
# a block's edge than the layer's spacing allows, and on run top-r19 such a violation at slice 3's
# north edge stayed through 40 passes of the router. For each such violation this puts a routing
# obstruction on its layer: from the block's edge outward by width_um, along the edge over the
# violation's extent and margin_um either side, unless a signal pin of the block on that layer
# comes within margin_um of it (the strip would bar its access; the net is then routed again
# without one). Returns {obstructions nets}: the strips, to be taken away after the route, and the names
# of the violations' top nets. A violation on a block with no edge near it, an unparsed report
# line or a report without violations is an error.
proc eco_keepoff_strips {report width_um margin_um} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  set width [expr {round($width_um * $dbu)}]
  set margin [expr {round($margin_um * $dbu)}]
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set violations {}
  set srcs {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "violation type:*" $line] || [string match "comment:*" $line]} {
      continue
    }
    if {[string match "srcs:*" $line]} {
      set srcs [lrange [split [regsub -all {\s+} [string range $line 5 end] " "] " "] 0 end]
      continue
    }
    if {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
        $line -> x1 y1 x2 y2 layer]} {
      lappend violations [list $srcs $x1 $y1 $x2 $y2 $layer]
      continue
    }
    utl::error FLW 966 "top_eco: unparsed line in $report: $line"
  }
  if {[llength $violations] == 0} {
    utl::error FLW 967 "top_eco: no violations in $report"
  }
  set strips {}
  set nets [dict create]
  foreach violation $violations {
    lassign $violation srcs x1 y1 x2 y2 layer_name
    set macro ""
    foreach src $srcs {
      if {[string match "inst:*" $src]} {
        set inst [$block findInst [string range $src 5 end]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          set macro $inst
        }
      } elseif {[string match "net:*" $src]} {
        dict set nets [string range $src 4 end] 1
      }
    }
    if {$macro eq ""} {
      continue
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      utl::error FLW 968 "top_eco: violation on $layer_name, no routing layer, in $report"
    }
    set bx1 [expr {round($x1 * $dbu)}]
    set by1 [expr {round($y1 * $dbu)}]
    set bx2 [expr {round($x2 * $dbu)}]
    set by2 [expr {round($y2 * $dbu)}]
    set box [$macro getBBox]
    if {$by1 >= [$box yMax] - 1} {
      set strip [list [expr {$bx1 - $margin}] [$box yMax] [expr {$bx2 + $margin}] [expr {[$box yMax] + $width}]]
    } elseif {$by2 <= [$box yMin] + 1} {
      set strip [list [expr {$bx1 - $margin}] [expr {[$box yMin] - $width}] [expr {$bx2 + $margin}] [$box yMin]]
    } elseif {$bx1 >= [$box xMax] - 1} {
      set strip [list [$box xMax] [expr {$by1 - $margin}] [expr {[$box xMax] + $width}] [expr {$by2 + $margin}]]
    } elseif {$bx2 <= [$box xMin] + 1} {
      set strip [list [expr {[$box xMin] - $width}] [expr {$by1 - $margin}] [$box xMin] [expr {$by2 + $margin}]]
    } else {
      utl::error FLW 965 "top_eco: violation at ($x1, $y1) - ($x2, $y2) on $layer_name lies on no edge of [$macro getName]"
    }
    lassign $strip sx1 sy1 sx2 sy2
    set barred 0
    set orient [$macro getOrient]
    if {$orient ni {R0 MX MY R180}} {
      utl::error FLW 963 "top_eco: [$macro getName] stands at $orient, which the keep-off strips do not read"
    }
    set ox [$box xMin]
    set oy [$box yMin]
    set mw [[$macro getMaster] getWidth]
    set mh [[$macro getMaster] getHeight]
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $layer} {
            continue
          }
          set px1 [$geometry xMin]
          set px2 [$geometry xMax]
          set py1 [$geometry yMin]
          set py2 [$geometry yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$mw - $px2}] [expr {$mw - $px1}]] px1 px2
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$mh - $py2}] [expr {$mh - $py1}]] py1 py2
          }
          if {$ox + $px2 > $sx1 - $margin && $ox + $px1 < $sx2 + $margin
              && $oy + $py2 > $sy1 - $margin && $oy + $py1 < $sy2 + $margin} {
            set barred 1
          }
        }
      }
    }
    if {$barred} {
      utl::warn FLW 964 "top_eco: no keep-off strip on $layer_name at ($x1, $y1): a pin of [$macro getName] is near"
      continue
    }
    lappend strips [odb::dbObstruction_create $block $layer $sx1 $sy1 $sx2 $sy2]
    puts [format "Top ECO: keep-off strip on %s at (%.3f, %.3f) - (%.3f, %.3f) beside %s" $layer_name \
      [expr {$sx1 / double($dbu)}] [expr {$sy1 / double($dbu)}] [expr {$sx2 / double($dbu)}] \
      [expr {$sy2 / double($dbu)}] [$macro getName]]
  }
  return [list $strips [dict keys $nets]]
}

# Route the nets without wires among the kept ones, with the route stage's settings. The
# database as it stands before the route is written first (<output>_preroute.odb), so that a
# route that the router stops can be run again in a session of its own (top_eco_route.tcl).
# Before the route, the nets at every pin that a route of this stage has stopped on with
# DRT-1231 lose their wires (top_eco_retry.sh lists those pins in LOG_DIR/eco_unroute_pins.txt),
# so that the first pass routes them again. On run top-r19 the router stopped on the same pin,
# u_outlink/g_entry[0].entry_q[35] SE, in the first route of three steps in a row.
proc eco_detailed_route {label {output ""}} {
  if {$output ne ""} {
    write_db $::env(RESULTS_DIR)/${output}_preroute.odb
  }
  set known $::env(LOG_DIR)/eco_unroute_pins.txt
  if {[file exists $known]} {
    set unrouted [eco_unroute_pins $known 0]
    puts "Top ECO: $label: wires taken off [llength $unrouted] nets at the pins of earlier\
      DRT-1231 stops: [join $unrouted {, }]"
  }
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

# Hold repair by chains of buffers in front of the failing endpoints' pins alone, so that only
# the endpoint's net and the chain's own nets change (TOP_ECO_HOLD_MODE=chains; the resizer's
# hold repair also replaces hold buffers of the earlier stages). On run top-r16k's skew database
# it took more buffers and changed more nets than the resizer (3,785 buffers and 5,923 nets at
# a margin of 10 ps against 479 and 5,081; 1,962 and 2,996 at 3 ps against 326 and 2,450), so
# the resizer stays the default. Each pass takes the endpoints within the margin of failing hold at FF or SS, and
# gives each as many buffers of the cell as its shortfall needs at the corner that needs more,
# at the delays per buffer given {SS FF}, but no more than its setup slack at SS, less the
# margin, pays for. Ports are left out. Returns {buffers endpoints}.
proc eco_hold_chains {margin cell per_buffer passes} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 995 "top_eco: no cell $cell"
  }
  lassign $per_buffer delay_slow delay_fast
  set total 0
  set touched [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set short [dict create]
    foreach scene {fast slow} delay [list $delay_fast $delay_slow] {
      foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 \
          -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} {
          continue
        }
        set name [get_full_name $pin]
        set need [expr {int(ceil(($margin - [get_property $path slack]) / $delay))}]
        if {![dict exists $short $name] || [dict get $short $name] < $need} {
          dict set short $name $need
        }
      }
    }
    set added 0
    set limited 0
    dict for {name need} $short {
      set setup [find_timing_paths -path_delay max -scenes slow -to [get_pins $name]]
      if {$setup ne ""} {
        set room [expr {int(floor(([get_property [lindex $setup 0] slack] - $margin) / $delay_slow))}]
        if {$room < $need} {
          set need [expr {max(0, $room)}]
          incr limited
        }
      }
      if {$need < 1} {
        continue
      }
      set pin [sta::sta_to_db_pin [get_pins $name]]
      set net [$pin getNet]
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        lassign [[$pin getInst] getLocation] x y
      }
      $pin disconnect
      set previous $net
      for {set index 0} {$index < $need} {incr index} {
        incr ::eco_hold_count
        set buffer [odb::dbInst_create $block $master eco_hold_$::eco_hold_count]
        set next [odb::dbNet_create $block eco_hold_net_$::eco_hold_count]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set previous $next
      }
      $pin connect $previous
      incr added $need
      dict set touched $name 1
    }
    incr total $added
    puts "Top ECO: hold chains pass $pass: [dict size $short] endpoints within $margin ps, $added\
      buffers added, $limited held back by setup"
    if {$added == 0} {
      break
    }
  }
  return [list $total [dict size $touched]]
}

# Drive strengths of a cell's family in the loaded libraries, weakest first, as {name drive}:
# the same function and threshold voltage, the drive read from the name (x2, x4f, x1p5 ...).
# Cells on the dont-use list are left out, except that a scan flop (SDF*, which synthesis may
# not choose but scan insertion puts in) may step up its own family: on layout top-r16q3 some
# of the data pins over the slew limit at SS were SDFHx1 outputs (u_ingress's slice_delay
# registers among them), which slew sizing could not touch.
proc eco_family {master} {
  if {![regexp {^([A-Z0-9]+?)x([0-9p]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> stem drive fast vt]} {
    return {}
  }
  set family {}
  foreach cell [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {[regexp "^${stem}x(\[0-9p\]+)(f?)_ASAP7_75t_${vt}\$" $name -> other_drive other_fast]
        && [[ord::get_db] findMaster $name] ne "NULL"
        && (![eco_dont_use $name] || ([eco_dont_use $master] && [regexp {^SDF} $master]))} {
      lappend family [list $name [string map {p .} $other_drive]]
    }
  }
  return [lsort -unique -real -index 1 $family]
}

proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Size up the drivers of the nets whose loads see more slew at SS than the limit: the
# Liberty limit for data pins (the electrical check's), and clock_limit ps for the clock pins
# of registers and slices (sign-off's clock slew check is 60 ps at TT, and SS reads about a
# third more). The long wires of the routed top had 420 data pins over the limit on run top-r16s,
# which the flow's repair had not seen on its wire estimates, and 20 clock pins over sign-off's
# clock slew. Each pass takes every such driver one step up its family (drive read from the
# name); a cell at the top of its family or outside one is counted and left. Returns the
# number of cells sized.
proc eco_slew_upsize {clock_limit passes} {
  set sized 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set drivers [dict create]
    set path $::env(REPORTS_DIR)/top_eco_slew_pass$pass.rpt
    report_check_types -max_slew -violators -max_count 100000 > $path
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
          dict set drivers [eco_driver $pin] 1
        }
      }
    }
    close $file
    foreach pin [get_pins -quiet -hierarchical */CLK] {
      if {[get_property $pin is_clock] ne "" && [eco_pin_slew $pin] > $clock_limit} {
        dict set drivers [eco_driver $pin] 1
      }
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set pin [get_pins -quiet "[$inst getName]/clk"]
        if {$pin ne "" && [eco_pin_slew $pin] > $clock_limit} {
          dict set drivers [eco_driver $pin] 1
        }
      }
    }
    set count 0
    set stuck 0
    foreach driver [dict keys $drivers] {
      if {$driver eq ""} {
        continue
      }
      set cell [get_cells $driver]
      set master [get_property $cell ref_name]
      set family [eco_family $master]
      set next ""
      set here [lsearch -index 0 $family $master]
      if {$here >= 0 && $here + 1 < [llength $family]} {
        set next [lindex $family [expr {$here + 1}] 0]
      }
      if {$next eq ""} {
        incr stuck
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$next] 0]
      incr count
    }
    incr sized $count
    puts "Top ECO: slew pass $pass: [dict size $drivers] drivers, $count sized up, $stuck at the top\
      of their family or outside one"
    if {$count == 0} {
      break
    }
  }
  return $sized
}

# The instance that drives a pin's net, by name, or nothing for a port
proc eco_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_full_name [get_cells -of_objects $other]]
  }
  return ""
}

# Worst slew at a pin over both edges at SS, in ps
proc eco_pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Take hold buffers out of the paths that fail setup at SS, where hold allows: for each failing
# endpoint, the buffers named hold* on its worst path go, the slowest at SS first, while the
# endpoint's hold slack at FF and at SS, less the buffers' delay at that corner, stays above
# the margin. A buffer's loads move to its input net. On run top-r16k the first pass's hold
# repair put four buffers into a path into slice 6 that zigzagged 60 um between the south strip
# and the channel between the slice rows; the path then failed setup by 121.6 ps with 165.6 ps
# of hold slack at FF to spare. Returns the number of buffers taken out.
proc eco_unbuffer_setup {margin} {
  set block [ord::get_db_block]
  set removed 0
  # Read every failing path first: a timing query in between frees the path objects
  set failing {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set names {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [regexp {^hold[0-9]+$} [get_full_name $cell]]} {
        lappend names [get_full_name $cell]
      }
    }
    lappend failing [list [get_full_name [get_property $path endpoint]] [lsort -unique $names]]
  }
  foreach entry $failing {
    lassign $entry endpoint names
    set hold [dict create]
    foreach scene {fast slow} {
      set paths [find_timing_paths -path_delay min -scenes $scene -to [get_pins $endpoint]]
      dict set hold $scene [expr {$paths eq "" ? 1e9 : [get_property [lindex $paths 0] slack]}]
    }
    # Hold buffers on the path with their delays, all read before any goes: a removed buffer's
    # nets lose their parasitics, and the next buffer's delay would read too small
    set buffers {}
    foreach name $names {
      lappend buffers [list $name [eco_arc_delay $name slow] [eco_arc_delay $name fast]]
    }
    foreach entry [lsort -real -decreasing -index 1 $buffers] {
      lassign $entry name slow fast
      if {[dict get $hold fast] - $fast < $margin || [dict get $hold slow] - $slow < $margin} {
        continue
      }
      dict set hold fast [expr {[dict get $hold fast] - $fast}]
      dict set hold slow [expr {[dict get $hold slow] - $slow}]
      set inst [$block findInst $name]
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      set loads {}
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads $iterm
        }
      }
      if {[llength [$out_net getBTerms]] > 0} {
        continue
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr removed
      puts "Top ECO: took $name out of the path to $endpoint"
    }
  }
  return $removed
}

# Delay of a buffer from its input to its output at a corner, the later of the two edges
proc eco_arc_delay {name scene} {
  set worst 0.0
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_[expr {$scene eq "fast" ? "min" : "max"}]_$edge]
    set out [get_property [get_pins $name/Y] arrival_[expr {$scene eq "fast" ? "min" : "max"}]_$edge]
    if {$in ne "" && $out ne "" && $out - $in > $worst} {
      set worst [expr {$out - $in}]
    }
  }
  return $worst
}

# Clock repeaters (top_eco_repeat.tcl). For each clock net with a register or slice clock pin
# whose slew at SS exceeds limit_ps, a buffer of cell_name at the middle of those loads takes
# them over, and the net's driver drives the long wire to that buffer and its other loads. A
# net whose failing loads are all buffer inputs over buffer_limit_ps is a trunk of the tree:
# its repeater, of the driver's own cell, stands half way along the path of corridors from the
# driver to the loads (as the data repeaters' path, below), and takes over every buffer input of the net over three
# quarters of buffer_limit_ps, since one wire sets their slew. Returns how many.
set ::eco_clock_repeater_index 1

# A point (dbu) moved out of any slice's box and the rows' keep-out round it, to the nearest side
proc eco_outside_slices {x y} {
  set block [ord::get_db_block]
  set keep [expr {round(1.35 * [$block getDbUnitsPerMicron]) + 1}]
  set step [expr {[$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $keep}]
    set y1 [expr {[$box yMin] - $keep}]
    set x2 [expr {[$box xMax] + $keep}]
    set y2 [expr {[$box yMax] + $keep}]
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set sides [list [list [expr {$x - $x1}] [expr {$x1 - $step}] $y] [list [expr {$x2 - $x}] [expr {$x2 + $step}] $y] \
        [list [expr {$y - $y1}] $x [expr {$y1 - $step}]] [list [expr {$y2 - $y}] $x [expr {$y2 + $step}]]]
      lassign [lindex [lsort -real -index 0 $sides] 0] - x y
    }
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}
proc eco_clock_repeaters {limit_ps buffer_limit_ps cell_name} {
  return [eco_clock_repeaters_insert [eco_clock_repeater_loads $limit_ps $buffer_limit_ps] $cell_name]
}

# The clock loads over the limits, as {pin slew} pairs, read before any change to the netlist
proc eco_clock_repeater_loads {limit_ps buffer_limit_ps} {
  set block [ord::get_db_block]
  set loads {}
  set checked 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst_master [[$pin getInst] getMaster]
      set register [expr {[$inst_master isBlock] || ([[$pin getMTerm] getName] eq "CLK"
        && ![regexp {^ICG} [$inst_master getName]])}]
      set sta_pin [sta::find_pin [top_cb_pin_name $pin]]
      if {$sta_pin eq "" || $sta_pin eq "NULL"} {
        continue
      }
      incr checked
      set slew [eco_pin_slew $sta_pin]
      if {$slew > ($register ? $limit_ps : $buffer_limit_ps)} {
        lappend loads [list $pin $slew]
      }
    }
  }
  if {$checked < 1000} {
    utl::error FLW 996 "top_eco: only $checked clock pins to read for slew"
  }
  # A net with a buffer input over the limit is a trunk of the tree: its repeater goes on the
  # wire (eco_clock_repeaters_insert), so that the loads near the failing ones, whose slew the
  # same wire sets, move with them: each other buffer input over three quarters of the limit
  set nets [dict create]
  foreach entry $loads {
    set pin [lindex $entry 0]
    if {![[[$pin getInst] getMaster] isBlock] && [[$pin getMTerm] getName] ne "CLK"} {
      dict set nets [[$pin getNet] getName] 1
    }
  }
  foreach name [dict keys $nets] {
    foreach pin [[$block findNet $name] getITerms] {
      if {![$pin isInputSignal] || [lsearch -exact -index 0 $loads $pin] >= 0} {
        continue
      }
      set sta_pin [sta::find_pin [top_cb_pin_name $pin]]
      if {$sta_pin eq "" || $sta_pin eq "NULL"} {
        continue
      }
      set slew [eco_pin_slew $sta_pin]
      if {$slew > 0.75 * $buffer_limit_ps} {
        lappend loads [list $pin $slew]
      }
    }
  }
  return $loads
}

# A repeater for the loads that share a net as the netlist stands now
proc eco_clock_repeaters_insert {entries cell_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    utl::error FLW 995 "top_eco: no cell $cell_name"
  }
  set nets [dict create]
  foreach entry $entries {
    set net [[lindex $entry 0] getNet]
    if {$net ne "NULL"} {
      dict lappend nets [$net getName] $entry
    }
  }
  set count 0
  dict for {name entries} $nets {
    set net [$block findNet $name]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      puts "Top ECO: clock net $name: no driver, left alone"
      continue
    }
    set loads {}
    set slew 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
      lassign $entry pin pin_slew
      set slew [expr {max($slew, $pin_slew)}]
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        lassign [[$pin getInst] getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend loads $pin
    }
    incr count
    while {[$block findInst clkrep_$::eco_clock_repeater_index] ne "NULL"} {
      incr ::eco_clock_repeater_index
    }
    set index $::eco_clock_repeater_index
    # A trunk (no register or slice pin among the loads) gets a repeater half way along its
    # wire, of the driver's own cell, since it drives the other half of the same wire
    set trunk 1
    foreach pin $loads {
      if {[[[$pin getInst] getMaster] isBlock] || [[$pin getMTerm] getName] eq "CLK"} {
        set trunk 0
      }
    }
    set net_master $master
    set driver_master [[$driver getInst] getMaster]
    if {$trunk && [regexp {^BUF} [$driver_master getName]]} {
      set net_master $driver_master
    }
    set repeater [odb::dbInst_create $block $net_master clkrep_$index]
    set out [odb::dbNet_create $block clkrep_net_$index]
    $out setSigType CLOCK
    foreach pin $loads {
      $pin disconnect
      $pin connect $out
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $out
    set x [expr {int($sum_x / [llength $loads])}]
    set y [expr {int($sum_y / [llength $loads])}]
    set path_um 0.0
    if {$trunk} {
      # Half way along the path of corridors from the driver to the loads, which the wire
      # follows round the slices
      lassign [$driver getAvgXY] found dx dy
      if {!$found} {
        lassign [[$driver getInst] getLocation] dx dy
      }
      set dbu [$block getDbUnitsPerMicron]
      set corridors [eco_repeat_corridors]
      lassign [eco_repeat_path [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $corridors] points path_um
      lassign [eco_repeat_point $points [expr {$path_um / 2.0}]] x y
      lassign [eco_repeat_outside $x $y [lindex $corridors 0]] x y
      set x [expr {int($x * $dbu)}]
      set y [expr {int($y * $dbu)}]
    }
    lassign [eco_outside_slices $x $y] x y
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    puts [format "Top ECO: clock repeater clkrep_%d (%s%s) at (%.1f, %.1f) um on %s: %d of %d loads, worst %.1f ps at SS before" \
      $index [$net_master getName] [expr {$trunk ? [format ", half way along a %.0f um path" $path_um] : ""}] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] $name [llength $loads] \
      [expr {[llength [$net getITerms]] - 1 + [llength $loads] - 1}] $slew]
  }
  return $count
}

# Data repeaters (top_eco_repeat.tcl). The slices block M2 to M6, so a wire between the columns,
# the strips and the slices' pins runs round them on those layers, and on run top-r16k 420 pins
# read more than the Liberty's 0.32 ns of slew at SS, the worst 1.33 ns at a long-wire buffer's
# input: its net from u_ingress in the west column to the north strip has 12.0 kOhm and 68 fF
# of routed wire, an Elmore delay of about 400 ps in the wire alone, which no driver size
# changes. For each signal net with a load over limit_ps at SS, this takes the path of corridors
# (the columns, the strips and the channels between the slices) from the driver to the middle of
# the failing loads with the least length over a slice, and puts a chain of buffers of
# cell_name along it, one every segment_um, the last driving the failing loads. A net whose path
# is shorter than segment_um is left to driver sizing. Returns {nets repeaters}.
proc eco_repeat_overlap {x1 y1 x2 y2 box} {
  lassign $box bx1 by1 bx2 by2
  if {$x1 == $x2} {
    if {$x1 <= $bx1 || $x1 >= $bx2} {
      return 0.0
    }
    return [expr {max(0.0, min(max($y1, $y2), $by2) - max(min($y1, $y2), $by1))}]
  }
  if {$y1 <= $by1 || $y1 >= $by2} {
    return 0.0
  }
  return [expr {max(0.0, min(max($x1, $x2), $bx2) - max(min($x1, $x2), $bx1))}]
}
proc eco_repeat_path_cost {points slices} {
  set length 0.0
  set blocked 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x1 y1
    lassign $b x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    foreach box $slices {
      set blocked [expr {$blocked + [eco_repeat_overlap $x1 $y1 $x2 $y2 $box]}]
    }
  }
  return [list [expr {$length + 10.0 * $blocked}] $length $blocked]
}
proc eco_repeat_point {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x1 y1
    lassign $b x2 y2
    set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $step && $step > 0} {
      set f [expr {double($distance) / $step}]
      return [list [expr {$x1 + $f * ($x2 - $x1)}] [expr {$y1 + $f * ($y2 - $y1)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}
# The slices, with the rows' keep-out, and the corridors between and round them, in um:
# {slices vertical horizontal}
proc eco_repeat_corridors {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slices {}
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set b [list [expr {double([$box xMin]) / $dbu - 1.35}] [expr {double([$box yMin]) / $dbu - 1.35}] \
        [expr {double([$box xMax]) / $dbu + 1.35}] [expr {double([$box yMax]) / $dbu + 1.35}]]
      lappend slices $b
      lappend xs [lindex $b 0] [lindex $b 2]
      lappend ys [lindex $b 1] [lindex $b 3]
    }
  }
  if {[llength $slices] == 0} {
    utl::error FLW 1001 "top_eco: no slice to route round"
  }
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set vertical [list [expr {[lindex $xs 0] / 2.0}] [expr {([lindex $xs end] + $width) / 2.0}]]
  foreach a [lrange $xs 1 end-2] b [lrange $xs 2 end-1] {
    if {$b - $a > 2.0 && [lsearch -real $xs $a] % 2 == 1} {
      lappend vertical [expr {($a + $b) / 2.0}]
    }
  }
  set horizontal [list [expr {[lindex $ys 0] / 2.0}] [expr {([lindex $ys end] + $height) / 2.0}]]
  foreach a [lrange $ys 1 end-2] b [lrange $ys 2 end-1] {
    if {$b - $a > 2.0 && [lsearch -real $ys $a] % 2 == 1} {
      lappend horizontal [expr {($a + $b) / 2.0}]
    }
  }
  return [list $slices $vertical $horizontal]
}

# The path of corridors from (dx, dy) to (tx, ty), in um, with the least length over a slice:
# {points length blocked}
proc eco_repeat_path {dx dy tx ty corridors} {
  lassign $corridors slices vertical horizontal
  set candidates [list [list [list $dx $dy] [list $dx $ty] [list $tx $ty]] \
    [list [list $dx $dy] [list $tx $dy] [list $tx $ty]]]
  foreach cx $vertical {
    lappend candidates [list [list $dx $dy] [list $cx $dy] [list $cx $ty] [list $tx $ty]]
  }
  foreach cy $horizontal {
    lappend candidates [list [list $dx $dy] [list $dx $cy] [list $tx $cy] [list $tx $ty]]
  }
  set best ""
  foreach points $candidates {
    set cost [eco_repeat_path_cost $points $slices]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 1 0]} {
      set best [list $points $cost]
    }
  }
  lassign $best points cost
  lassign $cost - length blocked
  return [list $points $length $blocked]
}

# A point (um) out of a slice's box, to its nearest side
proc eco_repeat_outside {x y slices} {
  foreach box $slices {
    lassign $box bx1 by1 bx2 by2
    if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
      set sides [list [list [expr {$x - $bx1}] [expr {$bx1 - 1.0}] $y] [list [expr {$bx2 - $x}] [expr {$bx2 + 1.0}] $y] \
        [list [expr {$y - $by1}] $x [expr {$by1 - 1.0}]] [list [expr {$by2 - $y}] $x [expr {$by2 + 1.0}]]]
      lassign [lindex [lsort -real -index 0 $sides] 0] - x y
    }
  }
  return [list $x $y]
}

proc eco_data_repeaters {limit_ps segment_um cell_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    utl::error FLW 1000 "top_eco: no cell $cell_name"
  }
  set corridors [eco_repeat_corridors]
  lassign $corridors slices vertical horizontal
  puts "Top ECO: data repeaters: vertical corridors at $vertical um, horizontal at $horizontal um"

  # Failing loads, by net
  set path $::env(REPORTS_DIR)/top_eco_repeat_slew.rpt
  report_check_types -max_slew -violators -max_count 100000 > $path
  set file [open $path]
  set failing [dict create]
  set read 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      incr read
      if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst eq "NULL"} {
        puts "Top ECO: data repeaters: no instance $inst_name"
        continue
      }
      set pin [$inst findITerm $pin_name]
      if {$pin eq "NULL" || ![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      set net [$pin getNet]
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict lappend failing [$net getName] $pin
    }
  }
  close $file
  set nets 0
  set count 0
  set short 0
  dict for {name loads} $failing {
    set net [$block findNet $name]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set dx [expr {double($dx) / $dbu}]
    set dy [expr {double($dy) / $dbu}]
    set tx 0.0
    set ty 0.0
    foreach pin [lsort -unique $loads] {
      lassign [$pin getAvgXY] found x y
      set tx [expr {$tx + double($x) / $dbu}]
      set ty [expr {$ty + double($y) / $dbu}]
    }
    set loads [lsort -unique $loads]
    set tx [expr {$tx / [llength $loads]}]
    set ty [expr {$ty / [llength $loads]}]
    lassign [eco_repeat_path $dx $dy $tx $ty $corridors] points length blocked
    set n [expr {int(ceil($length / $segment_um)) - 1}]
    if {$n < 1} {
      incr short
      continue
    }
    incr nets
    foreach pin $loads {
      $pin disconnect
    }
    set previous $net
    for {set k 1} {$k <= $n} {incr k} {
      lassign [eco_repeat_point $points [expr {$length * $k / ($n + 1.0)}]] x y
      lassign [eco_repeat_outside $x $y $slices] x y
      while {[$block findInst datarep_$::eco_data_repeater_index] ne "NULL"} {
        incr ::eco_data_repeater_index
      }
      set index $::eco_data_repeater_index
      set buffer [odb::dbInst_create $block $master datarep_$index]
      set next [odb::dbNet_create $block datarep_net_$index]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $next
      $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      set previous $next
      incr count
    }
    foreach pin $loads {
      $pin connect $previous
    }
    puts [format "Top ECO: data repeaters: %d on %s (%d failing loads, path %.0f um, %.0f um over a slice)" \
      $n $name [llength $loads] $length $blocked]
  }
  puts "Top ECO: data repeaters: $read pins over the limit, $count repeaters on $nets nets; $short nets\
    shorter than $segment_um um left to sizing"
  return [list $nets $count]
}
set ::eco_data_repeater_index 1

# One repeater on each net with a pin over the slew limit at SS (top_eco_slew.tcl says why):
# half way along the corridor path from the driver to the middle of the failing loads that
# stand more than near_um um from the driver, which move to it (every load that far, where only
# the driver's output fails). A clock net gets one only with clock set, of its driver's cell, at
# clock_fraction of that path; a data net's is cell_name. Nets driven from a port, and nets whose
# failing pins are all near, are reported and left. Returns the number of nets and of repeaters.
proc eco_slew_repeaters {near_um cell_name {clock 0} {clock_fraction 0.5}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set data_master [[ord::get_db] findMaster $cell_name]
  if {$data_master eq "NULL"} {
    utl::error FLW 1012 "top_eco: no cell $cell_name"
  }
  set corridors [eco_repeat_corridors]
  set slices [lindex $corridors 0]
  set path $::env(REPORTS_DIR)/top_eco_slew_repeat.rpt
  report_check_types -max_slew -violators -max_count 100000 > $path
  set file [open $path]
  set failing [dict create]
  set read 0
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    incr read
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      utl::error FLW 1013 "top_eco: slew report line without a pin: $line"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 1014 "top_eco: no instance $inst_name in the slew report"
    }
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      utl::error FLW 1015 "top_eco: no net at $name in the slew report"
    }
    dict set failing [[$pin getNet] getName] $pin 1
  }
  close $file
  set nets 0
  set count 0
  dict for {name pins} $failing {
    set net [$block findNet $name]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      puts "Top ECO: slew repeaters: $name has a port or no driver, left"
      continue
    }
    if {!$clock && [$net getSigType] eq "CLOCK"} {
      puts "Top ECO: slew repeaters: $name is a clock net, left"
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set dx [expr {double($dx) / $dbu}]
    set dy [expr {double($dy) / $dbu}]
    set far {}
    set far_failing {}
    foreach pin [$net getITerms] {
      if {$pin eq $driver || ![$pin isInputSignal]} {
        continue
      }
      lassign [$pin getAvgXY] found x y
      if {abs(double($x) / $dbu - $dx) + abs(double($y) / $dbu - $dy) <= $near_um} {
        continue
      }
      lappend far $pin
      if {[dict exists $pins $pin]} {
        lappend far_failing $pin
      }
    }
    set moved $far_failing
    if {[llength $moved] == 0 && [dict exists $pins $driver]} {
      set moved $far
    }
    if {[llength $moved] == 0} {
      puts "Top ECO: slew repeaters: $name fails within $near_um um of its driver, left"
      continue
    }
    set tx 0.0
    set ty 0.0
    foreach pin $moved {
      lassign [$pin getAvgXY] found x y
      set tx [expr {$tx + double($x) / $dbu}]
      set ty [expr {$ty + double($y) / $dbu}]
    }
    set tx [expr {$tx / [llength $moved]}]
    set ty [expr {$ty / [llength $moved]}]
    lassign [eco_repeat_path $dx $dy $tx $ty $corridors] points length blocked
    set master $data_master
    set fraction 0.5
    if {[$net getSigType] eq "CLOCK"} {
      set master [[$driver getInst] getMaster]
      set fraction $clock_fraction
    }
    lassign [eco_repeat_point $points [expr {$length * $fraction}]] x y
    lassign [eco_repeat_outside $x $y $slices] x y
    set index 1
    while {[$block findInst slewrep_$index] ne "NULL" || [$block findNet slewrep_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master slewrep_$index]
    set next [odb::dbNet_create $block slewrep_net_$index]
    $next setSigType [$net getSigType]
    foreach pin $moved {
      $pin disconnect
      $pin connect $next
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr nets
    incr count
    set names {}
    foreach pin $moved {
      lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    puts [format "Top ECO: slew repeaters: %s (%s) on %s at %.1f,%.1f, path %.0f um, loads moved: %s" \
      slewrep_$index [$master getName] $name $x $y $length [join $names {, }]]
  }
  puts "Top ECO: slew repeaters: $read pins over the limit, $count repeaters on $nets nets"
  return [list $nets $count]
}

# Port registers: the registers that a timed path from an input port ends at, other than under
# a set_max_delay, and those that a path to an output port starts from, through any logic; the
# scan and test inputs, which these constraints leave free, and the clock inputs are left out
# (the outputs' fanin is read from the netlist, so the scan outputs count). Returns a dict of
# each such register that has a clock pin CLK and the port that names it ('output' for outputs).
# (Through buffers and inverters alone, as before, the step missed u_cfar's product3_q registers,
# 50 ps before the mean at SS on run top-r16k.)
proc eco_port_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [regexp {^(scan_|test_mode)} $name]} {
      continue
    }
    foreach end [find_timing_paths -from $port -path_delay max -scenes slow -group_path_count 1000000 \
        -endpoint_path_count 1] {
      if {[$end is_path_delay] || ![$end is_check]} {
        continue
      }
      set pin [get_property $end endpoint]
      if {[$pin is_top_level_port]} {
        continue
      }
      dict set found [get_full_name [get_cells -of_objects $pin]] $name
    }
  }
  # Every output, the scan outputs too: the func constraints time scan_out[0] to [3] on clk, and
  # sign-off counts the chain ends that drive them (on run top-r16m2 the one at scan_out[1],
  # u_merge/g_link[5].u_link_slice/skid_data_q[8], stood 51.5 ps after the mean at FF, the only
  # port register over the bound). Registers of other clocks are not in clk's groups, and the
  # solver passes over them.
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[$pin is_top_level_port]} {
      continue
    }
    dict set found [get_full_name [get_cells -of_objects $pin]] output
  }
  set registers [dict create]
  dict for {inst port} $found {
    set clock_pin [sta::find_pin "$inst/CLK"]
    if {$clock_pin ne "" && $clock_pin ne "NULL"} {
      dict set registers $inst $port
    }
  }
  return $registers
}
