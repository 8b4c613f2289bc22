# Carnation-CP with the switched domain off (times in ps, loads in fF)

# Clocks
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Test controls
# Scan is off in functional operation
set_case_analysis 0 [get_ports scan_mode]
# Shift enable held low, as above
set_case_analysis 0 [get_ports scan_en]

# Isolation
# The switched rail is off, so every clamp holds its output: AND clamps pass
# nothing and OR clamps read 1.
set_case_analysis 0 [get_pins *u_and/B]
# OR clamps, as above
set_case_analysis 1 [get_pins *u_or/B]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fabric_clk]

# AHB-Lite slave
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$fabric -max 1100 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1100 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Power controller outputs, given the fabric budget of the AHB port
set power_out [get_ports {pwr_off_ack pwr_wake_req pwr_sw_rst_n}]
set_output_delay {*}$fabric -max 1100 $power_out
set_output_delay {*}$fabric -min 0 $power_out

# Scan ports of the always-on chains
set_input_delay {*}$fabric -max 1100 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$fabric -max 1100 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[0] scan_out[1]}]

# Resets and power handshake
# The fabric reset asserts asynchronously and is released by its reset
# synchronizer, so the port needs a bound of one fabric period and no hold check.
set_max_delay 2500 -ignore_clock_latency -from [get_ports fabric_rst_n]
# Asynchronous input, bounded above
set_false_path -hold -from [get_ports fabric_rst_n]
# The power controller is asynchronous and its inputs pass two-flop
# synchronizers in the always-on domain
set_max_delay 2500 -ignore_clock_latency -from [get_ports {pwr_off_req pwr_rail_good}]
# Asynchronous inputs, bounded above
set_false_path -hold -from [get_ports {pwr_off_req pwr_rail_good}]
