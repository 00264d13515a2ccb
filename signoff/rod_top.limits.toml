# Arrowhead-ROD top level
kind = "block"
kit  = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128     = 1.5
macro_mw.fakeram7_256x32     = 0.4
macro_mw.fakeregfile_128x64  = 0.8

# ---- clocks, functional mode ----
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 3.11876
uncertainty_ns = [0.008, 0.0936]

[[timing.clock]]
name = ["ttc_clk"]
modes = ["func"]
period_ns = 24.9501
uncertainty_ns = [0.008, 0.7486]

[[timing.clock]]
name = ["ro_clk"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# ---- clocks, scan shift: every clock pin at 100 MHz, in phase ----
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# ---- port budgets, functional mode ----
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.15, 1.40]

[[timing.port]]
name = ["ttc_*"]
modes = ["func"]
input_ns = [1.0, 12.0]

[[timing.port]]
name = ["ro_*"]
modes = ["func"]
input_ns  = [0.0, 1.28]
output_ns = [0.0, 1.28]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.0]

# ---- port budgets, scan shift ----
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ---- drive and load, every port and mode ----
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---- throughput: readout words per core cycle, sustained workload ----
[[goal]]
figure = "bench_readout_words_per_cycle"
min = 0.78

# ---- outline at RTL freeze: ports at 54% and band at 52% when placed (341.712 x 458.460 um) ----
[[goal]]
figure = "die_area_um2"
max = 156700
