include = "signoff/cdpc_tile.limits.toml"
design = "designs/cdpc_tile.json"

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/6_final.gds"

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

[[macro]]
name = "cdpc_engine"
lef = "build/engine/cdpc_engine.lef"
gds = "build/engine/6_final.gds"
lib = { slow = "build/engine/cdpc_engine_slow.lib", fast = "build/engine/cdpc_engine_fast.lib" }
