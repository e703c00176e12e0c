# Top power grid

# The top's own cells get the slice's grid: M1 and M2 rails, M5 straps north to south and M6
# straps east to west. M7 straps run over the whole die, a VDD and VSS pair every 5.4 um, and
# land on the slices' M6 straps, which are their supply pins. Every slice stands at a multiple
# of 10.8 um, so each sees the same landings. The pair pitch was 10.8 um up to run top-r14a,
# whose static IR drop reached 1.82% (VDD) and 1.99% (VSS) against 1.6% at every slice. Solver
# runs on that layout with one layer's resistance halved at a time put most of it in the
# slices' M6 supply straps between two landings (1.82% to 1.45%), against 1.78% for M7, 1.64%
# for M8 and M9 and 1.70% for the M6 to M7 vias. With the straps every 5.4 um, the solver on
# that run's floorplan with the slices' power read 0.89% and 1.42% (runs/2026-12-27-top-ir-grid.rst). M8 and M9 carry power only and take the bumps
# (50 um checkerboard). Their straps are at the layers' 2.0 um maximum width, because M9 is
# thin and a bump's current enters it over a 16 um pad. At a 6.0 um pair pitch, each pad
# covers at least two straps of its rail, and the 1.0 um gaps meet the wide-metal spacing.

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# Add the M7 straps over the whole die
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.4

# Add the power-only mesh
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Connect the layers. pdngen's default cut arrays between M6 and M7 and between M8 and M9 break
# the via spacing rules, so those two take a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Land the M7 straps on the slices' M6 supply pins
define_pdn_grid -name slice -voltage_domains CORE -macro -cells nrc_slice -halo {1.0 1.08 1.0 1.08}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
