# Testbench runs in Poppy and in Verilator
#
#   make -f tools/bench.mk bench            every run in both simulators
#   make -f tools/bench.mk bench-poppy      every run in Poppy
#   make -f tools/bench.mk bench-verilator  every run in Verilator
#   make -f tools/bench.mk poppy-opcodes    one run, by name

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.909
BENCH_SEED ?= 1

BENCH_RUNS := workload latency backpressure opcodes errors ahb bridge_timeout shadow_reads resets_traffic \
              resets_minimum power_cycle power_handshake credits_events engine_random

BENCH_RTL ?= rtl/cp_pkg.sv $(filter-out rtl/cp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_DEFINES ?=
BENCH_MODELS := $(sort $(wildcard tb/sram/*.sv)) tb/cells/asap7_cells.sv
BENCH_TB := tb/carnation_cp_tb.sv
BENCH_INCLUDES := $(wildcard tb/*.svh)
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
BENCH_INCDIR := +incdir+tb $(addprefix +define+,$(BENCH_DEFINES))
BENCH_DATA := $(wildcard tests/cases/*.hex) fw/firmware.hex

# A random start state for the run that applies the shortest resets first
POPPY_START_resets_minimum := --two-state=random:$(BENCH_SEED) --two-state-module carnation_cp

.PHONY: bench bench-poppy bench-verilator bench-clean

bench: bench-verilator bench-poppy

$(BENCH_DIR)/files.f: $(BENCH_SOURCES) $(BENCH_INCLUDES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_INCDIR) $(BENCH_SOURCES) > $@

# Verilator: one build, then every run from the project's root

$(BENCH_DIR)/verilator/carnation_cp_tb: $(BENCH_SOURCES) $(BENCH_INCLUDES)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) --output-split 20000 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module carnation_cp_tb -Mdir $(BENCH_DIR)/verilator -o carnation_cp_tb $(BENCH_INCDIR) $(BENCH_SOURCES)

bench-verilator: $(addprefix verilator-,$(BENCH_RUNS))

$(addprefix verilator-,$(BENCH_RUNS)): verilator-%: $(BENCH_DIR)/verilator/carnation_cp_tb $(BENCH_DATA)
	@if $< +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/verilator/$*.log 2>&1; \
	  then status=0; else status=$$?; fi; \
	  grep -v '^\s*$$' $(BENCH_DIR)/verilator/$*.log | grep -v '^- ' | tail -n 1 | grep -qx 'BENCH PASS' && [ $$status -eq 0 ] \
	  && echo "verilator $*: pass" \
	  || { echo "verilator $*: FAIL"; grep -m 3 -E 'BENCH FAIL|%Error' $(BENCH_DIR)/verilator/$*.log; exit 1; }

# Poppy: compile and run at once, one run each

$(addprefix poppy-,$(BENCH_RUNS)): poppy-%: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/poppy
	@if poppy sim -f $(BENCH_DIR)/files.f --top carnation_cp_tb --seed $(BENCH_SEED) \
	  --threads $(BENCH_THREADS) $(POPPY_START_$*) \
	  +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/poppy/$*.log 2>&1; \
	  then status=0; else status=$$?; fi; \
	  grep -v '^\s*$$' $(BENCH_DIR)/poppy/$*.log | tail -n 1 | grep -qx 'BENCH PASS' && [ $$status -eq 0 ] \
	  && echo "poppy $*: pass" \
	  || { echo "poppy $*: FAIL"; grep -m 3 -E 'BENCH FAIL|rror' $(BENCH_DIR)/poppy/$*.log; exit 1; }

bench-poppy: $(addprefix poppy-,$(BENCH_RUNS))

bench-clean:
	rm -rf $(BENCH_DIR)
