# Correlator top constraints, scan shift

# Core and fabric clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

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
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Sample ingress, west
set_input_delay {*}$core -max 470 [get_ports smp_*]
set_input_delay {*}$core -min 0 [get_ports smp_*]

# Output link, east
set_output_delay {*}$core -max 375 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*]}]
set_input_delay {*}$core -max 375 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# AHB-Lite port, north
set_input_delay {*}$fabric -max 2000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 2000 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# BIST results, north
set_output_delay {*}$core -max 300 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0 [get_ports {mbist_done mbist_fail}]

# Scan chains 0 to 3 on the core clock and chain 4 on the fabric clock, north
set_input_delay {*}$core -max 300 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en test_mode}]
set_output_delay {*}$core -max 300 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
# The scan enable and the test mode also reach the fabric clock's scan flip-flops and clock
# gates, whose hold the clk to hclk exception below leaves unchecked, so they are budgeted
# against hclk as well.
set_input_delay {*}$fabric -max 300 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[4]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[4]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[4]}]

# Asynchronous resets and BIST start, north
# They are timed from the clock edge alone, not from the mean arrival at the registers: their
# bound below leaves out the clock latency, and an input delay at the mean arrival would bring
# the tree's latency back into it (on run top-r15a's balanced tree, 937 ps of the 941 ps).
set_input_delay -clock clk -max 0 [get_ports {rst_n mbist_en}]
set_input_delay -clock clk -min 0 [get_ports {rst_n mbist_en}]
set_input_delay -clock hclk -max 0 [get_ports hresetn]
set_input_delay -clock hclk -min 0 [get_ports hresetn]

# The core reset is asynchronous and enters through a synchronizer, so only its wire is bounded, to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer's first stage may go metastable anyway, so no hold check applies to the core reset.
set_false_path -hold -from [get_ports rst_n]

# The fabric reset is asynchronous and enters through a synchronizer, so only its wire is bounded, to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn]
# The synchronizer's first stage may go metastable anyway, so no hold check applies to the fabric reset.
set_false_path -hold -from [get_ports hresetn]

# Clock domain crossings
# Configuration and status cross by a handshake that holds the data stable, so each crossing is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The handshake's data is stable for the whole crossing, so no hold check applies from the core to the fabric.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same bound applies from the fabric to the core, for the same reason.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The handshake's data is stable for the whole crossing, so no hold check applies from the fabric to the core.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# BIST start is asynchronous and enters through a synchronizer, so only its wire is bounded, to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports mbist_en]
# The synchronizer's first stage may go metastable anyway, so no hold check applies to BIST start.
set_false_path -hold -from [get_ports mbist_en]
