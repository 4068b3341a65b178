kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
ir_drop_pct = 1.5

[power]
mode = "func"
corner = "typ_1p20V_25C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.9

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_block_cycles"
max = 640

[[goal]]
figure = "die_area_um2"
max = 1038000

[[goal]]
figure = "power_mw"
max = 12.68
