# Carnation-CP sign-off, the part that every configuration shares: the same
# RTL, testbench and synthesized netlist. Each configuration names its
# limits, its design file, its grade ($grade), whose file sets the core
# period ahead of each mode's constraints, its layout's build folder and
# its layout's bump feed points.

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_$grade.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/grade_$grade.sdc", "constraints/off.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out to 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave serves NONSEQ and SEQ alike and answers IDLE and BUSY alike, so only ahb_htrans[1] decides"

# Budget of the always-on reset
# fabric_rst_n is the synchronous reset of the AHB slave, the doorbell and the
# sequencer, released by the fabric logic that drives AHB-Lite, so it takes
# the AHB-Lite inputs' budget in every mode. The specification names no
# budget for the resets, so this one is the project's own.
[[timing.port]]
name = "fabric_rst_n"
modes = ["func", "shift", "off"]
input_ns = [0.0, 1.100]

# Clock-domain crossings
# In the off mode the switched domain has no supply. Its port inputs are
# bounded by set_max_delay only, since the specification gives them no budget
# in that mode, so they count as asynchronous there.
[[crossing]]
scheme = "other"
modes = ["off"]
from = ["cmd_valid", "cmd_data", "cmd_tag", "fetch_req_ready", "sb*_credit", "evt_pulse"]
reason = "switched-domain inputs in the off mode, where that domain is unpowered and nothing is captured"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_off_req", "pwr_rail_good"]
reason = "the power controller's handshake inputs are asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon.u_doorbell.db_pending", "u_aon.u_regs.br_req", "u_aon.u_regs.engine_halt", "u_sw.core_idle", "u_sw.core_ready", "u_sw.core_error", "u_sw.u_bridge.br_ack", "u_sw.u_fetch.db_ack"]
reason = "level handshakes and status bits between the clocks, each held until the other side has answered, through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_aon.u_power.sw_reset_q"]
reason = "the switched reset joins core_rst_n at the core's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_aon.u_power.iso_port_q"]
reason = "the port clamp enable reaches the core through the two-flop synchronizer of iso_hold, and the clamps, whose outputs are ports; at the commit cmd_ready and the data outputs fall to their clamp values at the fabric_clk edge that raises the enable, with every valid low and pwr_sw_rst_n falling at the same edge, which resets the fetch unit and the consumers, and when the enable is released the core holds every output at 0 until it has seen the release"

[[crossing]]
scheme = "qualified"
from = ["u_aon.u_doorbell.db_wptr"]
reason = "the doorbell pointer is held while db_pending is high and is captured behind its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_aon.u_regs.br_addr", "u_aon.u_regs.br_write", "u_aon.u_regs.br_wdata"]
reason = "the bridge request's fields are held while br_req is high and are used behind its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sw.u_bridge.br_rdata", "u_sw.u_bridge.br_err"]
reason = "the bridge answer is held while br_ack is high and is taken behind its synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
reason = "core_rst_n is released synchronously to core_clk, as the interface requires, and has no port budget, so it is bounded by set_max_delay alone; it reaches the core's flops only through the scan-mode reset select, which case analysis holds at the synchronized reset outside scan mode, and sets the always-on flag of a core reset asynchronously"

# Power at the peak
# Peak draw is the higher of the workload's two windows. On the layout of
# release 1.0 the sustained range writes drew 145.0 mW and the mixed window
# 141.2 mW, since the decoder holds the stream behind each opcode packet and
# the SRAMs' placeholder views drew the same whether or not the engine
# fetched. make power_windows measures both on every layout, and the
# shadow's clear after a core reset as well, which the peak leaves out.
[power]
workload = "test=workload,seed=1"
from_ns = "$window_from"
to_ns = "$window_to"
