# Top slices and pins

# Slices 0 to 3 form the north row from west to east, unturned. Slices 4 to 7 form the south
# row, mirrored north to south (MX), so the macros of both rows face the channel between the
# rows and the control pins face the strips. Positions come from the outline of this session.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry $::nrc_top_geometry
set pitch $::env(TOP_STRAP_PITCH)

# Find the slices by master and index
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nrc_slice"} {
    continue
  }
  if {![regexp {g_slice\\?\[([0-7])\\?\]} [$inst getName] -> index]} {
    utl::error FLW 932 "top_floorplan: cannot read the slice index of [$inst getName]"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  utl::error FLW 933 "top_floorplan: expected slices 0 to 7, found [lsort [dict keys $slices]]"
}

# Place the two rows
set south_y [dict get $geometry south]
set north_y [expr {$south_y + [dict get $geometry slice_height] + [dict get $geometry row_channel]}]
dict for {index inst} $slices {
  set column [expr {$index % 4}]
  set x [expr {[dict get $geometry west] + $column * [dict get $geometry slice_pitch]}]
  if {$index < 4} {
    set y $north_y
    set orientation R0
  } else {
    set y $south_y
    set orientation MX
  }

  # Lift each slice until its M4 pins lie on the top's M4 tracks (offset 0.012 um, pitch 0.048
  # um), as they lie on the slice's own. A mirrored slice's pin at y lands at y0 + height - y,
  # which is half a pitch off the tracks when y0 + height is a multiple of the pitch, and the
  # router then finds no access point on it.
  set y_dbu [expr {round($y * $dbu)}]
  if {$orientation eq "MX"} {
    set lift [expr {(24 - ($y_dbu + [[$inst getMaster] getHeight])) % 48}]
  } else {
    set lift [expr {(0 - $y_dbu) % 48}]
  }
  set y [expr {double($y_dbu + $lift) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Check the strap grid and report each slice
dict for {index inst} $slices {
  set box [$inst getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  set steps [expr {$x / $pitch}]
  if {abs($steps - round($steps)) > 1e-6} {
    utl::error FLW 934 "top_floorplan: slice $index at x = $x um is off the [format %.1f $pitch] um strap grid"
  }
  puts "Top floorplan: slice $index [$inst getName] [$inst getOrient] at [format %.3f $x] [format %.3f $y]"
}

# Sort the ports into their sides
set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match smp_* $name]} {
    lappend west $name
  } elseif {[string match out_* $name]} {
    lappend east $name
  } else {
    lappend north $name
  }
}
set west [lsort -dictionary $west]
set east [lsort -dictionary $east]
set ahb [lsort -dictionary [lsearch -all -inline $north ahb_*]]
set core_scan_out [lsort -dictionary [lsearch -all -inline -regexp $north {^scan_out\[[0-3]\]$}]]
set control [lsort -dictionary [lsearch -all -inline -regexp -not $north {^(ahb_|scan_out\[[0-3]\]$|clk$)}]]

# Snap a coordinate to the M4 and M5 track grid (offset 0.012 um, pitch 0.048 um)
proc on_track {value} {
  return [format %.3f [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]]
}

# Place the sample bus on the west edge and the output link on the east edge, both centred on
# the channel between the rows, where the ingress feeds both rows and the merge collects them
set width [dict get $geometry width]
set height [dict get $geometry height]
set middle [expr {$south_y + [dict get $geometry slice_height] + [dict get $geometry row_channel] / 2.0}]
set spacing 1.92
set y [expr {$middle - $spacing * ([llength $west] - 1) / 2.0}]
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 [on_track $y]] -pin_size {0.2 0.024} -force_to_die_boundary
  set y [expr {$y + $spacing}]
}
set y [expr {$middle - $spacing * ([llength $east] - 1) / 2.0}]
foreach name $east {
  place_pin -pin_name $name -layer M4 -location [list $width [on_track $y]] -pin_size {0.2 0.024} -force_to_die_boundary
  set y [expr {$y + $spacing}]
}

# Place the AHB pins from the west end of the north strip, then the clock, reset, test and
# BIST pins
set x [expr {[dict get $geometry west] + 10.0}]
foreach name [concat $ahb $control] {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] $height] -pin_size {0.024 0.2} -force_to_die_boundary
  set x [expr {$x + $spacing}]
}
# Place the core clock at the middle of the north edge, which halves the longest reach of its
# tree over placing it among the control pins at the west end
place_pin -pin_name clk -layer M5 -location [list [on_track [expr {$width / 2.0}]] $height] -pin_size {0.024 0.2} -force_to_die_boundary

# Place the core scan outputs above the east column. The core chains end among the detection
# flops, and in functional mode the last flop of each chain is timed to its port.
set x [expr {$width - [dict get $geometry east] / 2.0 - $spacing * ([llength $core_scan_out] - 1) / 2.0}]
foreach name $core_scan_out {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] $height] -pin_size {0.024 0.2} -force_to_die_boundary
  set x [expr {$x + $spacing}]
}
puts "Top floorplan: [llength $west] pins west, [llength $east] east, [expr {[llength $ahb] + [llength $control] + [llength $core_scan_out] + 1}] north"

