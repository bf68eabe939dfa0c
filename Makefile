# Whistler-LSS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
TIMING_DRIVEN ?= 1
BUILD ?= build/whistler_lss
CONFIG ?= signoff/whistler_lss.toml
# --record on a run that moved the main figures, -j to share the machine
SIGNOFF_ARGS ?=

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

.PHONY: synth floorplan pdn scan_replace place flow-place scan_stitch cts global_route route route_repair finish gds views flow \
	ci check-floorplan early check-targets scan-shift xprop precision signoff power-sources power-map power-map-eco power-map-selftest lockstep clean-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan_replace: $(BUILD)/scan.odb
place: $(BUILD)/placed.odb
flow-place: place
scan_stitch: $(BUILD)/stitched.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/grt.odb
route: $(BUILD)/routed.odb
route_repair: $(BUILD)/route_repair.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
flow: gds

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

# Each stage's stamp holds the settings only up to its own section, so later stages' settings don't
# redo it.
settings_before = $(shell sed '/^\# $(1)$$/,$$d' flow/settings.tcl | md5sum | cut -c1-32)

$(BUILD)/synth.md5: STAMP_VARIABLES = $(TOP) $(RTL_FILES) $(shell sed '/^\# Floorplan/,$$d' flow/settings.tcl | md5sum)
$(BUILD)/synth.md5: $(RTL_FILES) flow/synth.tcl FORCE
	$(stamp)
$(BUILD)/synth.v: $(BUILD)/synth.md5
	yosys -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl

$(BUILD)/floorplan.md5: STAMP_VARIABLES = $(call settings_before,Power grid)
$(BUILD)/floorplan.md5: $(BUILD)/synth.v flow/floorplan.tcl flow/common.tcl $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.md5
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

$(BUILD)/pdn.md5: STAMP_VARIABLES = $(call settings_before,Scan)
$(BUILD)/pdn.md5: $(BUILD)/floorplan.odb flow/pdn.tcl flow/common.tcl FORCE
	$(stamp)
$(BUILD)/pdn.odb: $(BUILD)/pdn.md5
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/pdn.log

$(BUILD)/scan_replace.md5: STAMP_VARIABLES = $(call settings_before,Placement)
$(BUILD)/scan_replace.md5: $(BUILD)/pdn.odb flow/scan_replace.tcl flow/common.tcl FORCE
	$(stamp)
$(BUILD)/scan.odb: $(BUILD)/scan_replace.md5
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(BUILD)/logs/scan_replace.log

$(BUILD)/place.md5: STAMP_VARIABLES = $(THREADS) $(TIMING_DRIVEN) $(call settings_before,Clock tree)
$(BUILD)/place.md5: $(BUILD)/scan.odb flow/place.tcl flow/common.tcl $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/placed.odb: $(BUILD)/place.md5
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log

$(BUILD)/scan_stitch.md5: STAMP_VARIABLES = $(call settings_before,Clock tree)
$(BUILD)/scan_stitch.md5: $(BUILD)/placed.odb flow/scan_stitch.tcl flow/common.tcl $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/stitched.odb: $(BUILD)/scan_stitch.md5
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/scan_stitch.log

$(BUILD)/cts.md5: STAMP_VARIABLES = $(THREADS) $(call settings_before,Routing)
$(BUILD)/cts.md5: $(BUILD)/stitched.odb flow/cts.tcl flow/common.tcl $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/cts_tree.odb: $(BUILD)/cts.md5
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log

$(BUILD)/cts_repair.md5: STAMP_VARIABLES = $(THREADS) $(call settings_before,Routing)
$(BUILD)/cts_repair.md5: $(BUILD)/cts_tree.odb flow/cts_repair.tcl flow/common.tcl $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/cts.odb: $(BUILD)/cts_repair.md5
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BUILD)/logs/cts_repair.log

