# Top clock trees and timing repair

# The stock stage legalizes the new clock buffers without the top's placement arguments and
# fences, so the top runs this stage script instead. The tree builder takes each slice's clock
# pin as a macro sink, with the insertion delay that the slice's Liberty view gives, and so
# clocks the slices ahead of the top's own registers by their internal latency.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree is routed, instead of the platform's 51 ohm/um
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
repair_clock_inverters

# Take the slices' clock pins off the net, to hang them on the register tree once it is built
source $::env(NRC_ROOT)/flow/scripts/top_slice_clocks.tcl
top_slice_clocks_detach

# Build the trees of clk and hclk
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  {*}[expr {[info exists ::env(TOP_CTS_ARGS)] ? $::env(TOP_CTS_ARGS) : {}}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legalize the clock buffers. Those that stand in a column or a strip join its fence first.
proc top_legalize {} {
  source $::env(NRC_ROOT)/flow/scripts/top_fence_members.tcl
  detailed_placement {*}$::env(TOP_DETAIL_PLACEMENT_ARGS)
  set violations [check_placement -verbose]
  if {$violations ne ""} {
    utl::error FLW 941 "top_cts: placement violations after legalization: $violations"
  }
}
top_legalize

# With TOP_CLOCK_REHANG=1, hang the clock gates of clk and the leaves that stray from the mean on
# the register tree in place of the tree builder's macro tree, and legalize their buffers. A
# trial, off by default: on run top-r14a's placement it cut the mean latency at the registers
# from 656 to 489 ps and the setup TNS before repair by half, but read worse setup WNS and hold
# after repair (runs/2026-12-26-top-clock-rehang.rst).
set top_rehang [expr {[info exists ::env(TOP_CLOCK_REHANG)] && $::env(TOP_CLOCK_REHANG)}]
if {$top_rehang} {
  source $::env(NRC_ROOT)/flow/scripts/top_icg_clocks.tcl
  top_icg_clocks_rehang
  top_legalize
}

# Hang the slices' clock pins on the register tree, and legalize their buffers
top_slice_clocks_attach
top_legalize
top_slice_clocks_report
if {$top_rehang} {
  top_icg_clocks_report
}

# Buffer mbist_en at its pin. buffer_ports skips an input under case analysis, and the buffer is
# built in the database because insert_buffer would also move the net's other loads behind it.
set port [$block findBTerm mbist_en]
set port_net [$port getNet]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] port_buffer_mbist_en]
set inner_net [odb::dbNet_create $block port_net_mbist_en]
foreach pin [$port_net getITerms] {
  $pin disconnect
  $pin connect $inner_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $inner_net
lassign [$port getFirstPinLocation] found x y
$port_buffer setLocation $x $y
$port_buffer setPlacementStatus PLACED
global_connect
top_legalize
puts "top_cts: buffered port mbist_en, [expr {[llength [$inner_net getITerms]] - 1}] loads"

# Read the constraints again now that the trees are built, so that the port budgets count from
# the mean clock arrival at the registers. The flow's constraints leave the scan and test pins
# free, so that shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(NRC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Save the built trees, and report the slack before repair at both corners
write_db $::env(RESULTS_DIR)/4_0_tree.odb
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
if {[info exists ::env(NRC_STOP_AFTER_TREE)]} {
  source $::env(NRC_STOP_AFTER_TREE)
  exit
}

# Repair slew and load, then setup and hold, and legalize. With TOP_CLOCK_BALANCE=1 the clock
# latencies are balanced again on the global routes (top_clock_balance.tcl) and timing is
# repaired there, so this stage repairs slew and load only: on run top-r14a its setup and hold
# repair worked against a skew that the routes then changed, and put in 5,565 hold buffers.
repair_design -verbose
if {!$::env(TOP_CLOCK_BALANCE)} {
  repair_timing_helper -max_buffer_percent 40
}
top_legalize
estimate_parasitics -placement

# Report the repaired trees and slack
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_cts -out_file $::env(REPORTS_DIR)/top_cts.rpt

# Write the stage's database and constraints under the stock names
write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
