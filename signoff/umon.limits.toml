# Bussum-UMON sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeregfile_128x64 = 1.5

# Clocks: functional and BIST modes at speed; scan shift and scan capture
# (stuck-at, test_mode high, scan_en low) at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# Sample ports, west edge
[[timing.port]]
name = "smp*"
modes = ["func", "bist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Way masks, east edge
[[timing.port]]
name = "way_mask*"
modes = ["func", "bist"]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite, south edge, 1.0 ns of the 2.5 ns register clock outside
[[timing.port]]
name = "axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Test pins, south edge, 40% of the period outside
[[timing.port]]
name = "scan_*"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_*"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bist_*"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput, latency and BIST run length, from the testbench's FIGURE lines
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.99

[[goal]]
figure = "bench_single_class_samples_per_cycle"
min = 0.495

[[goal]]
figure = "bench_sample_to_count_cycles"
max = 10

[[goal]]
figure = "bench_bist_cycles"
max = 20000

# Outline, frozen at RTL freeze: 313.20 x 211.68 um die as floorplanned for
# 52% starting utilization, about 3:2 wide east-west
[[goal]]
figure = "die_area_um2"
min = 66290
max = 66310
