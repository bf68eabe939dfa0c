include = ["signoff/whistler_lss.limits.toml", "signoff/whistler_lss.power.toml", "signoff/whistler_lss.common.toml"]
design = "design.json"

# CI measures the outline on the stitched database with -D layout=stitched.
[vars]
layout = "final"

[files]
synth = "build/whistler_lss/synth.v"
odb = "build/whistler_lss/$layout.odb"
gds = "build/whistler_lss/final.gds"
