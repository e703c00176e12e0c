# Top fences

# Fence each unit into its region around the slice array. Without fences the detection pipeline
# settles in the middle channels, at the centre of the eight result links, and crowds them.
# The columns run the full height and the strips lie between them. The fences are inclusive, so
# port, repair and clock buffers, which join no group, may still stand beside the pins. This
# runs after the scan swap, because the swap replaces every flop and a new flop joins no group.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the slice array
set array {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nrc_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {$array eq {}} {
    set array [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $array x1 y1 x2 y2
    set array [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
lassign $array west south east north
set width [$die xMax]
set height [$die yMax]

# Create the fences and fill them by instance name
set fences [list \
  west [list 0 0 $west $height] {^u_ingress/} \
  east [list $east 0 $width $height] {^(u_merge|u_magnitude|u_cfar|u_rle|u_outlink)/} \
  north [list $west $north $east $height] {^(u_ahb_regs/|g_link\\?\[[0-3]\\?\])} \
  south [list $west 0 $east $south] {^g_link\\?\[[4-7]\\?\]}]
foreach {name box pattern} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  set microns {}
  foreach value $box {
    lappend microns [format %.1f [expr {double($value) / $dbu}]]
  }
  puts "Top fences: $name $microns holds $members cells"
}
