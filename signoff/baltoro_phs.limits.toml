# Baltoro-PHS, one 400G-port scheduler, flat block on ASAP7
kind = "block"
kit = "asap7"

# Planned 48,000 placed cells; the ceiling is twice that
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram7_64x256 = 4.0

[timing]
max_delay_ns = 1.2

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.2
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# Descriptor input, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Completion port and dispatch output, south edge
[[timing.port]]
name = ["cmp_*", "dsp_*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.66]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# APB4 target, north edge of the west arm
[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks and resets
[[timing.port]]
name = ["clk", "apb_clk", "rst_n", "apb_rst_n"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Test pins in the functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan shift at 100 MHz, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput of the sustained workload and latency of an uncontended payload
[[goal]]
figure = "bench_dispatch_gbps"
min = 400.0

[[goal]]
figure = "bench_dispatch_latency_cycles"
max = 8.0

# Outline fixed at RTL freeze: bounding box of the L, 188.352 by 134.460 um
[[goal]]
figure = "die_area_um2"
max = 25326.0
