kind = "block"
kit = "asap7"

# planned size is about 50,000 cells before scan; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# macro power at full write rate
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.0

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# capture and command-address buses, west edge
[[timing.port]]
name = ["cap*", "ca*"]
modes = ["func"]
input_ns = [0.0, 0.330]

# timestamp, north edge
[[timing.port]]
name = ["ts_*"]
modes = ["func"]
input_ns = [0.0, 0.420]

# cross-trigger, north edge
[[timing.port]]
name = ["xtrig_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# apb, east edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports in either mode, and every port in shift mode
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# neighbours' drivers and loads
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_throughput_gbps"
min = 546.0

# outline fixed at RTL freeze from a starting utilization of 52% at 2:1:
# die 362.88 x 183.60 um
[[goal]]
figure = "die_area_um2"
max = 66625.0