$(BUILD)/global_route.md5: STAMP_VARIABLES = $(THREADS) $(call settings_before,Finishing)
$(BUILD)/global_route.md5: $(BUILD)/cts.odb flow/global_route.tcl flow/common.tcl $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/grt.odb: $(BUILD)/global_route.md5
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/logs/global_route.log

$(BUILD)/detail_route.md5: STAMP_VARIABLES = $(THREADS) $(call settings_before,Finishing)
$(BUILD)/detail_route.md5: $(BUILD)/grt.odb flow/detail_route.tcl flow/common.tcl FORCE
	$(stamp)
$(BUILD)/routed.odb: $(BUILD)/detail_route.md5
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/logs/detail_route.log

$(BUILD)/route_repair.md5: STAMP_VARIABLES = $(THREADS) $(call settings_before,Finishing)
$(BUILD)/route_repair.md5: $(BUILD)/routed.odb flow/route_repair.tcl flow/common.tcl $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/route_repair.odb: $(BUILD)/route_repair.md5
	$(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(BUILD)/logs/route_repair.log

# A target's variables pass to its prerequisites, so the ECO's settings would reach these stamps
# when make eco rebuilds them. Each stamp therefore sets its own.
$(BUILD)/finish.md5: STAMP_VARIABLES = $(THREADS) $(call settings_before,Finishing)
$(BUILD)/finish.md5: $(BUILD)/route_repair.odb flow/finish.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/final.odb: $(BUILD)/finish.md5
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/finish.log

$(BUILD)/gds.md5: STAMP_VARIABLES =
$(BUILD)/gds.md5: $(BUILD)/final.odb flow/gds.tcl flow/settings.tcl FORCE
	$(stamp)
$(BUILD)/final.gds: $(BUILD)/gds.md5
	$(OPENROAD) flow/gds.tcl 2>&1 | tee $(BUILD)/logs/gds.log

# Hand-off views of the power ECO database: GDS, netlist and SPEF from the flow, and Liberty, LEF and
# SDC written here, one session for each corner and one for the shift SDC.
ECO_BUILD := build/whistler_lss_eco
POWER_BUILD := build/whistler_lss_power
VIEWS := $(POWER_BUILD)/views
views: $(POWER_BUILD)/final.gds
	mkdir -p $(VIEWS)
	cp $(POWER_BUILD)/final.gds $(VIEWS)/$(TOP).gds
	cp $(POWER_BUILD)/final.v $(VIEWS)/$(TOP).v
	cp $(POWER_BUILD)/final.spef $(VIEWS)/$(TOP).spef
	cp $(BUILD)/scan_chains.txt $(VIEWS)/scan_chains.txt
	for corner in slow fast; do \
		$(POWER_ENV) VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(POWER_BUILD)/logs/views_$$corner.log || exit 1; \
	done
	$(POWER_ENV) VIEWS_CORNER=slow VIEWS_MODE=shift VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(POWER_BUILD)/logs/views_shift.log

# Bump feed points for the IR-drop check, from the power grid. The committed copy is
# signoff/whistler_lss.power.toml, which sign-off compares with this one.
power-sources: $(BUILD)/pdn.odb
	POWER_TOML=$(BUILD)/whistler_lss.power.toml $(OPENROAD) scripts/power_sources.tcl 2>&1 | tee $(BUILD)/logs/power_sources.log

# Floorplan and scan targets, on the stitched design so that the chains are checked too
check-floorplan: $(BUILD)/stitched.odb
	PLACED_DB=$${PLACED_DB:-$(BUILD)/stitched.odb} $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $${CHECK_LOG:-$(BUILD)/logs/check_floorplan.log}

# On the stitched design, since the scan ports have loads only once the chains exist
early: $(BUILD)/stitched.odb
	signoff run $(CONFIG) --early $(BUILD)/stitched.odb

# Own checks on the routed design
check-targets: $(BUILD)/final.odb
	$(OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(BUILD)/logs/check_targets.log

scan-shift: $(BUILD)/final.odb
	scripts/scan_shift_sim.sh $(BUILD)/final.v 2>&1 | tee $(BUILD)/logs/scan_shift.log

xprop:
	@mkdir -p $(BUILD)/logs
	scripts/xprop_reset.sh 2>&1 | tee $(BUILD)/logs/xprop.log

# Power by bump, from the IR-drop currents of the last whole sign-off run. The map is the block's
# data for the chip's bump and package checks, and fails only when the currents cannot be read.
POWER_MAP_RUN ?= commit $(shell git rev-parse --short HEAD 2>/dev/null)

power-map:
	python3 scripts/power_map.py --ir build/signoff/whistler_lss/ir --out $(BUILD)/power_map.csv --run "$(POWER_MAP_RUN)" 2>&1 | tee $(BUILD)/logs/power_map.log

power-map-eco:
	python3 scripts/power_map.py --ir build/signoff/whistler_lss_eco/ir --out $(ECO_BUILD)/power_map.csv --run "$(POWER_MAP_RUN)" 2>&1 | tee $(ECO_BUILD)/logs/power_map.log

power-map-selftest:
	tests/power_map_selftest.sh

# Lockstep runs of the surviving mutants against the RTL, outside CI (about 20 minutes)
lockstep:
	mkdir -p build/lockstep
	LOCKSTEP_OUT=build/lockstep tests/lockstep/run_survivors.sh 2>&1 | tee build/lockstep/lockstep.log

# Model precision: the strand classes against the exact entry, then the length-to-radius sweep
precision:
	@mkdir -p $(BUILD)/logs
	python3 model/check_precision.py 2>&1 | tee $(BUILD)/logs/precision.log
	python3 model/check_precision.py --aspect 2>&1 | tee $(BUILD)/logs/precision_aspect.log

# Whole sign-off: the frozen design on the stock kit, with the own checks, the kit-update ECO on the
# updated kit, which make -j3 runs side by side with the frozen database's timing on that kit, and
# the power ECO on the kit-update ECO's database. Each check runs even when one before it failed,
# and the target fails if any did.
# The power ECO starts only after the kit-update ECO's sign-off: its detailed route takes about
# 29 GB, and beside that sign-off it ran out of memory on a 47 GB machine (run r27).
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k signoff-frozen signoff-eco || status=1; \
	$(MAKE) --no-print-directory -k signoff-power || status=1; \
	exit $$status

signoff-frozen: $(BUILD)/final.gds power-sources
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory xprop || status=1; \
	$(MAKE) --no-print-directory precision || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	PLACED_DB=$(BUILD)/final.odb $(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory power-map || status=1; \
	exit $$status

signoff-eco: $(ECO_BUILD)/final.gds eco-before
	@status=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	CHECK_DB=$(ECO_BUILD)/final.odb $(MAKE) --no-print-directory check-banned || status=1; \
	PLACED_DB=$(ECO_BUILD)/final.odb $(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-targets-eco || status=1; \
	$(MAKE) --no-print-directory power-map-eco || status=1; \
	exit $$status

# Clock, cell and utilisation targets of the ECO database, timed on the updated kit
check-targets-eco: $(ECO_BUILD)/final.odb
	$(ECO_ENV) TARGETS_FLOORPLAN_DB=$(BUILD)/floorplan.odb $(OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(ECO_BUILD)/logs/check_targets.log

# CI places without timing-driven mode to stay near 20 minutes. The goals check takes the die area
# from the placement check, here on the stitched database.
ci: power-map-selftest
	$(MAKE) TIMING_DRIVEN=0 flow-place scan_stitch early check-floorplan
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage,placement,goals -D layout=stitched

clean-flow:
	rm -rf $(BUILD)

# Kit update
# The late kit release as a derived kit in the build folder: banned cells marked dont_use in the
# Liberty, and M1 to M7 capacitance raised in the layer RC and the extraction rules. The checks
# below read the database as it stands, so they never rerun the flow.
KIT_UPDATE := $(BUILD)/kit_update
ECO_BEFORE := $(BUILD)/eco_before
ECO_KIT ?= updated

.PHONY: kit-update check-banned eco-before

kit-update: $(KIT_UPDATE)/setRC.tcl

$(BUILD)/kit_update.md5: STAMP_VARIABLES = $(FLOW_HOME) $(call settings_before,Cells kept out of synthesis and repair)
$(BUILD)/kit_update.md5: scripts/kit_update.py FORCE
	$(stamp)
$(KIT_UPDATE)/setRC.tcl: $(BUILD)/kit_update.md5
	python3 scripts/kit_update.py --out $(KIT_UPDATE) 2>&1 | tee $(BUILD)/logs/kit_update.log

check-banned: $(KIT_UPDATE)/setRC.tcl
	KIT_UPDATE=$(KIT_UPDATE) $(OPENROAD) scripts/check_banned.tcl 2>&1 | tee $${CHECK_LOG:-$(BUILD)/logs/check_banned.log}

# One session for each mode and corner
eco-before: $(KIT_UPDATE)/setRC.tcl $(BUILD)/final.odb
	mkdir -p $(ECO_BEFORE)
	rm -f $(ECO_BEFORE)/$(ECO_KIT)_*.row
	for mode in func shift; do \
		for corner in SS TT FF; do \
			ECO_KIT=$(ECO_KIT) ECO_MODE=$$mode ECO_CORNER=$$corner KIT_UPDATE=$(KIT_UPDATE) ECO_DIR=$(ECO_BEFORE) \
				$(OPENROAD) scripts/eco_before.tcl 2>&1 | tee $(BUILD)/logs/eco_before_$(ECO_KIT)_$${mode}_$$corner.log || exit 1; \
		done; \
	done
	cat $(ECO_BEFORE)/$(ECO_KIT).txt

# Kit-update ECO
# A copy of the frozen final database goes through route_repair.tcl on the updated kit, which
# replaces the banned cells and repairs, then through finish.tcl and gds.tcl, in a build folder of
# its own. The frozen database itself is never written.
ECO_ENV = FLOW_BUILD=$(ECO_BUILD) FLOW_KIT=$(KIT_UPDATE)
ECO_CONFIG ?= signoff/whistler_lss_eco.toml

.PHONY: eco signoff-frozen signoff-eco check-targets-eco

eco: $(ECO_BUILD)/final.gds

# The stage swaps the banned cells, repairs on global routes and routes every signal net again.
$(ECO_BUILD)/route_repair.md5: STAMP_VARIABLES = $(THREADS) $(call settings_before,Finishing)
$(ECO_BUILD)/route_repair.md5: $(BUILD)/final.odb $(KIT_UPDATE)/setRC.tcl flow/route_repair.tcl flow/kit_swaps.tcl flow/common.tcl $(SDC_FILES) FORCE
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(stamp)
$(ECO_BUILD)/route_repair.odb: $(ECO_BUILD)/route_repair.md5
	$(ECO_ENV) ROUTE_REPAIR_DB=$(BUILD)/final.odb $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(ECO_BUILD)/logs/route_repair.log

# The route fix repairs what the extraction of that routing still shows, on the sign-off's own
# figures, and routes only what it changes.
$(ECO_BUILD)/route_fix.md5: STAMP_VARIABLES = $(THREADS) $(call settings_before,Finishing)
$(ECO_BUILD)/route_fix.md5: $(ECO_BUILD)/route_repair.odb flow/route_fix.tcl flow/common.tcl $(SDC_FILES) FORCE
	$(stamp)
$(ECO_BUILD)/route_fix.odb: $(ECO_BUILD)/route_fix.md5
	$(ECO_ENV) $(OPENROAD) flow/route_fix.tcl 2>&1 | tee $(ECO_BUILD)/logs/route_fix.log

$(ECO_BUILD)/finish.md5: STAMP_VARIABLES = $(THREADS) $(call settings_before,Finishing)
$(ECO_BUILD)/finish.md5: $(ECO_BUILD)/route_fix.odb flow/finish.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/finish.md5
	$(ECO_ENV) FINISH_DB=$(ECO_BUILD)/route_fix.odb $(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_BUILD)/logs/finish.log

$(ECO_BUILD)/gds.md5: STAMP_VARIABLES =
$(ECO_BUILD)/gds.md5: $(ECO_BUILD)/final.odb flow/gds.tcl flow/settings.tcl FORCE
	$(stamp)
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.md5
	$(ECO_ENV) $(OPENROAD) flow/gds.tcl 2>&1 | tee $(ECO_BUILD)/logs/gds.log

# Power ECO
# Clock gates in front of the macro clock pins, as a functional ECO on the kit-update ECO's final
# database. The RTL change is eco/power/macro_clock_gates.patch, applied to a copy of rtl/ in the
# build folder, so that rtl/ stays the frozen design's. The copy's synthesis is the netlist that the
# ECO's sign-off compares with its final one.
POWER_RTL := $(POWER_BUILD)/rtl
POWER_PATCH := eco/power/macro_clock_gates.patch
POWER_DESIGN := $(POWER_BUILD)/design.json
POWER_RTL_FILES := $(patsubst rtl/%,$(POWER_RTL)/%,$(RTL_FILES)) $(POWER_RTL)/lss_macro_clock_gate.sv
POWER_ENV = FLOW_BUILD=$(POWER_BUILD) FLOW_KIT=$(KIT_UPDATE)
POWER_CONFIG ?= signoff/whistler_lss_power_eco.toml

.PHONY: power-rtl power-synth power-eco signoff-power check-targets-power check-macro-gates power-map-power xprop-power scan-shift-power

power-rtl: $(POWER_DESIGN)
power-synth: $(POWER_BUILD)/synth.v
power-eco: $(POWER_BUILD)/final.gds

$(POWER_BUILD)/rtl.md5: STAMP_VARIABLES =
$(POWER_BUILD)/rtl.md5: $(RTL_FILES) $(wildcard rtl/memory_models/*.v) $(POWER_PATCH) design.json scripts/patched_design.py FORCE
	@mkdir -p $(POWER_BUILD)/logs $(POWER_BUILD)/reports
	$(stamp)
$(POWER_DESIGN): $(POWER_BUILD)/rtl.md5
	rm -rf $(POWER_RTL)
	cp -r rtl $(POWER_RTL)
	patch -d $(POWER_BUILD) -p1 -s --no-backup-if-mismatch < $(POWER_PATCH)
	python3 scripts/patched_design.py --rtl $(POWER_RTL) --out $@
$(POWER_RTL_FILES): $(POWER_DESIGN) ;

$(POWER_BUILD)/synth.md5: STAMP_VARIABLES = $(TOP) $(POWER_RTL_FILES) $(shell sed '/^\# Floorplan/,$$d' flow/settings.tcl | md5sum)
$(POWER_BUILD)/synth.md5: $(POWER_RTL_FILES) flow/synth.tcl FORCE
	$(stamp)
$(POWER_BUILD)/synth.v: $(POWER_BUILD)/synth.md5
	FLOW_BUILD=$(POWER_BUILD) RTL_FILES="$(POWER_RTL_FILES)" yosys -q -l $(POWER_BUILD)/logs/synth.log -c flow/synth.tcl

# The stage adds the gates, places only them, routes what they touch and reports the timing on the
# updated kit's extraction.
$(POWER_BUILD)/power_eco.md5: STAMP_VARIABLES = $(THREADS) $(call settings_before,Finishing)
$(POWER_BUILD)/power_eco.md5: $(ECO_BUILD)/final.odb $(POWER_BUILD)/synth.v $(KIT_UPDATE)/setRC.tcl flow/power_eco.tcl flow/common.tcl $(SDC_FILES) FORCE
	@mkdir -p $(POWER_BUILD)/logs $(POWER_BUILD)/reports
	$(stamp)
$(POWER_BUILD)/power_eco.odb: $(POWER_BUILD)/power_eco.md5
	$(POWER_ENV) POWER_ECO_DB=$(ECO_BUILD)/final.odb $(OPENROAD) flow/power_eco.tcl 2>&1 | tee $(POWER_BUILD)/logs/power_eco.log

# Macro clock gates on the power ECO database: gate, enable and test enable of each macro clock pin
check-macro-gates:
	CHECK_DB=$${CHECK_DB:-build/whistler_lss_power/final.odb} openroad -no_init -exit scripts/check_macro_gates.tcl 2>&1 | tee $${CHECK_LOG:-/dev/null}

$(POWER_BUILD)/finish.md5: STAMP_VARIABLES = $(THREADS) $(call settings_before,Finishing)
$(POWER_BUILD)/finish.md5: $(POWER_BUILD)/power_eco.odb flow/finish.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(POWER_BUILD)/final.odb: $(POWER_BUILD)/finish.md5
	$(POWER_ENV) FINISH_DB=$(POWER_BUILD)/power_eco.odb $(OPENROAD) flow/finish.tcl 2>&1 | tee $(POWER_BUILD)/logs/finish.log

$(POWER_BUILD)/gds.md5: STAMP_VARIABLES =
$(POWER_BUILD)/gds.md5: $(POWER_BUILD)/final.odb flow/gds.tcl flow/settings.tcl FORCE
	$(stamp)
$(POWER_BUILD)/final.gds: $(POWER_BUILD)/gds.md5
	$(POWER_ENV) $(OPENROAD) flow/gds.tcl 2>&1 | tee $(POWER_BUILD)/logs/gds.log

# Sign-off of the power ECO with the own checks on its database and on the patched RTL
signoff-power: views $(POWER_BUILD)/synth.v
	@status=0; \
	signoff run $(POWER_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	CHECK_DB=$(POWER_BUILD)/final.odb CHECK_LOG=$(POWER_BUILD)/logs/check_banned.log $(MAKE) --no-print-directory check-banned || status=1; \
	PLACED_DB=$(POWER_BUILD)/final.odb CHECK_LOG=$(POWER_BUILD)/logs/check_floorplan.log $(MAKE) --no-print-directory check-floorplan || status=1; \
	CHECK_LOG=$(POWER_BUILD)/logs/check_macro_gates.log $(MAKE) --no-print-directory check-macro-gates || status=1; \
	$(MAKE) --no-print-directory check-targets-power || status=1; \
	$(MAKE) --no-print-directory xprop-power || status=1; \
	$(MAKE) --no-print-directory scan-shift-power || status=1; \
	$(MAKE) --no-print-directory power-map-power || status=1; \
	exit $$status

check-targets-power: $(POWER_BUILD)/final.odb
	$(POWER_ENV) TARGETS_FLOORPLAN_DB=$(BUILD)/floorplan.odb $(OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(POWER_BUILD)/logs/check_targets.log

xprop-power: $(POWER_DESIGN)
	XPROP_DESIGN=$(POWER_DESIGN) XPROP_OUT=$(POWER_BUILD)/xprop scripts/xprop_reset.sh 2>&1 | tee $(POWER_BUILD)/logs/xprop.log

scan-shift-power: $(POWER_BUILD)/final.odb
	scripts/scan_shift_sim.sh $(POWER_BUILD)/final.v $(BUILD)/scan_chains.txt 2>&1 | tee $(POWER_BUILD)/logs/scan_shift.log

power-map-power:
	python3 scripts/power_map.py --ir build/signoff/whistler_lss_power_eco/ir --out $(POWER_BUILD)/power_map.csv --run "$(POWER_MAP_RUN)" 2>&1 | tee $(POWER_BUILD)/logs/power_map.log
