# Arrowhead-ROD port partition (eight copies of one netlist)
kind = "block"
kit  = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 1.0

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
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---- outline at RTL freeze: 54% utilization when placed (77.328 x 175.230 um) ----
[[goal]]
figure = "die_area_um2"
max = 13560
