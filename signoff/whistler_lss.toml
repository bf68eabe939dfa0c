include = "signoff/whistler_lss.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/whistler_lss/synth.v"
odb = "build/whistler_lss/final.odb"
gds = "build/whistler_lss/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/whistler_lss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/whistler_lss_shift.sdc"]

# Macros, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/memory_models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/memory_models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/memory_models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/memory_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/memory_models/fakeregfile_128x64.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, so the RTL has the scan ports only"
