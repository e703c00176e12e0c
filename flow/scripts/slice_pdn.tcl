# Slice power grid

# The M6 straps are the slice's power pins, and the top lands on them with M7 straps, a VDD and
# VSS pair every 10.8 um. The M6 pitch matches that landing pitch, so every instance of the slice
# sees the same landings, and each M6 strap is fed at most 5.4 um from a landing. The M5 straps
# run at half that pitch and carry the current down to the rails. A VDD and VSS pair then takes
# about 8% of the M5 tracks and 9% of the M6 tracks over the lane array, a moderate share for the
# block's budget of 0.8% drop at the workload's power. Widths are the platform's strap widths.

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply pins to M5 straps of their own over each macro. The core's M5
# straps stop at this halo and start again at the next rail pair, so with the placement halo of
# 2 um above the macros they missed the first row's VSS rail, which then fed its cells over
# 10 um of M1 and M2. The grid's halo is 1 um north and south for that reason.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells {fakeram_256x64} -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# The reference SRAM's straps are shifted so that a VDD strap lies under the VDD landing at
# x = 8.072 um and a VSS strap beside the VSS landing at 2.672 um. With the former offset the
# SRAM's current crossed up to 7 um of the thin M6 strap to reach a landing, which made it the
# worst VDD point of the slice. The offset assumes the SRAM stays at the west edge.
define_pdn_grid -name reference -voltage_domains CORE -macro -cells {fakeram7_256x32} -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid reference -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.48
add_pdn_connect -grid reference -layers {M4 M5}
add_pdn_connect -grid reference -layers {M5 M6}
