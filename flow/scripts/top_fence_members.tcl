# Top fence members

# Put every cell that joined no group into the fence that it stands in. Buffers from repair and
# the clock tree join no group, and the detailed placer keeps non-members out of a fence, so
# without this it cannot legalize the buffers that repair left inside the columns and strips.
set block [ord::get_db_block]

# First take the cells that stand between the slice rows into the strips
source $::env(NRC_ROOT)/flow/scripts/top_strips.tcl
::loose_to_strips $block
::split_crossing_nets $block

set fences {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}

set added [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL" || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach fence $fences {
    lassign $fence name x1 y1 x2 y2 group
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      $group addInst $inst
      dict incr added $name
      break
    }
  }
}
puts "Top fence members: added [expr {[dict size $added] ? $added : "none"}]"
