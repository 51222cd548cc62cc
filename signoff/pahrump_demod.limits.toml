# Pahrump-DEMOD sign-off limits, from the specification's targets

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ADC back end, west
[[timing.port]]
name = "adc_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

# Output stream to the framer, east
[[timing.port]]
name = "m_axis_*"
modes = ["func", "shift"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Configuration ring, south
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports, south, half of the period in every mode
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks and resets
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# One bin per cycle at K = 1 over 2,048 bins
[[goal]]
figure = "bench_bins_per_cycle"
min = 1.0

# Fixed latency, identical for every bin and K
[[goal]]
figure = "bench_latency_cycles"
max = 23

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Die outline that the 54% starting utilization gave at RTL freeze
# (2139.84 x 1345.68 um)
[[goal]]
figure = "die_area_um2"
max = 2879540
