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
