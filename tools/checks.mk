# Tool command lines of the project's own checks

CHECK_THREADS ?= 4

# Netlist simulation
# A command with {files}, the file list, and {top}, the bench, which the
# check fills in before adding its plusargs. The final netlist runs in four
# states from an unknown start on the kit's cell models, with their specify
# blocks off, so every cell is zero delay.
CHECK_NETLIST_SIM = poppy sim -f {files} --top {top} --threads $(CHECK_THREADS) \
	-nospecify --timescale 1ns/1ps -I checks

# Timing views of the final layout, read as the flow's reports read them
CHECK_LAYOUT = laypnr -threads $(CHECK_THREADS) -no_splash -exit

# Survivors of the mutant draw
# The bench run of a caught survivor also goes through Poppy in four states.
# A proof runs eqcheck with free registers from a reset of the listed ports,
# and only its exit 0 passes.
MUTANT_SIM = poppy sim -f {files} --top {top} --seed 1 --threads $(CHECK_THREADS)
MUTANT_EQUIV_WALL_S ?= 3600
MUTANT_EQUIVALENCE = tools/mutant_equiv.sh {golden} {candidate} {top} {folder} {clocks} {resets} {held} \
	{reset_cycles} $(CHECK_THREADS) $(MUTANT_EQUIV_WALL_S) {liberty}

# Lockstep of the flop and register-file queues
QUEUE_LOCKSTEP_SIM = poppy sim -f {files} --top {top} --seed 1 --threads $(CHECK_THREADS)

# Clock edges of the gated macro pins
# The workload on the RTL in four states, with the pin monitor bound in
GATING_SIM = poppy sim -f {files} --top {top} --seed 1 --threads $(CHECK_THREADS)
