include = ["signoff/whistler_lss.limits.toml", "signoff/whistler_lss.power.toml", "signoff/whistler_lss.common.toml"]
design = "design.json"

# CI measures the outline on the stitched database with -D layout=stitched.
[vars]
layout = "final"

[files]
synth = "build/whistler_lss/synth.v"
odb = "build/whistler_lss/$layout.odb"
gds = "build/whistler_lss/final.gds"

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
