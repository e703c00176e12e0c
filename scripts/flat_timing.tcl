# Flat timing session, one mode and corner

# Every input comes from the environment that scripts/flat_timing.sh sets
foreach name {FLAT_ROOT FLAT_LIB_DIR FLAT_SEQUENTIAL_DIR FLAT_CORNER FLAT_MODE FLAT_TOP FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF
              FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_INSTANCES FLAT_REPORTS} {
  if {![info exists ::env($name)]} {
    puts "FLAT_ERROR environment variable $name is not set"
    exit 1
  }
  set [string tolower [string range $name 5 end]] $::env($name)
}

# Write one result line for the shell to collect
proc result {key value} {
  puts "FLAT_RESULT $key $value"
}

# Convert seconds to ns, or say none when no path was timed
proc ns {seconds} {
  if {abs($seconds) > 1e-3} { return none }
  return [format %.4f [expr {$seconds * 1e9}]]
}

# Read the output of a report into a string
proc captured {args} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$code} { error $message }
  return $text
}

set started [clock seconds]
proc step {text} {
  puts "flat-timing: [format %4d [expr {[clock seconds] - $::started}]] s  $text"
}

if {[catch {
  suppress_msg 1212

  # Read the corner's libraries
  step "reading the $corner libraries"
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $sequential_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # The SRAMs have a typical view only, so it serves every corner.
  read_liberty $lib_dir/fakeram7_256x32.lib
  read_liberty $lib_dir/fakeram_256x64.lib

  # Read and link the netlists
  step "linking $top"
  if {$top ne "nrc_slice"} {
    read_verilog $slice_netlist
  }
  read_verilog $top_netlist
  if {![link_design $top]} {
    error "link_design $top failed"
  }

  # Check that every slice instance is in the netlist
  foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} {
      error "instance $instance is not in the netlist of $top"
    }
  }

  # Annotate the top and then each slice instance
  step "reading [file tail $top_spef] for $top"
  read_spef $top_spef
  foreach instance $instances {
    step "reading [file tail $slice_spef] for $instance"
    read_spef -path $instance $slice_spef
  }

  # Count the unannotated drivers of each instance and of the top's own logic
  set text [captured report_parasitic_annotation -report_unannotated]
  set report [open $reports/annotation.rpt w]
  puts $report $text
  close $report
  set sections 0
  set floating 0
  foreach group [concat $top $instances] {
    set missing($group) 0
  }
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line]} {
      incr sections
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue

    # Skip outputs that drive nothing (the tree's dummy loads) and input ports that drive nothing
    # (ahb_htrans[0], which the AHB interface leaves unread), since they carry no wire.
    set pin [get_pins -quiet $name]
    set net ""
    if {$pin ne ""} {
      set net [$pin net]
    } elseif {[set port [get_ports -quiet $name]] ne ""} {
      set net [get_nets -quiet $name]
    }
    if {$pin ne "" || $net ne ""} {
      if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr floating
        continue
      }
    }
    set group $top
    foreach instance $instances {
      set prefix [string map {[ \\[ ] \\]} $instance]/
      if {[string first $prefix $name] == 0 || [string first $instance/ $name] == 0} {
        set group $instance
      }
    }
    incr missing($group)
  }
  if {$sections != 2} {
    error "report_parasitic_annotation gave $sections count lines instead of 2"
  }
  result unannotated_floating $floating
  foreach group [concat $top $instances] {
    result unannotated:$group $missing($group)
  }

  # Read the mode's constraints with the clock tree built
  step "reading [file tail $sdc]"
  cd $root
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    error "read_sdc $sdc failed in sta: $message"
  }
  set_propagated_clock [all_clocks]

  # Time the design
  step "timing setup and hold"
  result setup_wns_ns [ns [sta::worst_slack_cmd max]]
  result setup_tns_ns [ns [sta::total_negative_slack_cmd max]]
  result setup_failing [sta::endpoint_violation_count max]
  result hold_wns_ns [ns [sta::worst_slack_cmd min]]
  result hold_tns_ns [ns [sta::total_negative_slack_cmd min]]
  result hold_failing [sta::endpoint_violation_count min]

  # Count unconstrained endpoints
  set unconstrained 0
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    set unconstrained [expr {[llength $error] - 1}]
  }
  result unconstrained $unconstrained

  # Write the worst paths and the timing checks
  step "writing reports"
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/hold.rpt
  check_setup -verbose > $reports/check_setup.rpt
  report_checks -unconstrained -path_delay max -group_path_count 5 -format end > $reports/unconstrained.rpt
} message]} {
  puts "FLAT_ERROR $message"
  exit 1
}

step "done"
puts "FLAT_DONE"
exit 0
