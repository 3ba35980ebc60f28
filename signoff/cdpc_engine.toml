include = "signoff/cdpc_engine.limits.toml"
design = "designs/cdpc_engine.json"

[files]
synth = "build/engine/1_synth.v"
odb = "build/engine/6_final.odb"
gds = "build/engine/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]
