# Whistler-LSS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
TIMING_DRIVEN ?= 1
BUILD ?= build/whistler_lss
CONFIG ?= signoff/whistler_lss.toml

# RTL from design.json once it lists the files, else every unit in rtl/
DESIGN_FILES := $(shell [ -f design.json ] && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_FILES ?= $(if $(DESIGN_FILES),$(DESIGN_FILES),$(wildcard rtl/*.sv))
TOP ?= whistler_lss

export FLOW_BUILD := $(BUILD)
export FLOW_THREADS := $(THREADS)
export FLOW_TIMING_DRIVEN := $(TIMING_DRIVEN)
export RTL_FILES TOP
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -exit
FLOW_COMMON := flow/settings.tcl flow/common.tcl
SDC_FILES := constraints/whistler_lss_flow.sdc constraints/whistler_lss_func_base.sdc

.PHONY: synth floorplan pdn scan_replace place flow-place ci check-floorplan early clean-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan_replace: $(BUILD)/scan.odb
place: $(BUILD)/placed.odb
flow-place: place

redo-%:
	rm -f $(BUILD)/$*.md5
	$(MAKE) $*

# Content stamps
# A stage reruns when the md5 of its inputs changes. The stamp is rewritten only then, so make's
# date check on it follows content and not touches.
define stamp
@mkdir -p $(BUILD)/logs $(BUILD)/reports
@{ md5sum $(filter-out FORCE,$^); echo "$(STAMP_VARIABLES)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis reads the settings only up to the floorplan's, so later stages' settings don't redo it.
$(BUILD)/synth.md5: STAMP_VARIABLES = $(TOP) $(RTL_FILES) $(shell sed '/^\# Floorplan/,$$d' flow/settings.tcl | md5sum)
$(BUILD)/synth.md5: $(RTL_FILES) flow/synth.tcl FORCE
	$(stamp)
$(BUILD)/synth.v: $(BUILD)/synth.md5
	yosys -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl

$(BUILD)/floorplan.md5: $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.md5
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

$(BUILD)/pdn.md5: $(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/pdn.odb: $(BUILD)/pdn.md5
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/pdn.log

$(BUILD)/scan_replace.md5: $(BUILD)/pdn.odb flow/scan_replace.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(BUILD)/scan.odb: $(BUILD)/scan_replace.md5
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(BUILD)/logs/scan_replace.log

$(BUILD)/place.md5: STAMP_VARIABLES = $(THREADS) $(TIMING_DRIVEN)
$(BUILD)/place.md5: $(BUILD)/scan.odb flow/place.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/placed.odb: $(BUILD)/place.md5
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/placed.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

early: $(BUILD)/placed.odb
	signoff run $(CONFIG) --early $(BUILD)/placed.odb

# CI places without timing-driven mode to stay near 20 minutes.
ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants,goals
	$(MAKE) TIMING_DRIVEN=0 flow-place early check-floorplan

clean-flow:
	rm -rf $(BUILD)
