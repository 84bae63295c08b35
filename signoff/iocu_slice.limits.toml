# Coherence slice, hardened and placed four times.
kind = "block"
kit = "asap7"
cells = 132000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_64x256 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline at 52% utilization (cells, taps and memories over the core, routed), from the frozen netlist.
[[goal]]
figure = "die_area_um2"
min = 38000.0
max = 39600.0
