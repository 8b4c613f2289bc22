# Carnation-CP at the specification's 1.1 GHz grade
include = ["signoff/carnation_cp.limits.toml", "signoff/carnation_cp.sources.toml", "signoff/carnation_cp.common.toml"]
design = "design.json"
patience = 3

[vars]
grade = "1100mhz"
build = "build/carnation_cp"
# Power window, named by the bench's FIGURE lines: the stretch of sustained
# range writes (steady_*), or the one in which range writes and opcode
# packets take turns (power_*)
window_from = "steady_from_ns"
window_to = "steady_to_ns"

# The bump feed points of the L, written by the power-grid stage
[[rebuilt]]
committed = "signoff/carnation_cp.sources.toml"
built = "$build/power_sources.toml"

# Goal of release 1.7: the peak power 35% under release 1.6's (145.0 mW,
# R49), from the gates on the SRAM clocks
[[goal]]
figure = "power_mw"
max = 94.2
