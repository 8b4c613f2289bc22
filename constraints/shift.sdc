# Carnation-CP scan shift mode (times in ps, loads in fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Test controls
# Scan mode forces isolation and the switched reset inactive and takes the
# core reset straight from core_rst_n, so every chain shifts.
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop loads from its scan input and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Scan ports
# Chains 0 and 1 run on fabric_clk, chains 2 to 15 on core_clk.
set fabric_scan_in [get_ports {scan_in[0] scan_in[1]}]
set fabric_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$fabric -max 2500 $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_output_delay {*}$fabric -max 2500 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out
set_input_delay {*}$core -max 2500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Core interfaces
set core_in [get_ports {cmd_valid cmd_data[*] cmd_tag[*] fetch_req_ready sb*_credit evt_pulse[*]}]
set core_out [get_ports {cmd_ready fetch_req_valid fetch_req_addr[*] fetch_req_dwords[*] fetch_req_tag[*] sb*_valid sb*_offset[*] sb*_data[*] sb*_context[*]}]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out

# Always-on interfaces
set fabric_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq pwr_off_ack pwr_wake_req pwr_sw_rst_n}]
set_input_delay {*}$fabric -max 2500 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 2500 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# Crossings between the clocks
# Each chain holds flops of one clock, so nothing shifts across the clocks.
# The functional crossings keep the bound of one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same bound for the way back
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Resets and power handshake
# The resets and the power controller are asynchronous to both clocks and are
# held steady during shift, so they are bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n pwr_off_req pwr_rail_good}]
# Asynchronous inputs, bounded above
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n pwr_off_req pwr_rail_good}]
