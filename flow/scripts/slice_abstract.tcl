# Slice abstract

# Every view is written in a session of its own with one corner loaded. With both loaded, the
# fast view takes the slow clock-to-output, which would hide hold misses at the top.
set corner $::env(NRC_ABSTRACT_CORNER)
set out $::env(NRC_ABSTRACT_DIR)
set source $::env(NRC_SLICE_ODB)
file mkdir $out
puts "Slice abstract: $corner view from $source"

# Read the slice and this corner's libraries
read_db $source
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# Drop the port drivers and the case analysis from the slice's constraints. write_timing_model
# counts the clock port's driving cell into every arc, so hold at the top would read better
# than flat timing. Without case analysis the views keep the scan and BIST arcs, and each of the
# top's modes holds its own pins.
set sdc_in [open $::env(NRC_SLICE_SDC)]
set sdc_out [open $out/nrc_slice_views.$corner.sdc w]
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
  utl::warn FLW 920 "slice_abstract: no driver or case analysis found in $::env(NRC_SLICE_SDC)"
}
read_sdc $out/nrc_slice_views.$corner.sdc

# Count the placed logic cells, since taps and ties are placed already at the floorplan
set block [ord::get_db_block]
set cells 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[$inst isPlaced]} {
    incr placed
  }
}

# Estimate the wires once the cells are placed
if {$placed > 0.9 * $cells} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "Slice abstract: $placed of $cells cells placed, wires estimated"
} else {
  puts "Slice abstract: $placed of $cells cells placed, arcs without wire delay"
}

# Propagate a built clock tree
if {[regexp {/[456]_[^/]*\.odb$} $source]} {
  set_propagated_clock [all_clocks]
}

# Write the timing model without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name nrc_slice_$corner -cell_name nrc_slice $out/nrc_slice_$corner.lib
puts "Slice abstract: wrote $out/nrc_slice_$corner.lib"

# Write the LEF once, from the slow session. Every layer that the slice uses, M1 to M6, is
# covered by one obstruction, and the M6 straps are the supply pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/nrc_slice.lef
  puts "Slice abstract: wrote $out/nrc_slice.lef"
}
