# Carnation-CP build
#
#   make synth      synthesized netlist
#   make place      everything through detailed placement and its reports
#
# Each stage keeps a signature of its inputs' content in $(BUILD)/STAGE.sig and
# runs again only when that signature changes.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

TOP := carnation_cp
BUILD ?= build/$(TOP)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL := rtl/cp_pkg.sv $(filter-out rtl/cp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/func.sdc
MACROS := fakeram_256x64 fakeregfile_128x64 fakeram7_256x32

include tools/flow.mk
-include tools/bench.mk

STAGES := floorplan pdn scan_swap place_global scan_stitch place_detail
SETTINGS := flow/settings.tcl $(wildcard flow/supplies.tcl flow/*.py)

.PHONY: all synth synth_units place report clean $(STAGES) FORCE
all: place
synth: $(BUILD)/synth.v
place: $(BUILD)/report.done
report: $(BUILD)/report.done
$(foreach stage,$(STAGES),$(eval $(stage): $(BUILD)/$(stage).odb))

# Signatures
# $(call signature,STAGE,FILES) hashes the files and the tool versions, and
# touches the signature only when the hash differs from the last one.
define signature
	@mkdir -p $(BUILD)
	@{ sha256sum $(2); echo "$(TOOL_VERSIONS) $(THREADS)"; } | sha256sum > $(BUILD)/$(1).sig.new
	@cmp -s $(BUILD)/$(1).sig.new $(BUILD)/$(1).sig && rm $(BUILD)/$(1).sig.new || mv $(BUILD)/$(1).sig.new $(BUILD)/$(1).sig
endef

# $(call run_layout,STAGE,VARIABLES) runs flow/STAGE.tcl with its log
define run_layout
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): $(LOGS)/$(1).log"
	@env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=$(TOP) MACROS="$(MACROS)" \
		STAGE_SDC=$(SDC_FUNC) STAGE_REPORTS=$(REPORTS) STAGE_OUT=$(BUILD)/$(1).part.odb $(2) \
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
$(BUILD)/synth.sig: FORCE
	$(call signature,synth,$(RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/flow.mk)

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

# Floorplan and power grid
$(BUILD)/floorplan.sig: $(BUILD)/synth.v FORCE
	$(call signature,floorplan,$< $(SDC_FUNC) flow/floorplan.tcl $(SETTINGS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sig
	$(call layout,floorplan,STAGE_IN_NETLIST=$(BUILD)/synth.v STAGE_IN_SDC=$(SDC_FUNC))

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

$(BUILD)/place_detail.sig: $(BUILD)/scan_stitch.odb FORCE
	$(call signature,place_detail,$< $(SDC_FUNC) flow/place_detail.tcl $(SETTINGS))

$(BUILD)/place_detail.odb: $(BUILD)/place_detail.sig
	$(call layout,place_detail,STAGE_IN=$(BUILD)/scan_stitch.odb STAGE_OUT_DEF=$(BUILD)/place_detail.def)

$(BUILD)/report.sig: $(BUILD)/place_detail.odb FORCE
	$(call signature,report,$< $(SDC_FUNC) constraints/shift.sdc constraints/off.sdc flow/report.tcl $(SETTINGS))

# One session for each mode, each with its own constraints as written
$(BUILD)/report.done: $(BUILD)/report.sig
	$(call run_layout,report,STAGE_IN=$(BUILD)/place_detail.odb REPORT_MODE=func STAGE_SDC=constraints/func.sdc)
	@mv $(LOGS)/report.log $(LOGS)/report_func.log
	$(call run_layout,report,STAGE_IN=$(BUILD)/place_detail.odb REPORT_MODE=shift STAGE_SDC=constraints/shift.sdc)
	@mv $(LOGS)/report.log $(LOGS)/report_shift.log
	$(call run_layout,report,STAGE_IN=$(BUILD)/place_detail.odb REPORT_MODE=off STAGE_SDC=constraints/off.sdc)
	@mv $(LOGS)/report.log $(LOGS)/report_off.log
	@cat $(REPORTS)/{func,shift,off}_summary.txt | tee $(REPORTS)/summary.txt
	@cp $< $@

clean:
	rm -rf $(BUILD)

FORCE:
