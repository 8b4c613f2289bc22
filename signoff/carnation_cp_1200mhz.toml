# Carnation-CP at the 1.2 GHz speed grade, on the same build as the 1.1 GHz
# grade
include = ["signoff/carnation_cp_1200mhz.limits.toml", "signoff/carnation_cp.sources.toml", "signoff/carnation_cp.common.toml"]
design = "design_1200mhz.json"
patience = 3

[vars]
grade = "1200mhz"
build = "build/carnation_cp"
# Power window, named by the bench's FIGURE lines: the stretch of sustained
# range writes (steady_*), or the one in which range writes and opcode
# packets take turns (power_*)
window_from = "steady_from_ns"
window_to = "steady_to_ns"


# Goals of the grade: the margins that the 1.1 GHz layout keeps, in every mode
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

# The bump feed points of the L, written by the power-grid stage
[[rebuilt]]
committed = "signoff/carnation_cp.sources.toml"
built = "$build/power_sources.toml"

# Goal of release 1.7: the peak power 35% under release 1.6's (158.1 mW,
# R49), from the gates on the SRAM clocks
[[goal]]
figure = "power_mw"
max = 102.7
