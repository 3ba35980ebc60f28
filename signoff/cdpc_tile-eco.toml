include = ["signoff/cdpc_tile.limits.toml", "signoff/cdpc_tile.bumps.toml"]
name = "cdpc_tile-eco"
design = "$eco/cdpc_tile-eco.json"

# The slip revision's build folder, which make sets as ECO.
[vars]
eco = "build/tile_eco"

[files]
synth = "$eco/synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# FROZEN AGAINST THE BASE
# A metal-only change: the patch is made of the base's spare cells, so every cell keeps its master,
# place and orientation, and the clock tree and the chains keep their sinks and order.
[frozen]
start = "build/tile/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "the slip change is made on the base's spare gates and spare scan flops, which carry their clock leaves and chain places from the base"

# ECO SIZE
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

# POWER
# The sustained workload's busy window, once the stream runs at its full rate.
[power]
workload = "test=workload"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"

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
reason = "scan flops are swapped in after the floorplan and stitched after placement; the slip flops join a chain in the ECO"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.release_second"]
reason = "the core's synchronized reset, passed into the ring domain through u_sync_core_ready so that the ring node knows whether the core can take a request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_bridge.ack_level"]
reason = "request and acknowledge of the four-phase configuration handshake, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frame_op", "u_ring.frame_addr", "u_ring.frame_data"]
reason = "request held stable while the request is high; the bridge captures it under its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.ack_data", "u_bridge.ack_error"]
reason = "response held stable while the acknowledge is high; the ring node captures it under its synchronized acknowledge"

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
lib = { slow = "build/engine/cdpc_engine_slow.lib", typical = "build/engine/cdpc_engine_typical.lib", fast = "build/engine/cdpc_engine_fast.lib" }
