# elm_slice: the specification's limits for the hardened slice
kind = "block"
kit = "asap7"
cells = 42000

[timing]
max_slew_ns = 0.090

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 6.0
fakeram_256x64 = 4.0

# Outline at RTL freeze: 52% starting utilization at 1.2:1
[[goal]]
figure = "die_area_um2"
max = 10860
