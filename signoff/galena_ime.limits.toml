# Galena-IME sign-off limits
kind = "block"
kit = "asap7"

# ceiling at twice the statement of work's estimate of 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 4.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Channel-estimate stream
[[timing.port]]
name = ["ce_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Residual-covariance stream
[[timing.port]]
name = ["cim_*"]
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

# Result records
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Register ring
[[timing.port]]
name = ["ring_in", "ring_out", "ring_shift", "ring_update", "ring_capture"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Throughput at four lanes
[[goal]]
figure = "bench_vector_interval"
max = 3.0

# Outline fixed at RTL freeze: 246.24 x 164.16 um, 3:2, 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 40422.0
max = 40423.5
