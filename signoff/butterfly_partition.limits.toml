kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR, at full rate on both ports
[power]
macro_mw = { fakeregfile_64x64 = 2.0, fakeregfile_128x64 = 2.6 }

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline: 1:1.5 at 52% utilization of the frozen netlist's cells and macros
[[goal]]
figure = "die_area_um2"
min = 5900
max = 6031
