# Tool command lines of the flow: gatesyn synthesizes, laypnr places

THREADS ?= 8
SYNTH_EFFORT ?= high

# Synthesis
# The SDC sources the sign-off helper for port budgets, so gatesyn may read
# /opt/signoff as well.
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = env DESIGN_TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	RTL_FILES="$(RTL)" RTL_DEFINES="$(RTL_DEFINES)" SYNTH_SDC="$(SDC_FUNC)" SYNTH_OUT=$(1) \
	SYNTH_REPORTS=$(REPORTS) SYNTH_STAGES=$(BUILD)/synth_stages SYNTH_WORDS=$(BUILD)/synth_words.v \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	gatesyn $(SYNTH_SCRIPT)

# Layout
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -n 1; laypnr -version 2>&1 | head -n 1)

# Equivalence
# The reference is the RTL as synthesis read it, in word-level cells, with
# the flip-flops under the netlist's names, so registers are compared one to
# one. It takes synthesis's record of merged and constant register bits on
# trust. Both clocks are listed with control_rule off, so pulses and
# crossings are not judged. scan_en is held low and the scan outputs are
# taken off both sides, since the chains are stitched after synthesis.
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one below.
EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL_S ?= 1800
EQUIV_DIR = $(shell realpath -m $(BUILD))/equiv
EQUIV_LIBS = $(sort $(wildcard $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
CHECK_EQUIVALENCE = tools/equiv.sh $(1) $(BUILD)/synth_words.v $(EQUIV_DIR) \
	$(shell realpath -m $(BUILD)/synth_stages) $(TOP) $(EQUIV_THREADS) $(EQUIV_WALL_S) "$(EQUIV_LIBS)"
