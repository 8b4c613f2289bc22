# Release 1.2: the bridge time-out, built as a metal-only change of release
# 1.1's layout. rtl/ and tb/ stay as 1.1 has them, and the patches below are
# applied to copies in $(ECO_BUILD)/src.

ECO_BUILD ?= build/$(TOP)_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/timeout_rtl.patch $(wildcard eco/timeout_tb.patch)
ECO_RTL = $(ECO_SRC)/rtl/cp_pkg.sv $(filter-out $(ECO_SRC)/rtl/cp_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_BENCH_RUNS := $(BENCH_RUNS) bridge_timeout

.PHONY: eco_sources eco_bench eco_bench-poppy eco_bench-verilator

# Patched copies
$(ECO_SRC)/sources.sig: FORCE
	@mkdir -p $(ECO_SRC)
	@sha256sum $(RTL) tb/carnation_cp_tb.sv $(ECO_PATCHES) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_SRC)/patched: $(ECO_SRC)/sources.sig
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@mkdir -p $(ECO_SRC)/tb
	@cp -r rtl $(ECO_SRC)/
	@cp tb/carnation_cp_tb.sv $(ECO_SRC)/tb/
	@for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch; done
	@touch $@

eco_sources: $(ECO_SRC)/patched

# The testbench on the patched RTL, every run of 1.1 and the time-out run
ECO_BENCH = $(MAKE) --no-print-directory -f tools/bench.mk BENCH_DIR=$(ECO_BUILD)/bench \
	BENCH_RTL="$(ECO_RTL)" BENCH_TB=$(ECO_SRC)/tb/carnation_cp_tb.sv BENCH_RUNS="$(ECO_BENCH_RUNS)"

eco_bench: eco_bench-verilator eco_bench-poppy

eco_bench-poppy eco_bench-verilator: eco_bench-%: $(ECO_SRC)/patched
	@$(ECO_BENCH) bench-$*
