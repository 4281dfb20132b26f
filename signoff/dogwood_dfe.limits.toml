kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.40

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "capture"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# functional interfaces
[[timing.port]]
name = ["bins_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["butterfly_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["freq_error_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = ["samples_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.765]

[[timing.port]]
name = ["time_error_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.765]

[[timing.port]]
name = ["symbols_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.470]

# functional interfaces during scan shift
[[timing.port]]
name = ["bins_*", "s_axi_*", "butterfly_*", "freq_error_*", "samples_*", "time_error_*", "symbols_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# test ports
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "capture", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# throughput, latency and memory test
[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.0

[[goal]]
figure = "symbol_rate_gbd"
value = "bench_symbols_per_cycle / period_ns"
min = 1.7

[[goal]]
figure = "bench_butterfly_latency_cycles"
max = 9

[[goal]]
figure = "bench_bist_macros_passed"
min = 48

# outline: two rows of four partitions, channels at most 12 um, die width set by the bump array
[[goal]]
figure = "die_area_um2"
max = 94803
