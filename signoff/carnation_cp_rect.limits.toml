# Carnation-CP limits of the rectangular derivative: the specification's at 1.1 GHz,
# on the rectangle's outline
kind = "block"
kit = "asap7"
cells = 110000                 # a ceiling: twice the planned size of about 55,000 cells

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times the workload's power, since static drop scales with current

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_256x32 = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "off"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "off"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "sb*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "ahb_*"
modes = ["func", "off"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name = "*"
modes = ["func", "shift", "off"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# Throughput and latency
[[goal]]
figure = "bench_writes_per_kcycle"
min = 1000

[[goal]]
figure = "bench_write_latency_cycles"
max = 9

# Outline: a rectangle as wide as the L's die (204.174 um) with the L's area
# (32,039 um2) on the row-pair grid, so that cells and macros start at the
# L's 62%
[[goal]]
figure = "die_width_um"
max = 204.18

[[goal]]
figure = "die_area_um2"
max = 32100
