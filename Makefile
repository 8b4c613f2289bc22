# Carnation-CP build
#
#   make synth           synthesized netlist
#   make place           everything through detailed placement and its reports
#   make final           clock trees, chain order, routing, leakage recovery, the
#                        hold ECO, fill, and the final DEF and netlist
#   make gds             the merged GDS
#   make report_routed   routed timing of every mode, with routing figures
#   make check_flow      the routed reports held to signoff/pending
#   make equiv           the final netlist proved equal to the RTL
#   make early           sign-off's early checks on the placed DEF
#   make ir picture congestion_map check_floorplan hold_cells gap_table
#   make power_windows   the sign-off's power in each of the workload's windows
#   make ci              the test run of continuous integration
#   make signoff         the sign-off of both grades on one build, with the own checks
#   make signoff_own     the project's own checks of the final netlist and layout
#   make handoff         the views for chip integration, in $(BUILD)/handoff
#   make check_handoff   the timing models and the abstract held to the block
#   make check_mutants   the answers to the mutants that outlived the testbench
#
# Each stage keeps a signature of its inputs' content in $(BUILD)/STAGE.sig and
# runs again only when that signature changes.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

TOP := carnation_cp
# Layout: the description of the outline, regions, macros, pins and bumps
# that every layout stage and check reads. The L (l) is the block's layout,
# built at the 1.2 GHz grade's constraints; the rectangle (rect) is its
# derivative, built at 1.1 GHz in a folder of its own, and so is the compact
# derivative (rfq), whose state-bus queues keep their entries in register
# files.
LAYOUT_NAME ?= l
LAYOUT_FILE := layouts/$(LAYOUT_NAME).toml
export LAYOUT_FILE
LAYOUT_SUFFIX := $(if $(filter-out l,$(LAYOUT_NAME)),_$(LAYOUT_NAME))
# Bump feed points of the layout's supply nets, as committed
LAYOUT_SOURCES := signoff/$(TOP)$(LAYOUT_SUFFIX).sources.toml
BUILD ?= build/$(TOP)$(LAYOUT_SUFFIX)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The compact derivative adds the register-file queue of rtl/rfq, which no
# other layout reads, and its define selects that queue in the core.
RTL_VARIANT_rfq := $(sort $(wildcard rtl/rfq/*.sv))
RTL_DEFINES_rfq := CP_QUEUE_RF
RTL := rtl/cp_pkg.sv $(filter-out rtl/cp_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(RTL_VARIANT_$(LAYOUT_NAME))
RTL_DEFINES := $(RTL_DEFINES_$(LAYOUT_NAME))
# Speed grade of the layout flow. The grade's file sets the core period and
# is read ahead of each mode's constraints; shift has no core period.
LAYOUT_GRADE := l=1200mhz rect=1100mhz rfq=1100mhz
# The configuration that judges the layout alone: the L's at 1.1 GHz, or the
# derivative's
SIGNOFF_CONFIG := $(TOP)$(LAYOUT_SUFFIX)
GRADE ?= $(patsubst $(LAYOUT_NAME)=%,%,$(filter $(LAYOUT_NAME)=%,$(LAYOUT_GRADE)))
SDC_GRADE := constraints/grade_$(GRADE).sdc
SDC_FUNC := $(SDC_GRADE) constraints/func.sdc
mode_sdc = $(if $(filter shift,$(1)),constraints/shift.sdc,$(SDC_GRADE) constraints/$(1).sdc)
MACROS_rfq := fakeregfile_32x46
MACROS := fakeram_256x64 fakeregfile_128x64 fakeram7_256x32 $(MACROS_$(LAYOUT_NAME))

include tools/flow.mk
-include tools/bench.mk
include tools/checks.mk

STAGES := floorplan pdn scan_swap place_global scan_stitch spares place_detail cts scan_order cts_repair \
	route_global route_detail leakage hold_eco final
SETTINGS := $(LAYOUT_FILE) flow/settings.tcl tools/layout.tcl $(filter-out flow/check_flow.py flow/check_floorplan.py flow/gds.py flow/picture.py flow/gap_compare.py flow/handoff_%.py,$(wildcard flow/supplies.tcl flow/*.py))
MODE_SDCS := $(SDC_GRADE) constraints/func.sdc constraints/shift.sdc constraints/off.sdc

.PHONY: all synth synth_units place report report_routed gds check_flow equiv early \
	ir picture congestion_map check_floorplan hold_cells gap_table ci clean $(STAGES) FORCE
all: gds report_routed handoff
synth: $(BUILD)/synth.v
place: $(BUILD)/report.done
report: $(BUILD)/report.done
report_routed: $(BUILD)/report_routed.done
gds: $(BUILD)/final.gds
$(foreach stage,$(STAGES),$(eval $(stage): $(BUILD)/$(stage).odb))

# Signatures
# $(call signature,STAGE,FILES[,TEXT]) hashes the files, the tool versions and
# any text given, and touches the signature only when the hash differs from
# the last one.
define signature
	@mkdir -p $(BUILD)
	@{ sha256sum $(2); echo "$(TOOL_VERSIONS) $(THREADS)$(if $(3), $(3))"; } | sha256sum > $(BUILD)/$(1).sig.new
	@cmp -s $(BUILD)/$(1).sig.new $(BUILD)/$(1).sig && rm $(BUILD)/$(1).sig.new || mv $(BUILD)/$(1).sig.new $(BUILD)/$(1).sig
endef

# $(call run_layout,STAGE,VARIABLES) runs flow/STAGE.tcl with its log
define run_layout
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): $(LOGS)/$(1).log"
	@env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=$(TOP) MACROS="$(MACROS)" \
		STAGE_SDC="$(SDC_FUNC)" STAGE_REPORTS=$(REPORTS) STAGE_OUT=$(BUILD)/$(1).part.odb $(2) \
		$(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
		|| { tail -n 40 $(LOGS)/$(1).log; rm -f $(BUILD)/$(1).part.odb; exit 1; }
endef

# $(call layout,STAGE,VARIABLES) also keeps the stage's database, which is
# written under another name until the stage has ended cleanly
define layout
	$(call run_layout,$(1),$(2))
	@mv $(BUILD)/$(1).part.odb $(BUILD)/$(1).odb
endef

# Synthesis
# Every layout's netlist is synthesized at the 1.2 GHz grade's constraints
# whatever grade the layout is built at. The L and the rectangle take one
# netlist; the compact derivative's RTL differs in its queues.
SYNTH_SDC_FUNC := constraints/grade_1200mhz.sdc constraints/func.sdc
$(BUILD)/synth.sig $(BUILD)/synth.v synth_units: SDC_FUNC := $(SYNTH_SDC_FUNC)

$(BUILD)/synth.sig: FORCE
	$(call signature,synth,$(RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/flow.mk,$(RTL_DEFINES))

$(BUILD)/synth.v: $(BUILD)/synth.sig
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "synth: $(LOGS)/synth.log"
	@$(call SYNTHESIZE,$(BUILD)/synth.part.v) > $(LOGS)/synth.log 2>&1 \
		|| { tail -n 40 $(LOGS)/synth.log; rm -f $(BUILD)/synth.part.v; exit 1; }
	@mv $(BUILD)/synth.part.v $@

# Cells by module, from a second synthesis that keeps the hierarchy
synth_units:
	@mkdir -p $(LOGS) $(REPORTS)
	@SYNTH_BY_UNIT=1 $(call SYNTHESIZE,/dev/null) > $(LOGS)/synth_units.log 2>&1 \
		|| { tail -n 40 $(LOGS)/synth_units.log; exit 1; }
	@cat $(REPORTS)/synth_units.txt

# Layout stages
# A build folder of the ECO (ECO_LAYOUT=1) takes its final database from the
# ECO's script, so these rules are left out there.
ifndef ECO_LAYOUT

# Floorplan and power grid
$(BUILD)/floorplan.sig: $(BUILD)/synth.v FORCE
	$(call signature,floorplan,$< $(SDC_FUNC) flow/floorplan.tcl $(SETTINGS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sig
	$(call layout,floorplan,STAGE_IN_NETLIST=$(BUILD)/synth.v STAGE_IN_SDC="$(SDC_FUNC)")

$(BUILD)/pdn.sig: $(BUILD)/floorplan.odb FORCE
	$(call signature,pdn,$< $(SDC_FUNC) flow/pdn.tcl $(SETTINGS))

$(BUILD)/pdn.odb: $(BUILD)/pdn.sig
	$(call layout,pdn,STAGE_IN=$(BUILD)/floorplan.odb)

# Scan, placement and reports
$(BUILD)/scan_swap.sig: $(BUILD)/pdn.odb FORCE
	$(call signature,scan_swap,$< $(SDC_FUNC) flow/scan_swap.tcl $(SETTINGS))

$(BUILD)/scan_swap.odb: $(BUILD)/scan_swap.sig
	$(call layout,scan_swap,STAGE_IN=$(BUILD)/pdn.odb)

$(BUILD)/place_global.sig: $(BUILD)/scan_swap.odb FORCE
	$(call signature,place_global,$< $(SDC_FUNC) flow/place_global.tcl $(SETTINGS))

$(BUILD)/place_global.odb: $(BUILD)/place_global.sig
	$(call layout,place_global,STAGE_IN=$(BUILD)/scan_swap.odb)

$(BUILD)/scan_stitch.sig: $(BUILD)/place_global.odb FORCE
	$(call signature,scan_stitch,$< $(SDC_FUNC) flow/scan_stitch.tcl $(SETTINGS))

$(BUILD)/scan_stitch.odb: $(BUILD)/scan_stitch.sig
	$(call layout,scan_stitch,STAGE_IN=$(BUILD)/place_global.odb)

# Spare cells for metal-only ECOs, off the chains
$(BUILD)/spares.sig: $(BUILD)/scan_stitch.odb FORCE
	$(call signature,spares,$< $(SDC_FUNC) flow/spares.tcl $(SETTINGS))

$(BUILD)/spares.odb: $(BUILD)/spares.sig
	$(call layout,spares,STAGE_IN=$(BUILD)/scan_stitch.odb)

$(BUILD)/place_detail.sig: $(BUILD)/spares.odb FORCE
	$(call signature,place_detail,$< $(SDC_FUNC) flow/place_detail.tcl $(SETTINGS))

$(BUILD)/place_detail.odb: $(BUILD)/place_detail.sig
	$(call layout,place_detail,STAGE_IN=$(BUILD)/spares.odb STAGE_OUT_DEF=$(BUILD)/place_detail.def)

# Clock trees and routing
# Stages after the tree read the constraints with propagated clocks.
$(BUILD)/cts.sig: $(BUILD)/place_detail.odb FORCE
	$(call signature,cts,$< $(SDC_FUNC) flow/cts.tcl $(SETTINGS))

$(BUILD)/cts.odb: $(BUILD)/cts.sig
	$(call layout,cts,STAGE_IN=$(BUILD)/place_detail.odb)

# The chains are ordered by clock leaf on the tree, before any hold repair.
$(BUILD)/scan_order.sig: $(BUILD)/cts.odb FORCE
	$(call signature,scan_order,$< $(SDC_FUNC) flow/scan_order.tcl $(SETTINGS))

$(BUILD)/scan_order.odb: $(BUILD)/scan_order.sig
	$(call layout,scan_order,STAGE_IN=$(BUILD)/cts.odb STAGE_CLOCKS=propagated)

$(BUILD)/cts_repair.sig: $(BUILD)/scan_order.odb FORCE
	$(call signature,cts_repair,$< $(SDC_FUNC) flow/cts_repair.tcl $(SETTINGS))

$(BUILD)/cts_repair.odb: $(BUILD)/cts_repair.sig
	$(call layout,cts_repair,STAGE_IN=$(BUILD)/scan_order.odb STAGE_CLOCKS=propagated)

$(BUILD)/route_global.sig: $(BUILD)/cts_repair.odb FORCE
	$(call signature,route_global,$< $(SDC_FUNC) flow/route_global.tcl flow/slack_table.tcl $(SETTINGS))

$(BUILD)/route_global.odb: $(BUILD)/route_global.sig
	$(call layout,route_global,STAGE_IN=$(BUILD)/cts_repair.odb STAGE_CLOCKS=propagated)

$(BUILD)/route_detail.sig: $(BUILD)/route_global.odb FORCE
	$(call signature,route_detail,$< $(SDC_FUNC) flow/route_detail.tcl $(SETTINGS))

$(BUILD)/route_detail.odb: $(BUILD)/route_detail.sig
	$(call layout,route_detail,STAGE_IN=$(BUILD)/route_global.odb STAGE_CLOCKS=propagated)

# Leakage recovery
# SLVT cells go back to LVT where setup allows; the routes stay as they are.
$(BUILD)/leakage.sig: $(BUILD)/route_detail.odb FORCE
	$(call signature,leakage,$< $(SDC_FUNC) flow/leakage.tcl $(SETTINGS))

$(BUILD)/leakage.odb: $(BUILD)/leakage.sig
	$(call layout,leakage,STAGE_IN=$(BUILD)/route_detail.odb STAGE_CLOCKS=propagated)

# Hold repair to its target on the routed wires, after the swaps
$(BUILD)/hold_eco.sig: $(BUILD)/leakage.odb FORCE
	$(call signature,hold_eco,$< $(SDC_FUNC) flow/hold_eco.tcl $(SETTINGS))

$(BUILD)/hold_eco.odb: $(BUILD)/hold_eco.sig
	$(call layout,hold_eco,STAGE_IN=$(BUILD)/leakage.odb STAGE_CLOCKS=propagated)

# Fill and the final views
$(BUILD)/final.sig: $(BUILD)/hold_eco.odb FORCE
	$(call signature,final,$< $(SDC_FUNC) flow/final.tcl $(SETTINGS))

$(BUILD)/final.odb: $(BUILD)/final.sig
	$(call layout,final,STAGE_IN=$(BUILD)/hold_eco.odb STAGE_CLOCKS=propagated \
		STAGE_OUT_DEF=$(BUILD)/final.def STAGE_OUT_NETLIST=$(BUILD)/final.v \
		STAGE_OUT_NETLIST_CHECK=$(BUILD)/final_check.v)

endif

# The empty recipe makes make look at these files again once the final stage
# has written them, so the GDS follows a new DEF in the same run
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final_check.v: $(BUILD)/final.odb ;

# GDS
# The SRAMs' views have no layout, so only their cells may stay empty.
$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	@echo "gds: $(LOGS)/gds.log"
	@$(PYTHON_EXE) flow/gds.py --def $< --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach macro,$(MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
		$(foreach vt,L SL R,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--allow-empty 'fake.*' -o $(BUILD)/final.part.gds > $(LOGS)/gds.log 2>&1 \
		|| { tail -n 20 $(LOGS)/gds.log; rm -f $(BUILD)/final.part.gds; exit 1; }
	@mv $(BUILD)/final.part.gds $@

# Timing reports
# One session for each mode, each with its own constraints as written
# $(call report_modes,STAGE,DATABASE,VARIABLES)
define report_modes
	$(foreach mode,func shift off,
	$(call run_layout,report,STAGE_IN=$(2) REPORT_STAGE=$(1) REPORT_MODE=$(mode) STAGE_SDC="$(call mode_sdc,$(mode))" $(3))
	@mv $(LOGS)/report.log $(LOGS)/report_$(1)_$(mode).log)
endef

$(BUILD)/report.sig: $(BUILD)/place_detail.odb FORCE
	$(call signature,report,$< $(MODE_SDCS) flow/report.tcl $(SETTINGS))

$(BUILD)/report.done: $(BUILD)/report.sig
	$(call report_modes,placed,$(BUILD)/place_detail.odb)
	@cat $(REPORTS)/placed_{func,shift,off}_summary.txt | tee $(REPORTS)/summary.txt
	@cp $< $@

ROUTED_FIGURES ?= route_global_figures.txt route_detail_figures.txt leakage_figures.txt hold_eco_figures.txt \
	final_figures.txt

$(BUILD)/report_routed.sig: $(BUILD)/final.odb FORCE
	$(call signature,report_routed,$< $(MODE_SDCS) flow/report.tcl $(SETTINGS))

$(BUILD)/report_routed.done: $(BUILD)/report_routed.sig
	$(call report_modes,routed,$(BUILD)/final.odb,STAGE_CLOCKS=propagated)
	@{ cat $(REPORTS)/routed_{func,shift,off}_summary.txt; \
	   cat $(addprefix $(REPORTS)/,$(ROUTED_FIGURES)); } \
	   | tee $(REPORTS)/routed_summary.txt
	@cp $< $@

# Checks
check_flow: $(BUILD)/report_routed.done
	python3 flow/check_flow.py --reports $(REPORTS) --pending signoff/pending --design $(SIGNOFF_CONFIG)

$(BUILD)/synth_words.v: $(BUILD)/synth.v

equiv: $(BUILD)/final_check.v $(BUILD)/synth_words.v
	@echo "equiv: $(LOGS)/equiv.log"
	@mkdir -p $(LOGS)
	@$(call CHECK_EQUIVALENCE,$(BUILD)/final_check.v) > $(LOGS)/equiv.log 2>&1 \
		|| { tail -n 30 $(LOGS)/equiv.log; exit 1; }
	@tail -n 3 $(LOGS)/equiv.log

SIGNOFF_THREADS ?= 4

early: $(BUILD)/place_detail.odb
	signoff run signoff/$(SIGNOFF_CONFIG).toml -j $(SIGNOFF_THREADS) --early $(BUILD)/place_detail.def \
		--out build/signoff_early$(LAYOUT_SUFFIX)

# Power in each of the workload's windows, for every configuration on its
# layout's build and through its own configuration file, each window in a
# sign-off run of its own: the sustained range writes (steady) and the mixed
# window (power), which the bench's figures bound, and the shadow's clear
# after the core reset (clear), whose bounds in ns the gating check writes
# for each layout and grade. The clear's run also takes the static IR drop
# at its power, for the integration notes. It builds no layout.
# POWER_CONFIGS and POWER_WINDOWS select a subset, and POWER_JOBS runs go
# side by side.
POWER_CONFIGS ?= $(TOP)_1200mhz $(TOP) $(TOP)_rect $(TOP)_rfq
POWER_WINDOWS ?= steady power clear
POWER_JOBS ?= 2
POWER_BUILD_$(TOP) := build/$(TOP)
POWER_BUILD_$(TOP)_1200mhz := build/$(TOP)
POWER_BUILD_$(TOP)_rect := build/$(TOP)_rect
POWER_BUILD_$(TOP)_rfq := build/$(TOP)_rfq
POWER_CLEAR_$(TOP) := build/gating_l_0.909/clear_window.txt
POWER_CLEAR_$(TOP)_1200mhz := build/gating_l_0.833/clear_window.txt
POWER_CLEAR_$(TOP)_rect := build/gating_l_0.909/clear_window.txt
POWER_CLEAR_$(TOP)_rfq := build/gating_rfq_0.909/clear_window.txt
POWER_RUNS := $(foreach config,$(POWER_CONFIGS),$(foreach window,$(POWER_WINDOWS),$(config):$(window)))

.PHONY: power_windows power_window
power_windows:
	@[ -n "$(POWER_RUNS)" ] || { echo "power_windows: FAIL no configuration or window selected"; exit 1; }
	@for run in $(POWER_RUNS); do echo "power $${run/:/ }: build/signoff_power_$${run/:/_}.log"; done
	@printf '%s\n' $(POWER_RUNS) | xargs -P $(POWER_JOBS) -I RUN sh -c \
		'$(MAKE) --no-print-directory power_window POWER_CONFIG=$${1%%:*} POWER_WINDOW=$${1#*:} \
		> build/signoff_power_$${1%%:*}_$${1#*:}.log 2>&1' sh RUN || true
	@failed=""; \
	for run in $(POWER_RUNS); do \
		log=build/signoff_power_$${run/:/_}.log; \
		cat $$log 2>/dev/null || echo "power $${run/:/ }: no log"; echo; \
		grep -q '^power_window: pass' $$log 2>/dev/null || failed="$$failed $${run/:/ }"; \
	done; \
	if [ -n "$$failed" ]; then echo "power_windows: FAIL in$$failed"; exit 1; fi

# One run of power_windows, for POWER_CONFIG in POWER_WINDOW. The sign-off
# reads a -D value as text, so as a figure's name and never as a time, and
# no file may set a window that an included one has set. The clear's bounds
# therefore go in as numbers in a copy of the shared part, which a copy of
# the configuration includes in its place, beside the run's folder.
power_window:
	@build="$(POWER_BUILD_$(POWER_CONFIG))"; out=build/signoff_power_$(POWER_CONFIG)_$(POWER_WINDOW); \
	config=signoff/$(POWER_CONFIG).toml; \
	[ -n "$$build" ] || { echo "power_window: FAIL no build for the configuration $(POWER_CONFIG)"; exit 1; }; \
	case "$(POWER_WINDOW)" in \
	steady|power) \
		from=$(POWER_WINDOW)_from_ns; to=$(POWER_WINDOW)_to_ns; \
		window="-D window_from=$$from -D window_to=$$to"; checks=power ;; \
	clear) \
		clear=$(POWER_CLEAR_$(POWER_CONFIG)); \
		[ -f "$$clear" ] || { echo "power_window: FAIL $(POWER_CONFIG) clear: $$clear is missing"; exit 1; }; \
		from=$$(awk '$$1 == "clear_from_ns" {print $$2}' $$clear); \
		to=$$(awk '$$1 == "clear_to_ns" {print $$2}' $$clear); \
		[[ $$from =~ ^[0-9]+(\.[0-9]+)?$$ && $$to =~ ^[0-9]+(\.[0-9]+)?$$ ]] \
			|| { echo "power_window: FAIL $$clear has no single clear_from_ns and clear_to_ns in ns"; exit 1; }; \
		sed -e "s|^from_ns = .*|from_ns = $$from|" -e "s|^to_ns = .*|to_ns = $$to|" \
			signoff/$(TOP).common.toml > $$out.common.toml; \
		{ echo 'name = "$(POWER_CONFIG)"'; \
		  sed 's|"signoff/$(TOP).common.toml"|"'$$out.common.toml'"|' $$config; } > $$out.toml; \
		grep -qx "from_ns = $$from" $$out.common.toml && grep -qx "to_ns = $$to" $$out.common.toml \
			&& grep -q "\"$$out.common.toml\"" $$out.toml \
			|| { echo "power_window: FAIL the clear's bounds did not go into $$out.toml"; exit 1; }; \
		config=$$out.toml; window=""; checks=power,ir ;; \
	*) \
		echo "power_window: FAIL unknown window $(POWER_WINDOW), not steady, power or clear"; exit 1 ;; \
	esac; \
	start=$$(date +%s); status=0; \
	output=$$(signoff run $$config -D build=$$build $$window -j $(SIGNOFF_THREADS) --only $$checks --out $$out 2>&1) \
		|| status=1; \
	mkdir -p $$out && printf '%s\n' "$$output" > $$out/signoff.log; \
	verdict=$$(grep '^SIGNOFF' <<< "$$output" | tail -n 1); \
	power=$$(python3 -c 'import json, sys; print("%.3f" % json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
		$$out/report.json 2>/dev/null) || { power=none; status=1; }; \
	echo "$(POWER_CONFIG) $(POWER_WINDOW) ($$from to $$to): power_mw $$power, $$(( $$(date +%s) - start )) s, $${verdict:-no verdict, see $$out/signoff.log}"; \
	if [ $$checks = power,ir ]; then \
		python3 -c 'import json, sys; [print(item["name"], item["status"], item["text"]) for item in json.load(open(sys.argv[1]))["checks"]["ir"]["items"]]' \
			$$out/report.json || status=1; \
	fi; \
	python3 flow/power_table.py $$out signoff/$(POWER_CONFIG).toml --csv $$out/power_table.csv || status=1; \
	if [ $$status -ne 0 ]; then echo "power_window: FAIL $(POWER_CONFIG) $(POWER_WINDOW)"; exit 1; fi; \
	echo "power_window: pass $(POWER_CONFIG) $(POWER_WINDOW)"

# Views of the other scripts, on the final design unless VIEW names a stage
VIEW ?= final
FLOORPLAN_VIEW ?= place_detail

ir: $(BUILD)/$(VIEW).odb
	$(call run_layout,ir,STAGE_IN=$(BUILD)/$(VIEW).odb)

picture: $(BUILD)/$(VIEW).odb
	@mkdir -p $(REPORTS)
	$(PYTHON_EXE) flow/picture.py $(BUILD)/$(VIEW).def --platform $(PLATFORM_DIR) -o $(REPORTS)/$(VIEW).png

# Global-route congestion over the placed design, as a picture; the area is
# x0 y0 x1 y1 in um, or the whole die
CONGESTION_AREA ?=
congestion_map: $(BUILD)/place_detail.odb
	@mkdir -p $(LOGS) $(REPORTS)
	env PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" CONGESTION_DEF=$(BUILD)/place_detail.def \
		CONGESTION_AREA="$(CONGESTION_AREA)" CONGESTION_OUT=$(REPORTS)/congestion.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash -exit flow/congestion_map.tcl > $(LOGS)/congestion_map.log 2>&1 \
		|| { tail -n 20 $(LOGS)/congestion_map.log; exit 1; }
	@grep -q "has not been populated" $(LOGS)/congestion_map.log \
		&& { echo "congestion_map: FAIL the heat map has no data, see $(LOGS)/congestion_map.log"; exit 1; } || true
	@echo "congestion_map: $(REPORTS)/congestion.png"

# Hold-fix cells by the pins their chains feed, with the tree's clocks once
# it is built
CLOCKED_VIEWS := cts scan_order cts_repair route_global route_detail leakage hold_eco final
HOLD_REPORT_NAME ?= $(VIEW)

hold_cells: $(BUILD)/$(VIEW).odb
	$(call run_layout,hold_cells,STAGE_IN=$(BUILD)/$(VIEW).odb HOLD_REPORT_NAME=$(HOLD_REPORT_NAME) \
		$(if $(filter $(VIEW),$(CLOCKED_VIEWS)),STAGE_CLOCKS=propagated))
	@tail -n 1 $(LOGS)/hold_cells.log

# Setup slack of each endpoint of the final database under the flow's own
# parasitics and under a sign-off run's, read in one timer
GAP_SPEF ?= build/signoff/carnation_cp_1200mhz/parasitics/SS.spef
GAP_MARGIN ?= 60

gap_table: $(BUILD)/final.odb
	$(call run_layout,gap_table,STAGE_IN=$(BUILD)/final.odb STAGE_CLOCKS=propagated \
		GAP_TABLE=$(REPORTS)/gap GAP_MARGIN=$(GAP_MARGIN) GAP_SPEF=$(GAP_SPEF))
	python3 flow/gap_compare.py --flow $(REPORTS)/gap.flow --signoff $(REPORTS)/gap.signoff

check_floorplan: $(BUILD)/$(FLOORPLAN_VIEW).odb
	python3 flow/check_floorplan.py $(BUILD)/$(FLOORPLAN_VIEW).def --layout $(LAYOUT_FILE) \
		--geometry $(REPORTS)/floorplan_geometry.txt --chains $(REPORTS)/scan_chains.txt --pending signoff/pending

# The testbench at each grade's core period, every run in both simulators,
# the time-out sequence's own run among them
BENCH_PERIODS := 0.909 0.833
.PHONY: bench_grades
bench_grades:
	@for period in $(BENCH_PERIODS); do \
		echo "bench at $$period ns"; \
		$(MAKE) --no-print-directory -f tools/bench.mk BENCH_PERIOD_NS=$$period BENCH_DIR=build/bench$(LAYOUT_SUFFIX)_$$period \
			BENCH_RTL="$(RTL)" BENCH_DEFINES="$(RTL_DEFINES)" bench || exit 1; \
	done

# Continuous integration
# Every step must pass, in this order: the function group of the L's 1.1 GHz
# configuration and of the compact derivative's, whose RTL differs in its
# queues (the L's RTL and bench serve the other two), the lockstep check of
# the two queues, lock and design of the other two configurations, then each
# layout's flow through the routed reports with its equivalence, early and
# floorplan checks. The layouts' flows run side by side.
ci:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_ci
	signoff run signoff/$(TOP)_rfq.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_ci_rfq
	$(MAKE) --no-print-directory check_queue_lockstep check_queue_lockstep_fault
	signoff run signoff/$(TOP)_1200mhz.toml -j $(SIGNOFF_THREADS) --only lock,design --out build/signoff_ci_1200mhz
	signoff run signoff/$(TOP)_rect.toml -j $(SIGNOFF_THREADS) --only lock,design --out build/signoff_ci_rect
	@$(call each_layout,ci_layout)

.PHONY: ci_layout
ci_layout:
	$(MAKE) --no-print-directory check_flow
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check_floorplan

# $(call each_layout,TARGET) makes TARGET for every layout side by side, each
# in its own build folder with its log under build/, and fails if any fails
LAYOUTS := l rect rfq
define each_layout
	pids=""; \
	for layout in $(LAYOUTS); do \
		echo "$(1) of layout $$layout: build/$(1)_$$layout.log"; \
		$(MAKE) --no-print-directory LAYOUT_NAME=$$layout BUILD=build/$(TOP)$$( [ $$layout = l ] || echo _$$layout ) \
			$(1) > build/$(1)_$$layout.log 2>&1 & pids="$$pids $$layout:$$!"; \
	done; \
	failed=""; \
	for entry in $$pids; do wait $${entry#*:} || failed="$$failed $${entry%%:*}"; done; \
	for layout in $(LAYOUTS); do tail -n 15 build/$(1)_$$layout.log; done; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL in layout$$failed"; exit 1; fi
endef

# Checks of the project's own
# The sign-off command makes none of these. Each reads $(BUILD) and fails on a
# missing or unreadable input as on a missed limit.
# The mutants' answers, the gate-enable proofs and the gating check read the
# RTL alone: the L's run with the L's checks, with the fault runs of the
# last two, and the compact derivative's, whose draw differs, with its own,
# beside the lockstep of the queues. The rectangle shares the L's RTL. The
# rectangle and the derivative are signed off at 1.1 GHz alone.
OWN_CHECKS := scan_shift reset_x vt_mix clock_tree power_cycle upf handoff abstract_pins \
	$(if $(filter l rfq,$(LAYOUT_NAME)),mutants gate_enables gating) $(if $(filter l,$(LAYOUT_NAME)),gate_enables_fault gating_fault) \
	$(if $(filter rfq,$(LAYOUT_NAME)),queue_lockstep queue_lockstep_fault)
# Core periods of the 1.1 and 1.2 GHz grades for the netlist simulations
CHECK_PERIODS := 0.909 $(if $(filter l,$(LAYOUT_NAME)),0.833)
UPF ?= constraints/$(TOP).upf
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

.PHONY: signoff signoff_own $(addprefix check_,$(OWN_CHECKS))
signoff_own: $(addprefix check_,$(OWN_CHECKS))

check_scan_shift:
	python3 checks/scan_shift.py --build $(BUILD) --simulator '$(CHECK_NETLIST_SIM)' --models $(CELL_MODELS)

check_reset_x:
	@[ -n "$(strip $(CHECK_PERIODS))" ] || { echo "check_reset_x: FAIL no core period in CHECK_PERIODS"; exit 1; }
	@failed=""; \
	for period in $(CHECK_PERIODS); do \
		python3 checks/reset_x.py --build $(BUILD) --core-period-ns $$period --simulator '$(CHECK_NETLIST_SIM)' \
			--models $(CELL_MODELS) || failed="$$failed $$period"; \
	done; \
	if [ -n "$$failed" ]; then echo "check_reset_x: FAIL at$$failed ns"; exit 1; fi

# SRAM macros of each layout's RTL: the compact derivative adds a register
# file to each of the ten queues
SRAM_COUNT := $(if $(filter rfq,$(LAYOUT_NAME)),34,24)

check_power_cycle:
	@[ -n "$(strip $(CHECK_PERIODS))" ] || { echo "check_power_cycle: FAIL no core period in CHECK_PERIODS"; exit 1; }
	@failed=""; \
	for period in $(CHECK_PERIODS); do \
		python3 checks/power_cycle.py --build $(BUILD) --core-period-ns $$period --simulator '$(CHECK_NETLIST_SIM)' \
			--models $(CELL_MODELS) --macros $(SRAM_COUNT) || failed="$$failed $$period"; \
	done; \
	if [ -n "$$failed" ]; then echo "check_power_cycle: FAIL at$$failed ns"; exit 1; fi

# The outline, the pins and their order. The L is held to release 1.3's,
# from the record that checks/abstract_pins.py wrote from release 1.3's final
# DEF, and any other layout to its description and the final netlist's ports.
check_abstract_pins:
ifeq ($(LAYOUT_NAME),l)
	python3 checks/abstract_pins.py check --def $(BUILD)/final.def --record checks/release_1.3_pins.txt
else
	python3 checks/abstract_pins.py layout --def $(BUILD)/final.def --layout $(LAYOUT_FILE) --netlist $(BUILD)/final.v
endif

check_vt_mix:
	python3 checks/vt_mix.py --build $(BUILD) --limit 0.28

# Every mode at every corner, and the modes with a core period at both
# grades, each in its own session
CLOCK_CHECKS := $(if $(filter l,$(LAYOUT_NAME)),func:1200mhz off:1200mhz) func:1100mhz off:1100mhz shift:

check_clock_tree:
	@mkdir -p $(LOGS) $(REPORTS)
	@failed=""; \
	for check in $(CLOCK_CHECKS); do \
		mode=$${check%%:*}; grade=$${check#*:}; \
		sdc="$${grade:+constraints/grade_$$grade.sdc }constraints/$$mode.sdc"; \
		label=$$mode$${grade:+_$$grade}; \
		log=$(LOGS)/check_clock_tree_$$label.log; \
		start=$$(date +%s); \
		if env PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" STAGE_IN=$(BUILD)/final.odb STAGE_SDC="$$sdc" \
			STAGE_CLOCKS=propagated STAGE_REPORTS=$(REPORTS) $(CHECK_LAYOUT) checks/clock_tree.tcl > $$log 2>&1; then \
			sed -n '/^Clock tree at/,$$p' $$log; \
		else \
			tail -n 20 $$log; failed="$$failed $$label"; \
		fi; \
		echo "check_clock_tree $$label: $$log, $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "check_clock_tree: FAIL in$$failed"; exit 1; fi

check_upf:
	@mkdir -p $(LOGS)
	@env PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" UPF_FILE=$(UPF) NETLIST=$(BUILD)/final.v \
		openroad -no_splash -exit checks/upf.tcl > $(LOGS)/check_upf.log 2>&1 \
		|| { tail -n 5 $(LOGS)/check_upf.log; exit 1; }
	@grep '^upf:' $(LOGS)/check_upf.log

# Mutants that outlived the testbench, each answered by a bench run or the
# queues' lockstep check that catches it, or by a proof that it changes
# nothing. It reads the RTL alone.
MUTANT_CELL_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)

.PHONY: check_mutants
check_mutants:
	python3 checks/mutants.py --build build/mutants$(LAYOUT_SUFFIX) --threads $(CHECK_THREADS) --core-periods $(CHECK_PERIODS) \
		--simulator '$(MUTANT_SIM)' --equivalence '$(MUTANT_EQUIVALENCE)' --cells $(MUTANT_CELL_LIBS) \
		--macros $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
		$(if $(filter rfq,$(LAYOUT_NAME)),--design rfq --lockstep-simulator '$(QUEUE_LOCKSTEP_SIM)')

# The register-file queue against the flop queue, output by output in every
# cycle, on random legal traffic. It reads the RTL alone. The fault run
# plants the deliberate fault of tests/cases in a copy of the queue and
# passes only when the check fails on it.
.PHONY: check_queue_lockstep check_queue_lockstep_fault
check_queue_lockstep:
	python3 checks/queue_lockstep.py --simulator '$(QUEUE_LOCKSTEP_SIM)' --work build/queue_lockstep

check_queue_lockstep_fault:
	@rm -rf build/queue_lockstep_fault && mkdir -p build/queue_lockstep_fault/rtl
	@cp -r rtl/rfq build/queue_lockstep_fault/rtl/rfq
	@patch -s -p1 -d build/queue_lockstep_fault < tests/cases/queue_lockstep_fault.patch
	@if python3 checks/queue_lockstep.py --simulator '$(QUEUE_LOCKSTEP_SIM)' --work build/queue_lockstep_fault/work \
		--queue-sources build/queue_lockstep_fault/rtl/rfq > build/queue_lockstep_fault/check.log 2>&1; then \
		echo "check_queue_lockstep_fault: FAIL the check passed on the planted fault"; exit 1; \
	fi
	@grep -q '^queue_lockstep: FAIL' build/queue_lockstep_fault/check.log \
		|| { echo "check_queue_lockstep_fault: FAIL the check ended without its verdict"; tail -n 5 build/queue_lockstep_fault/check.log; exit 1; }
	@echo "check_queue_lockstep_fault: pass, the check failed on the planted fault"
	@grep -m 1 '^queue_lockstep: FAIL' build/queue_lockstep_fault/check.log

# Every gated macro clock of the three units with SRAMs is open in each
# cycle that its port is enabled, proved on each unit with stand-ins for the
# clock gate and the macros. It reads the RTL alone, in a folder of each
# layout's, because the L's and the derivative's own checks run side by side.
# The fault run narrows a gate's enable in a copy of the RTL and passes only
# when the proof fails on that port.
.PHONY: check_gate_enables check_gate_enables_fault
check_gate_enables:
	python3 checks/gate_enables.py --work build/gate_enables$(LAYOUT_SUFFIX) --threads $(CHECK_THREADS)

check_gate_enables_fault:
	@rm -rf build/gate_enables_fault && mkdir -p build/gate_enables_fault
	@cp -r rtl build/gate_enables_fault/rtl
	@patch -s -p1 -d build/gate_enables_fault < tests/cases/gate_enables_fault.patch
	@if python3 checks/gate_enables.py --rtl build/gate_enables_fault/rtl --work build/gate_enables_fault/work \
		--threads $(CHECK_THREADS) > build/gate_enables_fault/check.log 2>&1; then \
		echo "check_gate_enables_fault: FAIL the check passed on the planted fault"; exit 1; \
	fi
	@grep -qE '^check_gate_enables: FAIL .*u_engine\.g_scratch\[[01]\]\.u_dmem rclk' build/gate_enables_fault/check.log \
		|| { echo "check_gate_enables_fault: FAIL the check did not name the planted port"; tail -n 5 build/gate_enables_fault/check.log; exit 1; }
	@echo "check_gate_enables_fault: pass, the check failed on the planted fault"
	@grep -m 1 '^check_gate_enables: FAIL' build/gate_enables_fault/check.log

# Clock edges of each gated macro pin in the workload, held to the accesses
# that its gate may open for, at each core period of the layout. It reads
# the RTL alone and writes the shadow's clear window for the power figures.
# The fault run holds the gate of shadow bank 5 open in a copy of the RTL and
# passes only when the check fails on that pin.
.PHONY: check_gating check_gating_fault
check_gating:
	@[ -n "$(strip $(CHECK_PERIODS))" ] || { echo "check_gating: FAIL no core period in CHECK_PERIODS"; exit 1; }
	@failed=""; \
	for period in $(CHECK_PERIODS); do \
		python3 checks/gating.py --simulator '$(GATING_SIM)' --work build/gating_$(LAYOUT_NAME)_$$period \
			--core-period-ns $$period --rtl $(RTL) $(addprefix --define ,$(RTL_DEFINES)) || failed="$$failed $$period"; \
	done; \
	if [ -n "$$failed" ]; then echo "check_gating: FAIL at$$failed ns"; exit 1; fi

GATING_FAULT := build/gating_fault$(LAYOUT_SUFFIX)

check_gating_fault:
	@rm -rf $(GATING_FAULT) && mkdir -p $(GATING_FAULT)
	@cp -r rtl $(GATING_FAULT)/rtl
	@patch -s -p1 -d $(GATING_FAULT) < tests/cases/gating_fault.patch
	@if python3 checks/gating.py --simulator '$(GATING_SIM)' --work $(GATING_FAULT)/work \
		--core-period-ns $(firstword $(CHECK_PERIODS)) --rtl $(addprefix $(GATING_FAULT)/,$(RTL)) \
		$(addprefix --define ,$(RTL_DEFINES)) > $(GATING_FAULT)/check.log 2>&1; then \
		echo "check_gating_fault: FAIL the check passed on the planted fault"; exit 1; \
	fi
	@grep -qE '^gating: FAIL .*u_shadow\.g_bank\[5\]\.u_bank clk' $(GATING_FAULT)/check.log \
		|| { echo "check_gating_fault: FAIL the check did not name the planted pin"; tail -n 5 $(GATING_FAULT)/check.log; exit 1; }
	@echo "check_gating_fault: pass, the check failed on the planted fault"
	@grep -m 1 '^gating: FAIL' $(GATING_FAULT)/check.log

# Sign-off: the layouts' flows side by side, then the configurations in one
# lane, one after the other, each on its layout's build, then the project's
# own checks of every layout. Two sign-off runs side by side ran out of the
# machine's 48 GB, and the kernel killed one of them (R52, R55, R56).
# SIGNOFF_LANES may still split them into lanes that run at once.
# SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_LANES ?= l:$(TOP)_1200mhz+l:$(TOP)+rect:$(TOP)_rect+rfq:$(TOP)_rfq
SIGNOFF_FLAGS ?=
signoff:
	@$(call each_layout,signoff_flow)
	@lanes=""; index=0; \
	for lane in $(SIGNOFF_LANES); do \
		index=$$((index + 1)); \
		echo "sign-off lane $$index, $$lane: build/signoff_lane_$$index.log"; \
		$(MAKE) --no-print-directory signoff_lane SIGNOFF_LANE="$$lane" > build/signoff_lane_$$index.log 2>&1 & \
		lanes="$$lanes $$index:$$!"; \
	done; \
	failed=""; \
	for entry in $$lanes; do wait $${entry#*:} || failed="$$failed lane $${entry%%:*}"; done; \
	for entry in $$lanes; do grep -E '^(signoff run|SIGNOFF)' build/signoff_lane_$${entry%%:*}.log; done; \
	own=""; ( $(call each_layout,signoff_own) ) || own="own checks"; \
	if [ -n "$$failed$$own" ]; then echo "signoff: FAIL in$$failed $$own"; exit 1; fi

.PHONY: signoff_lane
signoff_lane:
	@failed=""; \
	for entry in $(subst +, ,$(SIGNOFF_LANE)); do \
		layout=$${entry%%:*}; config=$${entry#*:}; \
		build=build/$(TOP)$$( [ $$layout = l ] || echo _$$layout ); \
		echo "signoff run signoff/$$config.toml -D build=$$build -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$$config"; \
		signoff run signoff/$$config.toml -D build=$$build -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
			--out build/signoff/$$config || failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi

.PHONY: signoff_flow
signoff_flow: gds report_routed

# Hand-off views
# Each session reads the final database. A corner's session reads that
# corner's libraries alone, and the parasitics that the first session
# extracted, which serve every corner.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := ss tt ff
HANDOFF_SPEF := $(HANDOFF)/spef/$(TOP).spef
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Constraints and timing models of each grade that the layout is handed
# off at: the L at both, the rectangle at 1.1 GHz alone. Shift reads no core
# period, so its constraints are written once, without a grade in the name,
# and serve every grade.
HANDOFF_GRADES_l := 1200mhz 1100mhz
HANDOFF_GRADES_rect := 1100mhz
HANDOFF_GRADES_rfq := 1100mhz
HANDOFF_GRADES := $(HANDOFF_GRADES_$(LAYOUT_NAME))
HANDOFF_CONSTRAINTS := $(foreach grade,$(HANDOFF_GRADES),$(grade)_func $(grade)_off) shift
# $(call handoff_sources,NAME): the committed files of GRADE_MODE or shift
handoff_sources = $(strip $(if $(filter shift,$(1)),constraints/shift.sdc,\
	constraints/grade_$(firstword $(subst _, ,$(1))).sdc constraints/$(lastword $(subst _, ,$(1))).sdc))
HANDOFF_SOURCES := $(sort $(foreach name,$(HANDOFF_CONSTRAINTS),$(call handoff_sources,$(name))))

HANDOFF_VIEWS := $(HANDOFF)/$(TOP).odb $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).upf \
	$(HANDOFF)/netlist/$(TOP).v $(HANDOFF)/netlist/$(TOP)_supplies.v $(HANDOFF_SPEF) $(HANDOFF)/README.rst \
	$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(TOP)_$(grade)_$(corner).lib)) \
	$(foreach name,$(HANDOFF_CONSTRAINTS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(TOP)_$(name)_$(corner).sdc))

# $(call handoff_layout,SCRIPT,LOG,VARIABLES) runs flow/SCRIPT.tcl on the final
# database and prints its wall time
define handoff_layout
	@mkdir -p $(LOGS) $(REPORTS) $(HANDOFF_WORK) $(HANDOFF)/lib $(HANDOFF)/sdc $(HANDOFF)/spef $(HANDOFF)/netlist
	@echo "$(2): $(LOGS)/$(2).log"
	@start=$$(date +%s); \
	env PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" STAGE_IN=$(BUILD)/final.odb STAGE_REPORTS=$(REPORTS) \
		HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SPEF=$(HANDOFF_SPEF) $(3) \
		$(LAYOUT) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 \
		|| { tail -n 40 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

# Models and constraints under names that the flow no longer writes, from an
# older run in the same folder, are removed so that no top picks them up.
.PHONY: handoff check_handoff
handoff: $(HANDOFF_VIEWS)
	@[ -n "$(HANDOFF_GRADES)" ] || { echo "handoff: no hand-off grade for the layout $(LAYOUT_NAME)"; exit 1; }
	@for file in $(filter-out $(HANDOFF_VIEWS),$(wildcard $(HANDOFF)/lib/* $(HANDOFF)/sdc/*)); do \
		echo "handoff: removed $$file, which is no view of this flow"; rm -f $$file; \
	done
	@ls -l $(HANDOFF) $(HANDOFF)/*/

# Abstract, netlist with supplies and parasitics
$(HANDOFF_SPEF) $(HANDOFF)/netlist/$(TOP)_supplies.v $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/layout_figures.txt &: \
		$(BUILD)/final.odb flow/handoff_views.tcl $(SETTINGS)
	$(call handoff_layout,handoff_views,handoff_views)

$(HANDOFF)/$(TOP).lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/layout_figures.txt flow/handoff_lef.py $(LAYOUT_FILE)
	python3 flow/handoff_lef.py --abstract $< --figures $(HANDOFF_WORK)/layout_figures.txt --layout $(LAYOUT_FILE) -o $@

# Constraints of each grade and mode at each corner, with plain budgets
# $(call handoff_sdc,NAME,CORNER)
define handoff_sdc
$(HANDOFF)/sdc/$(TOP)_$(1)_$(2).sdc: $(HANDOFF_SPEF) $(call handoff_sources,$(1)) flow/handoff_sdc.tcl flow/handoff_sdc.py $(SETTINGS)
	$$(call handoff_layout,handoff_sdc,handoff_sdc_$(1)_$(2),STAGE_SDC="$(call handoff_sources,$(1))" HANDOFF_NAME=$(1) HANDOFF_CORNER=$(2))
	python3 flow/handoff_sdc.py --evaluated $(HANDOFF_WORK)/$(1)_$(2)_evaluated.sdc \
		--references $(HANDOFF_WORK)/$(1)_$(2)_references.txt --source "$(call handoff_sources,$(1))" --corner $(2) \
		-o $$@ $(if $(filter %_func,$(1)),--model-output $(HANDOFF_WORK)/$(1)_$(2)_model.sdc)
endef
$(foreach name,$(HANDOFF_CONSTRAINTS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(name),$(corner)))))

