kind = "block"
kit = "ihp-sg13g2"
cells = 28000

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
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 0.9

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["adc*"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["fmt_*", "rw_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_block_cycles"
max = 640

[[goal]]
figure = "bench_max_verify_latency"
max = 50

[[goal]]
figure = "die_area_um2"
max = 5650000

[[goal]]
figure = "power_mw"
max = 71.43
