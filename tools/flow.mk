# Tool command lines of the flow: gatesyn synthesizes, laypnr places

THREADS ?= 8
SYNTH_EFFORT ?= high

# Synthesis
# The SDC sources the sign-off helper for port budgets, so gatesyn may read
# /opt/signoff as well.
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = env DESIGN_TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	RTL_FILES="$(RTL)" SYNTH_SDC=$(SDC_FUNC) SYNTH_OUT=$(1) \
	SYNTH_REPORTS=$(REPORTS) SYNTH_STAGES=$(BUILD)/synth_stages \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	gatesyn $(SYNTH_SCRIPT)

# Layout
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -n 1; laypnr -version 2>&1 | head -n 1)
