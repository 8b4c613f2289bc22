# Carnation-CP's compact derivative at the specification's 1.1 GHz grade: the
# state-bus queues keep their entries in register files, on a build of its own
include = ["signoff/carnation_cp_rfq.limits.toml", "signoff/carnation_cp_rfq.sources.toml", "signoff/carnation_cp.common.toml"]
design = "design_rfq.json"
patience = 3

[vars]
grade = "1100mhz"
build = "build/carnation_cp_rfq"
# Power window, named by the bench's FIGURE lines: the stretch of sustained
# range writes (steady_*), or the one in which range writes and opcode
# packets take turns (power_*)
window_from = "steady_from_ns"
window_to = "steady_to_ns"

# The queues' register files
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/sram/fakeregfile_32x46.sv"]

# The bump feed points of the derivative, written by the power-grid stage
[[rebuilt]]
committed = "signoff/carnation_cp_rfq.sources.toml"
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

# Goal of release 1.7: the peak power 35% under release 1.6's (160.9 mW,
# R49), from the gates on the SRAM clocks
[[goal]]
figure = "power_mw"
max = 104.5