# Timing models, one session a grade and corner
# $(call handoff_model,GRADE,CORNER)
define handoff_model
$(HANDOFF)/lib/$(TOP)_$(1)_$(2).lib: $(HANDOFF)/sdc/$(TOP)_$(1)_func_$(2).sdc $(HANDOFF_WORK)/layout_figures.txt \
		flow/handoff_model.tcl flow/handoff_liberty.py
	$$(call handoff_layout,handoff_model,handoff_model_$(1)_$(2),STAGE_SDC=$(HANDOFF_WORK)/$(1)_func_$(2)_model.sdc \
		HANDOFF_GRADE=$(1) HANDOFF_CORNER=$(2))
	python3 flow/handoff_liberty.py --model $(HANDOFF_WORK)/$(TOP)_$(1)_$(2)_written.lib \
		--figures $(HANDOFF_WORK)/layout_figures.txt --grade $(1) --corner $(2) -o $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(grade),$(corner)))))

# Copies
$(HANDOFF)/$(TOP).odb: $(BUILD)/final.odb
$(HANDOFF)/$(TOP).gds: $(BUILD)/final.gds
$(HANDOFF)/netlist/$(TOP).v: $(BUILD)/final.v
$(HANDOFF)/$(TOP).upf: constraints/$(TOP).upf
$(HANDOFF)/README.rst: doc/handoff.rst
$(HANDOFF)/$(TOP).odb $(HANDOFF)/$(TOP).gds $(HANDOFF)/netlist/$(TOP).v $(HANDOFF)/$(TOP).upf $(HANDOFF)/README.rst:
	@mkdir -p $(dir $@)
	cp $< $@

