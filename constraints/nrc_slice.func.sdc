# Slice constraints, functional mode

# Core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold BIST off in functional mode
set_case_analysis 0 [get_ports mbist_en]

# The flow sets nrc_test_pins_free and leaves these pins free, so that shift paths get hold repair.
if {![info exists ::nrc_test_pins_free]} {
  # Hold the scan flops in capture
  set_case_analysis 0 [get_ports scan_en]
  # Keep the clock gates under their functional enables
  set_case_analysis 0 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further, since they have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample bus, west in and east out
set_input_delay {*}$outside -max 250 [get_ports smp_in_*]
set_input_delay {*}$outside -min 0 [get_ports smp_in_*]
set_output_delay {*}$outside -max 250 [get_ports smp_out_*]
set_output_delay {*}$outside -min 0 [get_ports smp_out_*]

# Result link, east
set_output_delay {*}$outside -max 300 [get_ports {res_valid res_frame res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_frame res_data[*]}]
set_input_delay {*}$outside -max 300 [get_ports {res_ready res_drop}]
set_input_delay {*}$outside -min 0 [get_ports {res_ready res_drop}]

# Configuration, reset and BIST, north
set_input_delay {*}$outside -max 300 [get_ports {cfg_delay[*] rst_n mbist_en}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_delay[*] rst_n mbist_en}]
set_output_delay {*}$outside -max 300 [get_ports {mbist_done mbist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail[*]}]

# Scan and test pins, north
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
