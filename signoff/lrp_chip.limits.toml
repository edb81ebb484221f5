kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = ["CLK"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["TS_CLK"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["SCLK"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["RES_CLK_DIV"]
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["RES_CLK"]
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["CLK"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["RES_CLK_DIV", "RES_CLK"]
modes = ["shift", "capture"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.4]
optional = true

[[timing.port]]
name = ["TS_D*", "TS_VLD"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = ["RES_D*", "RES_VLD"]
modes = ["func"]
output_ns = [1.0, 7.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["SPI_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["*"]
load_ff = 10000

[[goal]]
figure = "bench_pixel_cycles"
max = 14536

[[goal]]
figure = "die_area_um2"
max = 5475600
