# Top timing ECO: extraction of a routed database, in a session of its own

# Extraction rewrites the routed wires' records in the database: after it, the detailed router
# of the same session flooded with violations (255,431 at a tenth of its first pass on run
# top-r16 with one buffer added, against none without the extraction). So the stage extracts
# in sessions of their own, before and after its repair, and the repair session reads the SPEF.
# NRC_ECO_DB names the database, NRC_ECO_LABEL the SPEF (5_4_eco_LABEL.spef) and the report line.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NRC_ROOT)/flow/scripts/top_eco_lib.tcl
eco_load $::env(NRC_ECO_DB) "" 0
set began [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_$::env(NRC_ECO_LABEL).spef
write_spef $spef
eco_read_spef $spef
eco_read_sdc
puts "Top ECO: extracted [file tail $spef] in [expr {[clock seconds] - $began}] s"
if {$::env(NRC_ECO_LABEL) eq "before"} {
  set file [open $::env(REPORTS_DIR)/top_eco.rpt w]
  puts $file [format "%-28s %24s %24s %24s %6s %5s" "step" "setup SS WNS/TNS (n)" \
    "hold FF WNS/TNS (n)" "hold SS WNS/TNS (n)" "slew" "load"]
  close $file
}
eco_report "$::env(NRC_ECO_LABEL) (extracted)" [eco_figures $::env(NRC_ECO_LABEL)]
set file [open $::env(REPORTS_DIR)/top_eco.rpt a]
puts $file "$::env(NRC_ECO_LABEL): [eco_cells [ord::get_db_block]] cells (no taps, fill, decap)"
close $file
if {$::env(NRC_ECO_LABEL) ne "before"} {
  puts [exec cat $::env(REPORTS_DIR)/top_eco.rpt]
}
