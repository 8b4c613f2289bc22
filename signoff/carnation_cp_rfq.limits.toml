# Carnation-CP limits of the compact derivative, whose state-bus queues keep
# their entries in register files: the specification's at 1.1 GHz, on an
# outline as wide as the rectangle's
kind = "block"
kit = "asap7"
cells = 75000                  # a ceiling: twice the planned size of about 37,500 cells

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times the workload's power, since static drop scales with current

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_32x46 = 1.6  # the specification's figures follow word width: 1.2 mW at 32 bits, 2.0 mW at 64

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

# Outline: as wide as the rectangle's die (204.174 um), and at least 10%
# smaller in area than its 32,084 um2
[[goal]]
figure = "die_width_um"
max = 204.18

[[goal]]
figure = "die_area_um2"
max = 28875
