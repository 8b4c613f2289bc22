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
# Every SRAM and register file of the kit has a typical view only, and each
# layout loads the ones it places, so one pattern selects them in every session.
set typical_only [get_lib_cells */fake*]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Ports
# The tester drives and strobes the ports at its own times, and no port has a
# budget in this mode, so every port gets a bound of half a shift period and
# no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Chain inputs, bounded above
set_false_path -hold -from [get_ports {scan_in[*]}]
# Chain outputs, bounded the same way
set_max_delay 5000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Chain outputs, bounded above
set_false_path -hold -to [get_ports {scan_out[*]}]

# Core interface inputs, bounded the same way
set core_in [get_ports {cmd_valid cmd_data[*] cmd_tag[*] fetch_req_ready sb*_credit evt_pulse[*]}]
set_max_delay 5000 -ignore_clock_latency -from $core_in
# Core interface inputs, bounded above
set_false_path -hold -from $core_in
# Core interface outputs, bounded the same way
set core_out [get_ports {cmd_ready fetch_req_valid fetch_req_addr[*] fetch_req_dwords[*] fetch_req_tag[*] sb*_valid sb*_offset[*] sb*_data[*] sb*_context[*]}]
set_max_delay 5000 -ignore_clock_latency -to $core_out
# Core interface outputs, bounded above
set_false_path -hold -to $core_out

# Always-on interface inputs, bounded the same way
set fabric_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_max_delay 5000 -ignore_clock_latency -from $fabric_in
# Always-on interface inputs, bounded above
set_false_path -hold -from $fabric_in
# Always-on interface outputs, bounded the same way
set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq pwr_off_ack pwr_wake_req pwr_sw_rst_n}]
set_max_delay 5000 -ignore_clock_latency -to $fabric_out
# Always-on interface outputs, bounded above
set_false_path -hold -to $fabric_out

# Crossings between the clocks
# Each chain holds flops of one clock, so nothing shifts across the clocks.
# The functional crossings keep a bound of one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same bound for the way back
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Resets and power handshake
# The core reset and the power controller are asynchronous to both clocks and
# are held steady during shift, so they are bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n pwr_off_req pwr_rail_good}]
# Asynchronous inputs, bounded above
set_false_path -hold -from [get_ports {core_rst_n pwr_off_req pwr_rail_good}]

# Always-on reset
# fabric_rst_n is a synchronous input of fabric_clk, so it keeps its
# functional budget and its hold check in this mode too.
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric -max 1100 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]
