kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["take", "slip"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_symbols_per_kcycle"
min = 875

[[goal]]
figure = "die_area_um2"
max = 92100

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.7
max = 3.3
