# Slice constraints, scan shift

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Leave the scan enable and the test mode free
# Neither is held at 1, so that their paths to the scan flip-flops and the clock gates are timed
# at the shift period, for setup into the capture edge after the last shift and for hold at the
# shift edges. With the test mode held at 1, the clock gates' conditional CLK to GCLK arc stops
# the clock in the timer, and the gated flip-flops go untimed.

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
