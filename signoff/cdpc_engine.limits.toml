kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 2.0, fakeram7_128x64 = 2.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 15100

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.95
max = 1.05
