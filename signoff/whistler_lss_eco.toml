# Kit-update ECO on the frozen database, timed and extracted on the updated kit
include = ["signoff/whistler_lss.limits.toml", "signoff/whistler_lss.power.toml", "signoff/whistler_lss.common.toml"]
name = "whistler_lss_eco"
design = "design.json"

[files]
synth = "build/whistler_lss/synth.v"
odb = "build/whistler_lss_eco/final.odb"
gds = "build/whistler_lss_eco/final.gds"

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
start = "build/whistler_lss/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update may change cells and wires only; the block's outline, ports and pins are fixed in the chip"
