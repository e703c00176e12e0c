# Slice pins

# The sample bus enters west and leaves east at the same heights, above the macros. The result
# link sits on the east edge just above the Doppler SRAMs, and every other pin goes north.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Find the macro height
set macro_top 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_top [expr {max($macro_top, double([$master getHeight]) / $dbu)}]
  }
}

# Sort the ports into their groups
set sample_in {}
set result {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match smp_in_* $name]} {
    lappend sample_in $name
  } elseif {[string match smp_out_* $name]} {
    continue
  } elseif {[string match res_* $name]} {
    lappend result $name
  } else {
    lappend north $name
  }
}
set sample_in [lsort -dictionary $sample_in]
set result [lsort -dictionary $result]
set north [lsort -dictionary $north]

# Snap a coordinate to the M4 and M5 track grid (offset 0.012 um, pitch 0.048 um)
proc on_track {value} {
  return [format %.3f [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]]
}

# Place the result link from just above the halo of the Doppler SRAMs
set pitch 0.192
set y [expr {$macro_top + $::env(MACRO_ROWS_HALO_Y) + 1.0}]
foreach name $result {
  place_pin -pin_name $name -layer M4 -location [list $width [on_track $y]] -pin_size {0.2 0.024} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# Place the sample bus above it, each bit at one height on both edges
set y [expr {$y + 2.0}]
set pitch [expr {min(0.384, ($height - 1.0 - $y) / max(1, [llength $sample_in]))}]
foreach name $sample_in {
  set twin [string map {smp_in_ smp_out_} $name]
  set track [on_track $y]
  place_pin -pin_name $name -layer M4 -location [list 0 $track] -pin_size {0.2 0.024} -force_to_die_boundary
  place_pin -pin_name $twin -layer M4 -location [list $width $track] -pin_size {0.2 0.024} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# Spread the north pins about the middle of the edge, clear of the M5 straps (offset 0.3 um,
# pitch 5.4 um, a pair 0.312 um wide)
set pitch 0.96
set x [expr {($width - $pitch * ([llength $north] - 1)) / 2.0}]
foreach name $north {
  set phase [expr {fmod($x, 5.4)}]
  if {$phase > 0.15 && $phase < 0.76} {
    set x [expr {$x - $phase + 0.76}]
  }
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] $height] -pin_size {0.024 0.2} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
