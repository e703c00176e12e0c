# Slice macros

# Every macro stands on the south edge. The reference SRAM takes the south-west corner, mirrored
# so that its pins (left edge, M4) face east into the lanes. The two Doppler SRAMs take the
# south-east corner and face each other across SLICE_BANK_CHANNEL, the eastern one flush with
# the east edge. The script runs before and after the macro placer, so that its placement stands.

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

# Place the reference SRAM
set inst [lindex $reference 0]
place_macro -macro_name [$inst getName] -location {0 0} -orientation MY -exact

# Place the Doppler SRAMs, the first one west of the channel
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set east_x [expr {$width - $bank_width}]
set west_x [expr {floor(($east_x - $::env(SLICE_BANK_CHANNEL) - $bank_width) / 0.108) * 0.108}]
place_macro -macro_name [[lindex $banks 0] getName] -location [list [format %.3f $west_x] 0] -orientation MY -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list [format %.3f $east_x] 0] -orientation R0 -exact

# Fix them for the rest of the flow
foreach inst [concat $reference $banks] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "Slice macros: [$inst getName] [$inst getOrient] at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]"
}
