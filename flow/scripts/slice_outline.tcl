# Slice outline

# Size the core for SLICE_UTILIZATION on the final layout, counted as standard cells without
# fill, decap and taps, plus macros, over the core:
#   core area = (cell area x SLICE_GROWTH + macro area) / SLICE_UTILIZATION
# The cell area is the synthesized netlist's after the scan swap, which is counted exactly here.
# Clock buffers, hold buffers and timing repair then add 8 to 24% on ASAP7 blocks of this size,
# the more the further timing is missed. SLICE_GROWTH takes the growth that the slice's last
# routed run measured.
# The outline is SLICE_ASPECT times as wide as tall. The width is rounded up to the top's M7
# landing pitch of 10.8 um, and the height to four rows (1.08 um). The core stops one row short
# of the south and north edges, because the power grid drops the vias of a rail that overhangs
# the die (PDN-0195). The macros still stand on the die's south edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight]}]

# Add up the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFF* [$master getName]] && ![string match *meta_q* [$inst getName]]} {
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flops
  }
}
set um2 [expr {double($dbu) * $dbu}]
set cell_area [expr {($cell_area + $scan_growth) / $um2}]
set macro_area [expr {$macro_area / $um2}]

# Derive the outline
set core_area [expr {($cell_area * $::env(SLICE_GROWTH) + $macro_area) / $::env(SLICE_UTILIZATION)}]
set height [expr {sqrt($core_area / $::env(SLICE_ASPECT))}]
set width [expr {$core_area / $height}]
set width [expr {ceil($width / 10.8) * 10.8}]
set height [expr {ceil($core_area / $width / 1.08) * 1.08}]
set width [format %.3f $width]
set height [format %.3f $height]

puts "Slice outline: $flops flops to scan, cells [format %.1f $cell_area] um2 with scan, macros [format %.1f $macro_area] um2"
puts "Slice outline: core [format %.1f $core_area] um2 for [expr {100 * $::env(SLICE_UTILIZATION)}]% after [format %.0f [expr {100 * ($::env(SLICE_GROWTH) - 1)}]]% growth, die $width x $height um"

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0.270 $width [format %.3f [expr {$height - 0.27}]]"
