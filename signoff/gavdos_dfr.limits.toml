kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

# signal wires stay on Metal1 to Metal5 (goal below); the ports sit on the bond pads
[routing]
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

# dmd_valid changes in the same window as the data after either edge and is captured at the rising edge
[[timing.port]]
name = "dmd_valid"
input_ns = [0.0, 8.0]
both_edges = true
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

[[goal]]
figure = "signal_wire_above_metal5_um"
value = "wire_length_TopMetal1_um + wire_length_TopMetal2_um"
max = 0

# outline at 52% utilization: 0.730 mm2 of cells and 3.167 mm2 of SRAM over the core,
# plus the 350 um pad ring on each side
[[goal]]
figure = "die_area_um2"
max = 11830000
