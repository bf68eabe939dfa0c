# Power ECO on the kit-update ECO database: clock gates in front of the macro clock pins, timed and
# extracted on the updated kit. The design is the patched copy of the RTL, and the synthesis netlist
# is that copy's, so that the bench, coverage, mutants, gate-level runs and the netlist comparison
# judge the gated function.
include = ["signoff/whistler_lss.limits.toml", "signoff/whistler_lss.power.toml", "signoff/whistler_lss.common.toml"]
name = "whistler_lss_power_eco"
design = "build/whistler_lss_power/design.json"

[files]
synth = "build/whistler_lss_power/synth.v"
odb = "build/whistler_lss_power/final.odb"
gds = "build/whistler_lss_power/final.gds"

# The updated kit, derived by scripts/kit_update.py
[[corner]]
name = "SS"
lib = ["build/whistler_lss/kit_update/lib/*_SS_*.lib"]
rcx = "build/whistler_lss/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/whistler_lss/kit_update/lib/*_TT_*.lib"]
rcx = "build/whistler_lss/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/whistler_lss/kit_update/lib/*_FF_*.lib"]
rcx = "build/whistler_lss/kit_update/rcx_patterns.rules"

# What the ECO must leave as it was. Macro placement is held by scripts/check_floorplan.tcl.
[frozen]
start = "build/whistler_lss_eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the power ECO adds clock gates and repairs on the released block, whose outline, ports and pins are fixed in the chip"

# Power on the workload with the gates in place, against 54.85 mW for the kit-update ECO of
# release 1.1. The 2 mW of each active macro stays in the analysis, gated or not.
[[goal]]
figure = "power_mw"
max = 46.0

# Own checks, each planted with a fault that it must catch
[[fault]]
name = "gate_enable_tied"
build = "openroad -no_init -exit tests/faults/tie_gate_enable.tcl"
command = "make check-macro-gates"
says = "enable tied"
needs = ["build/whistler_lss_power/final.odb"]

[[fault]]
patch = "tests/faults/gate_enable_high.patch"
build = "make power-rtl"
fails = "bench"
