# Metal-only ECO targets, as release 1.2 ran them (run R24, commit 6a5a7ba).
# Release 1.3 folded the bridge time-out into rtl/ and tb/, so its patches
# left the head and the main Makefile no longer includes this file. The
# scripts it drives stay for the next change on release 1.3's layout: the
# mapping onto spares (eco/timeout_plan.py with eco/netlist.py), the routing
# of the touched nets with every other wire held (eco/timeout.tcl), the layer
# comparison (eco/compare_layouts.py), the summary (eco/summary.py) and the
# register pairing for equivalence (eco/pair_registers.py). A new change
# brings its own patches in ECO_PATCHES and its own taps in the mapping
# script, whose signatures are the time-out's. Release 1.2 itself is rebuilt
# from its own commit.
#
# Release 1.2: the bridge time-out, built as a metal-only change of release
# 1.1's layout. rtl/ and tb/ stay as 1.1 has them, and the patches below are
# applied to copies in $(ECO_BUILD)/src.

ECO_BUILD ?= build/$(TOP)_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/timeout_rtl.patch $(wildcard eco/timeout_tb.patch)
ECO_RTL = $(ECO_SRC)/rtl/cp_pkg.sv $(filter-out $(ECO_SRC)/rtl/cp_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_BENCH_RUNS := $(BENCH_RUNS) bridge_timeout

.PHONY: eco_sources eco_bench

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

eco_bench: $(ECO_SRC)/patched
	@$(ECO_BENCH) bench

# Reference netlist of the patched RTL, by the 1.1 synthesis run on the copy
.PHONY: eco_synth
eco_synth: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_LAYOUT=1 RTL="$(ECO_RTL)" synth

# The change mapped onto the always-on spares, checked against the patched
# RTL's netlist, with the count, the plan and the layout's edit commands
ECO_LIBERTY = $(filter-out %SRAM% %FAKE%,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*))
BASE_BUILD := build/$(TOP)

.PHONY: eco_plan
eco_plan: $(ECO_BUILD)/eco_edits.tcl

$(ECO_BUILD)/eco_edits.tcl: $(BASE_BUILD)/final.def eco_synth eco/timeout_plan.py eco/netlist.py
	@mkdir -p $(ECO_BUILD)/reports
	python3 eco/timeout_plan.py --netlist $(BASE_BUILD)/final.v --def $(BASE_BUILD)/final.def \
		--spares $(BASE_BUILD)/reports/spare_cells_final.txt --reference $(ECO_BUILD)/synth.v \
		--liberty $(ECO_LIBERTY) --count $(ECO_BUILD)/reports/spare_count.txt \
		--plan $(ECO_BUILD)/reports/eco_plan.txt --edits $@.part > $(ECO_BUILD)/reports/eco_plan.log
	@grep '^check:' $(ECO_BUILD)/reports/eco_plan.log
	@mv $@.part $@

# The ECO stage on 1.1's final database
# Its outputs take the final names in the ECO's build folder, where the
# other targets (GDS, reports, hand-off views, own checks) run with
# BUILD=$(ECO_BUILD) ECO_LAYOUT=1. The chain tables are 1.1's, since the
# change leaves the chains as they are.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_LAYOUT=1 ROUTED_FIGURES=eco_figures.txt RTL="$(ECO_RTL)"

.PHONY: eco eco_gds eco_report_routed eco_signoff_own eco_handoff eco_check_handoff
eco: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/eco.sig: $(ECO_BUILD)/eco_edits.tcl FORCE
	@{ sha256sum $(BASE_BUILD)/final.odb $< eco/timeout.tcl $(SDC_FUNC) $(SETTINGS); \
	   echo "$(TOOL_VERSIONS) $(THREADS)"; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.sig
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@cp $(BASE_BUILD)/reports/spare_cells.txt $(ECO_BUILD)/reports/spare_cells_base.txt
	@cp $(BASE_BUILD)/reports/scan_chains.tsv $(BASE_BUILD)/reports/scan_chains.txt $(ECO_BUILD)/reports/
	@echo "eco: $(ECO_BUILD)/logs/eco.log"
	@env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=$(TOP) MACROS="$(MACROS)" STAGE_SDC=$(SDC_FUNC) \
		STAGE_CLOCKS=propagated STAGE_IN=$(BASE_BUILD)/final.odb STAGE_REPORTS=$(ECO_BUILD)/reports \
		ECO_EDITS=$(ECO_BUILD)/eco_edits.tcl STAGE_OUT=$(ECO_BUILD)/final.part.odb \
		STAGE_OUT_DEF=$(ECO_BUILD)/final.def STAGE_OUT_NETLIST=$(ECO_BUILD)/final.v \
		STAGE_OUT_NETLIST_CHECK=$(ECO_BUILD)/final_check.v \
		$(LAYOUT) eco/timeout.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 \
		|| { tail -n 40 $(ECO_BUILD)/logs/eco.log; rm -f $(ECO_BUILD)/final.part.odb; exit 1; }
	@mv $(ECO_BUILD)/final.part.odb $@
	@tail -n 1 $(ECO_BUILD)/reports/eco_figures.txt > /dev/null

eco_gds: eco
	@$(ECO_MAKE) $(ECO_BUILD)/final.gds

eco_report_routed: eco
	@$(ECO_MAKE) $(ECO_BUILD)/report_routed.done

# The ECO's own outputs beside 1.1's: hand-off views, own checks, picture
eco_handoff eco_check_handoff eco_signoff_own: eco_%: eco
	@$(ECO_MAKE) $*

# What the change did to the layout, against 1.1
$(ECO_BUILD)/reports/eco_layers.txt: $(ECO_BUILD)/final.odb eco/compare_layouts.py
	@python3 eco/compare_layouts.py $(BASE_BUILD)/final.def $(ECO_BUILD)/final.def -o $@ > /dev/null

.PHONY: eco_summary
eco_summary: report_routed eco_report_routed $(ECO_BUILD)/reports/eco_layers.txt
	@$(MAKE) --no-print-directory check_clock_tree > /dev/null
	@$(ECO_MAKE) check_clock_tree > /dev/null
	@python3 eco/summary.py --base $(BASE_BUILD) --eco $(ECO_BUILD) -o $(ECO_BUILD)/reports/eco_summary.txt

.PHONY: eco_picture
eco_picture: eco
	$(PYTHON_EXE) flow/picture.py $(ECO_BUILD)/final.def --platform $(PLATFORM_DIR) \
		--used $(ECO_BUILD)/reports/eco_spares_used.txt -o $(ECO_BUILD)/reports/final.png

# Equivalence of the ECO's netlist with the patched RTL's reference, with the
# spare flops under the names of the registers that the plan put on them
.PHONY: eco_equiv eco_equiv_paired
eco_equiv: eco eco_synth
	@python3 eco/pair_registers.py $(ECO_BUILD)/final_check.v --plan $(ECO_BUILD)/reports/eco_plan.txt \
		--reference $(ECO_BUILD)/synth_words.v -o $(ECO_BUILD)/final_paired.v
	@$(ECO_MAKE) eco_equiv_paired

eco_equiv_paired:
	@echo "equiv: $(LOGS)/equiv.log"
	@$(call CHECK_EQUIVALENCE,$(BUILD)/final_paired.v) > $(LOGS)/equiv.log 2>&1 \
		|| { tail -n 30 $(LOGS)/equiv.log; exit 1; }
	@tail -n 3 $(LOGS)/equiv.log
