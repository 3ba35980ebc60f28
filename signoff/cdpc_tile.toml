include = "signoff/cdpc_tile.limits.toml"
design = "designs/cdpc_tile.json"

[files]
synth = "build/tile/synth.v"
odb = "build/tile/stitch.odb"

# MODES
# One SDC serves both modes; SIGNOFF_MODE selects the periods and the case analysis of scan_en and test_mode.
[[mode]]
name = "func"
sdc = ["flow/cdpc_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cdpc_tile.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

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
lib = { slow = "build/engine/cdpc_engine_slow.lib", typical = "build/engine/cdpc_engine_typical.lib", fast = "build/engine/cdpc_engine_fast.lib" }
