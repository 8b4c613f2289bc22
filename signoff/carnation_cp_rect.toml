# Carnation-CP's rectangular derivative at the specification's 1.1 GHz
# grade, on a build of its own from the same netlist
include = ["signoff/carnation_cp_rect.limits.toml", "signoff/carnation_cp_rect.sources.toml", "signoff/carnation_cp.common.toml"]
design = "design_rect.json"
patience = 3

[vars]
grade = "1100mhz"
build = "build/carnation_cp_rect"
# Power window, named by the bench's FIGURE lines: the stretch of sustained
# range writes (steady_*), or the one in which range writes and opcode
# packets take turns (power_*)
window_from = "steady_from_ns"
window_to = "steady_to_ns"

# The bump feed points of the rectangle, written by the power-grid stage
[[rebuilt]]
committed = "signoff/carnation_cp_rect.sources.toml"
built = "$build/power_sources.toml"

# Goals: the margins of the 1.2 GHz grade, in every mode
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.025

[[goal]]
figure = "setup_slack_off_SS_ns"
min = 0.025

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_off_FF_ns"
min = 0.005

# Goal of release 1.7: the peak power 35% under release 1.6's (144.9 mW,
# R49), from the gates on the SRAM clocks
[[goal]]
figure = "power_mw"
max = 94.1