# The models of each grade against the flat block at that grade's period, at
# the slow and fast corners, and the abstract against the final DEF
CHECK_CORNERS := ss ff

# The stem is GRADE_CORNER
$(HANDOFF_WORK)/flat_%.txt: $(BUILD)/final.odb $(HANDOFF_SOURCES) checks/handoff_timing.tcl $(SETTINGS)
	@mkdir -p $(LOGS) $(REPORTS) $(HANDOFF_WORK)
	@echo "handoff_timing_$*: $(LOGS)/handoff_timing_$*.log"
	@env PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" STAGE_IN=$(BUILD)/final.odb \
		STAGE_SDC="constraints/grade_$(firstword $(subst _, ,$*)).sdc constraints/func.sdc" \
		STAGE_REPORTS=$(REPORTS) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) CHECK_OUT=$@.part \
		$(CHECK_LAYOUT) checks/handoff_timing.tcl \
		> $(LOGS)/handoff_timing_$*.log 2>&1 || { tail -n 20 $(LOGS)/handoff_timing_$*.log; rm -f $@.part; exit 1; }
	@mv $@.part $@

# Port slacks of each set of constraints and corner, under the committed
# files and under the hand-off's; the stem is KIND_NAME_CORNER
slack_kind = $(firstword $(subst _, ,$*))
slack_corner = $(lastword $(subst _, ,$*))
slack_name = $(patsubst $(slack_kind)_%_$(slack_corner),%,$*)
$(HANDOFF_WORK)/slack_%.txt: $(HANDOFF_SPEF) $(filter %.sdc,$(HANDOFF_VIEWS)) $(HANDOFF_SOURCES) checks/handoff_sdc.tcl $(SETTINGS)
	@mkdir -p $(LOGS) $(REPORTS) $(HANDOFF_WORK)
	@echo "handoff_slack_$*: $(LOGS)/handoff_slack_$*.log"
	@env PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" STAGE_IN=$(BUILD)/final.odb STAGE_REPORTS=$(REPORTS) \
		STAGE_SDC="$(if $(filter committed,$(slack_kind)),$(call handoff_sources,$(slack_name)),$(HANDOFF)/sdc/$(TOP)_$(slack_name)_$(slack_corner).sdc)" \
		HANDOFF_CORNER=$(slack_corner) HANDOFF_SPEF=$(HANDOFF_SPEF) CHECK_OUT=$@.part \
		$(CHECK_LAYOUT) checks/handoff_sdc.tcl > $(LOGS)/handoff_slack_$*.log 2>&1 \
		|| { tail -n 20 $(LOGS)/handoff_slack_$*.log; rm -f $@.part; exit 1; }
	@mv $@.part $@

