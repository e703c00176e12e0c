# Slice macros

# Every macro stands on the south edge. The reference SRAM takes the south-west corner, mirrored
# so that its pins (left edge, M4) face east into the lanes. The two Doppler SRAMs take the
# south-east corner and face each other across SLICE_BANK_CHANNEL, the eastern one flush with
# the east edge. They are left FIRM, so the macro placer that follows takes them as fixed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Find the macros by master
set reference {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram7_256x32 $master]} {
    lappend reference $inst
  } elseif {[string match fakeram_256x64 $master]} {
    lappend banks $inst
  }
}
if {[llength $reference] != 1 || [llength $banks] != 2} {
  utl::error FLW 901 "slice_macros: expected one 256x32 and two 256x64 SRAMs, found [llength $reference] and [llength $banks]"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

# Place each macro by its lower-left corner. The core stops a row above the die's south edge,
# and place_macro refuses a macro outside the core, so the database is set directly.
proc place_sram {inst x orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] 0
}

# Place the reference SRAM
place_sram [lindex $reference 0] 0 MY

# Place the Doppler SRAMs, the first one west of the channel
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set east_x [expr {$width - $bank_width}]
set west_x [expr {floor(($east_x - $::env(SLICE_BANK_CHANNEL) - $bank_width) / 0.108) * 0.108}]
place_sram [lindex $banks 0] $west_x MY
place_sram [lindex $banks 1] $east_x R0

# Fix them for the rest of the flow
foreach inst [concat $reference $banks] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "Slice macros: [$inst getName] [$inst getOrient] at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]"
}
