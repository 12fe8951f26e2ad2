kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power estimates: the specification's 2.5 and 1.0 mW at 1.25 GHz, scaled by 1.40/1.25
# for the access rate of the 1.4 GHz grade
[power]
macro_mw = { fakeregfile_128x64 = 2.8, fakeregfile_64x64 = 1.12 }

# Shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Fast clocks, the 1.4 GHz grade (714 ps)
[[timing.clock]]
name = "clk_adc"
modes = ["func", "shift", "capture"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "clk_dsp"
modes = ["func", "shift", "capture"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.024]

# Register port clock
[[timing.clock]]
name = "clk_cfg"
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

# West data input
[[timing.port]]
name = "adc_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# East data output
[[timing.port]]
name = "dsp_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Register port
[[timing.port]]
name = "cfg_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency from the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 16

[[goal]]
figure = "bench_latency_max_cycles"
max = 392

[[goal]]
figure = "bench_latency_spread_cycles"
max = 1

# Outline at the starting utilization, from the frozen RTL
[[goal]]
figure = "die_area_um2"
max = 24300
