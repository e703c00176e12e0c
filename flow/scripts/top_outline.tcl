# Top outline

# The eight slices stand in two rows of four. Around them, the ingress takes a west column, the
# detection pipeline an east column, and the register file, the north row's result links and
# the slice controls a north strip. The south strip holds the south row's result links and
# controls. Each region is sized from its own cells' area after the scan swap, grown by
# TOP_GROWTH for buffers, tree and repair, at TOP_UTILIZATION:
#   region area = cell area x TOP_GROWTH / TOP_UTILIZATION
# Columns and slice positions are rounded to the M7 strap pitch, so every slice stands at an x
# position that is a multiple of it, and heights to four rows (1.08 um).
#
# The strips also carry every east-west wire of the top: the slices block M2 to M6 over their
# whole outline and M7 runs north to south, so the result links of the western slices and the
# slice controls can cross only in the strips and the channel between the rows. A strip is
# therefore at least TOP_STRIP_MIN high, whatever its cells need, and the north strip at least
# TOP_NORTH_STRIP_MIN (see the settings' reasons in config.mk).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
set pitch $::env(TOP_STRAP_PITCH)

# Find the slice master
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nrc_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  utl::error FLW 930 "top_outline: expected 8 nrc_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Choose the slice pitch on the strap grid, with a channel inside the limits
set slice_pitch [expr {ceil(($slice_width + $::env(TOP_CHANNEL_MIN)) / $pitch - 1e-9) * $pitch}]
set channel [expr {$slice_pitch - $slice_width}]
if {$channel > $::env(TOP_CHANNEL_MAX) + 1e-6} {
  utl::error FLW 931 "top_outline: a slice [format %.3f $slice_width] um wide leaves a channel of [format %.3f $channel] um on the [format %.1f $pitch] um grid"
}
set row_channel [expr {ceil($channel / 1.08 - 1e-9) * 1.08}]
if {$row_channel > $::env(TOP_CHANNEL_MAX) + 1e-6} {
  set row_channel [expr {floor($::env(TOP_CHANNEL_MAX) / 1.08) * 1.08}]
}
set array_width [expr {3 * $slice_pitch + $slice_width}]
set array_height [expr {2 * $slice_height + $row_channel}]

# Add up the cell area of each region, counting every flop as the scan flop it becomes
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight]}]
set area [dict create west 0.0 east 0.0 north 0.0 south 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set cell [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[string match DFF* [$master getName]] && ![string match *meta_q* $name]} {
    set cell [expr {max($cell, $scan_area)}]
  }
  if {[string match u_ingress/* $name]} {
    set region west
  } elseif {[regexp {^(u_merge|u_magnitude|u_cfar|u_rle|u_outlink)/} $name]} {
    set region east
  } elseif {[regexp {^g_link\\?\[[4-7]\\?\]} $name]} {
    set region south
  } else {
    set region north
  }
  dict set area $region [expr {[dict get $area $region] + $cell / $um2}]
}

# Size the columns beside the slice rows, then the strips across the whole width
set need {}
dict for {region cells} $area {
  dict set need $region [expr {$cells * $::env(TOP_GROWTH) / $::env(TOP_UTILIZATION)}]
}
set west_width [expr {max(1, ceil([dict get $need west] / $array_height / $pitch)) * $pitch}]
set east_width [expr {max(1, ceil([dict get $need east] / $array_height / $pitch)) * $pitch}]
set die_width [expr {$west_width + $array_width + $east_width}]
set strip_rows [expr {int(ceil($::env(TOP_STRIP_MIN) / 1.08 - 1e-9))}]
set north_rows [expr {max($strip_rows, int(ceil($::env(TOP_NORTH_STRIP_MIN) / 1.08 - 1e-9)))}]
set north_height [expr {max($north_rows, ceil([dict get $need north] / $die_width / 1.08)) * 1.08}]
set south_height [expr {max($strip_rows, ceil([dict get $need south] / $die_width / 1.08)) * 1.08}]
# The core stands one row inside the die at the bottom and the top. With the core on the die's
# edges, the grid lost every via to the rails at both edges (PDN-0195), and the cells of the
# bottom row were left off VSS (PSM-0069 in the final report of run top-r11a).
set margin 0.27
set die_height [expr {$south_height + $array_height + $north_height + 2 * $margin}]

# Keep the geometry for the slice placement and the pins of this session
set ::nrc_top_geometry [dict create \
  slice_width $slice_width slice_height $slice_height slice_pitch $slice_pitch \
  channel $channel row_channel $row_channel \
  west $west_width east $east_width north $north_height south [expr {$south_height + $margin}] \
  width $die_width height $die_height]

dict for {region cells} $area {
  puts "Top outline: $region cells [format %.1f $cells] um2, needs [format %.1f [dict get $need $region]] um2"
}
puts "Top outline: slice [format %.3f $slice_width] x [format %.3f $slice_height] um, pitch [format %.1f $slice_pitch] um, channels [format %.2f $channel] um between columns and [format %.2f $row_channel] um between rows"
puts "Top outline: west column [format %.1f $west_width] um, east column [format %.1f $east_width] um, north strip [format %.2f $north_height] um, south strip [format %.2f $south_height] um"
puts "Top outline: die [format %.3f $die_width] x [format %.3f $die_height] um"

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $margin $die_width [expr {$die_height - $margin}]]
