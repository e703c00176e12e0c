# Top timing ECO: clock repeaters on the routed wires, in a session of its own

# On run top-r16k's routed top, 20 register clock pins read 82 to 181 ps of slew at TT against
# the specification's 60 ps, four slices' clock pins 89 to 228 ps, and twelve chain buffers'
# inputs about 0.75 ns at SS against the Liberty's 0.32 ns: leaf buffers in one strip drive
# registers in the other strip or in a column, a slice's last chain buffer stands 73 to 168 um
# from the slice's clock pin, and one north-strip buffer drives twelve chain heads in the south
# strip. This step reads the extracted routed wires, gives each such clock net a repeater at
# the middle of its loads (eco_clock_repeaters), legalizes it and routes the changed nets among
# the kept wires. It runs before the extraction that the skew step reads, so that the skew step
# sees the repeaters' real wires. (Inside the skew step's session, the estimate of the two new
# nets' parasitics over the extracted ones stopped OpenROAD with a segmentation fault.)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NRC_ROOT)/flow/scripts/top_eco_lib.tcl
source $::env(NRC_ROOT)/flow/scripts/top_clock_balance.tcl
eco_load [eco_setting NRC_ECO_INPUT 5_3_fillcell.odb] \
  $::env(RESULTS_DIR)/5_4_eco_[eco_setting NRC_ECO_INPUT_LABEL before].spef
source $::env(FASTROUTE_TCL)
source $::env(NRC_ROOT)/flow/scripts/top_grt_pre.tcl
set start [clock seconds]
set block [ord::get_db_block]
if {![grt::have_routes]} {
  utl::error FLW 998 "top_eco_repeat: the routed database keeps no global route guides"
}
set pins_before [eco_net_pins $block]
set old_cells [eco_old_cells $block]
remove_fillers
global_route -start_incremental
set repeaters [eco_clock_repeaters [eco_setting TOP_ECO_CLOCK_SLEW_PS 70] \
  [eco_setting TOP_ECO_CLOCK_BUFFER_SLEW_PS 250] [eco_setting TOP_ECO_CLOCK_REPEATER_CELL BUFx4_ASAP7_75t_L]]
set data_nets 0
set data_repeaters 0
if {[eco_setting TOP_ECO_DATA_REPEAT 0]} {
  lassign [eco_data_repeaters [eco_setting TOP_ECO_DATA_SLEW_PS 320] [eco_setting TOP_ECO_DATA_REPEAT_UM 60] \
    [eco_setting TOP_ECO_DATA_REPEATER_CELL BUFx4_ASAP7_75t_L]] data_nets data_repeaters
}
if {[eco_setting NRC_ECO_STOP ""] eq "insert"} {
  write_db $::env(OBJECTS_DIR)/5_4_repeat_inserted.odb
  puts "top_eco_repeat: stopped after the insertion, [expr {[clock seconds] - $start}] s"
  exit
}
set changed 0
set drvs 0
if {$repeaters + $data_repeaters > 0} {
  set changed [eco_legalize_and_route $pins_before $old_cells repeat]
  if {[eco_setting NRC_ECO_STOP ""] eq "legal"} {
    write_db $::env(OBJECTS_DIR)/5_4_repeat_legal.odb
    puts "top_eco_repeat: stopped after the global route, [expr {[clock seconds] - $start}] s"
    exit
  }
  set drvs [eco_detailed_route repeat 5_4_repeat]
}
filler_placement $::env(FILL_CELLS)
set violations [check_placement -verbose]
if {$violations ne ""} {
  utl::error FLW 999 "top_eco_repeat: placement violations after fill: $violations"
}
global_connect
set file [open $::env(REPORTS_DIR)/top_eco.rpt a]
puts $file "clock repeaters: $repeaters; data repeaters: $data_repeaters on $data_nets nets; nets routed again $changed; router violations $drvs;\
  [expr {[clock seconds] - $start}] s"
close $file
write_db $::env(RESULTS_DIR)/5_4_repeat.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_repeat.sdc
