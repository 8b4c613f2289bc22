# Carnation-CP with the switched domain off (times in ps, loads in fF)

# The core period is the speed grade's, from the grade's file that is read
# first: constraints/grade_1200mhz.sdc or constraints/grade_1100mhz.sdc.
# Every bound of one core period below follows it.
if {![info exists core_period]} {
  error "read a grade's constraints (constraints/grade_*.sdc) before off.sdc"
}

# Clocks
# The switched rail is off but core_clk keeps running, as it must during any
# reset, and the switched registers keep their clock so that every register
# is clocked in every mode.
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Test controls
# Scan is off in functional operation
set_case_analysis 0 [get_ports scan_mode]
# Shift enable held low, as above
set_case_analysis 0 [get_ports scan_en]

# Isolation
# Every clamp holds its output while the rail is off: AND clamps pass nothing
# and OR clamps read 1.
set_case_analysis 0 [get_pins *u_and/B]
# OR clamps, as above
set_case_analysis 1 [get_pins *u_or/B]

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

# Always-on reset
# The AHB slave, the doorbell and the sequencer take fabric_rst_n as their
# synchronous reset, so that a transfer is taken in the first cycle after its
# release. The fabric logic that drives AHB-Lite releases it, so it has the
# same budget.
set_input_delay {*}$fabric -max 1100 [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# Inputs of the switched domain
# Their neighbours are held in reset while the domain is off, and the
# budgets hold in functional mode only, so the ports get a bound of one core
# period and no hold check.
set core_in [get_ports {cmd_valid cmd_data[*] cmd_tag[*] fetch_req_ready sb*_credit evt_pulse[*]}]
set_max_delay $core_period -ignore_clock_latency -from $core_in
# Switched inputs, bounded above
set_false_path -hold -from $core_in

# Scan ports
# The chains are idle in this mode, so the chain ends have a bound of one core
# period instead of a port budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Chain inputs, bounded above
set_false_path -hold -from [get_ports {scan_in[*]}]
# The chain outputs have no path here: their clamps pass only in scan mode,
# which case analysis holds off, so scan_out is a constant 0.

# Crossings into the switched domain
# Signals from the switched domain stop at the clamps, so only the way from
# the always-on side is left. It passes two-flop synchronizers or a handshake
# that holds its data, and is bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Resets and power handshake
# The core reset asserts asynchronously and reaches its flops through reset
# synchronizers, so the port needs a bound of one core period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous input, bounded above
set_false_path -hold -from [get_ports core_rst_n]
# The power controller is asynchronous and its inputs pass two-flop
# synchronizers in the always-on domain
set_max_delay 2500 -ignore_clock_latency -from [get_ports {pwr_off_req pwr_rail_good}]
# Asynchronous inputs, bounded above
set_false_path -hold -from [get_ports {pwr_off_req pwr_rail_good}]
# The power controller samples the handshake outputs asynchronously, so they
# are bounded by one fabric period with no hold check.
set_max_delay 2500 -ignore_clock_latency -to [get_ports {pwr_off_ack pwr_wake_req pwr_sw_rst_n}]
# Asynchronous outputs, bounded above
set_false_path -hold -to [get_ports {pwr_off_ack pwr_wake_req pwr_sw_rst_n}]
