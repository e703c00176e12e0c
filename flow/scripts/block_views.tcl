# Hard-block views

# Each Liberty view is written in a session of its own with one corner loaded. With both
# loaded, the fast view takes the slow clock-to-output, which would hide hold misses at the top.
set corner $::env(NRC_VIEW_CORNER)
set views $::env(NRC_VIEW_DIR)
file mkdir $views
puts "views: $corner view of $::env(DESIGN_NAME) from 6_final.odb"

# Read this corner's libraries and the routed block
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Copy the functional constraints without the port drivers. write_timing_model counts the clock
# port's driving cell into every arc, so hold at the top would read better than flat timing.
# Case analysis goes too, so that the views keep the scan and BIST arcs for the top's modes.
set sdc_in [open $::env(NRC_VIEW_SDC)]
set sdc_out [open $views/${::env(DESIGN_NAME)}_views.sdc w]
set dropped 0
foreach line [split [read $sdc_in] \n] {
  if {[regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
if {$dropped == 0} {
  error "views: no driver or case analysis found in $::env(NRC_VIEW_SDC)"
}
puts "views: dropped $dropped lines from the constraints"

# Time the built tree, with no source latency in the view
set ::clock_tree_built 1
read_sdc $views/${::env(DESIGN_NAME)}_views.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing model
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"

# Write the LEF once, from the slow session. One obstruction covers every layer that the block
# routes on, and its top supply straps are the supply pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $views/$design.lef"
}
