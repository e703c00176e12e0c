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

# Drop the port drivers from the slice's constraints. write_timing_model counts the clock
# port's driving cell into every arc, which made hold at the top look about 23 ps better.
set sdc_in [open $::env(NRC_SLICE_SDC)]
set sdc_out [open $out/nrc_slice_views.$corner.sdc w]
set dropped 0
foreach line [split [read $sdc_in] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
if {$dropped == 0} {
  utl::warn FLW 920 "slice_abstract: no set_driving_cell found in $::env(NRC_SLICE_SDC)"
}
read_sdc $out/nrc_slice_views.$corner.sdc

# Estimate the wires once the cells are placed, and propagate a built tree
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    set placed 1
    break
  }
}
if {$placed} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "Slice abstract: wires estimated from placement"
} else {
  puts "Slice abstract: cells not placed, arcs without wire delay"
}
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
