kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "core_clk"
period_ns = 9.765625
modes = ["func", "shift", "capture"]

[[timing.clock]]
name = "mac_div"
period_ns = 19.53125
modes = ["func"]

[[timing.clock]]
name = "mac_clk"
period_ns = 19.53125
modes = ["func"]

[[timing.clock]]
name = "dmd_clk"
period_ns = 39.0625
modes = ["func"]

[[timing.clock]]
name = "spi_sclk"
period_ns = 100.0
modes = ["func"]

[[timing.clock]]
name = "scan_g*"
period_ns = 39.0625
modes = ["shift", "capture"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "dmd_data*"
input_ns = [0.0, 8.0]
both_edges = true
against = "pin"
modes = ["func"]

[[timing.port]]
name = "dmd_valid"
input_ns = [0.0, 8.0]
against = "pin"
modes = ["func"]

[[timing.port]]
name = ["mac_data*", "mac_valid", "mac_sop"]
output_ns = [0.0, 9.0]
against = "pin"
modes = ["func"]

[[timing.port]]
name = ["spi_mosi", "spi_csn"]
input_ns = [0.0, 45.0]
against = "pin"
modes = ["func"]

[[timing.port]]
name = "spi_miso"
output_ns = [0.0, 50.0]
against = "pin"
modes = ["func"]

[[goal]]
figure = "bench_drain_words_per_kcycle"
min = 500