HANDOFF_FLAT := $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(CHECK_CORNERS),$(HANDOFF_WORK)/flat_$(grade)_$(corner).txt))
HANDOFF_SLACKS := $(foreach kind,committed plain,$(foreach name,$(HANDOFF_CONSTRAINTS),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_WORK)/slack_$(kind)_$(name)_$(corner).txt)))

check_handoff: $(HANDOFF_VIEWS) $(HANDOFF_FLAT) $(HANDOFF_SLACKS)
	@[ -n "$(HANDOFF_GRADES)" ] || { echo "check_handoff: no hand-off grade for the layout $(LAYOUT_NAME)"; exit 1; }
	python3 checks/handoff_views.py --views $(HANDOFF) --flat $(HANDOFF_WORK) \
		--grades $(foreach grade,$(HANDOFF_GRADES),$(grade)=constraints/grade_$(grade).sdc) \
		--corners $(HANDOFF_CORNERS) --flat-corners $(CHECK_CORNERS) --sdc constraints/func.sdc \
		--def $(BUILD)/final.def --tech-lef $(TECH_LEF) --sources $(LAYOUT_SOURCES) --layout $(LAYOUT_FILE) \
		--slacks $(HANDOFF_WORK) --constraints $(HANDOFF_CONSTRAINTS)

clean:
	rm -rf $(BUILD)

FORCE:
