# Pauraque-SDVMux, the specification's limits for the derivative sdvmux32: the block built with
# CHANNELS = 32, eight QAM channels on each egress lane, on an outline of its own.
# Corners are the kit's defaults: slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C.

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 30,000 cells at the planned 32 channels; synthesis settings alone move the count by half,
# so the ceiling is twice that.
cells = 60000

[limits]
# 2% of the supply at 1.25 times the functional peak. Static drop is linear in current, so that is 1.6% at the peak itself.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
# The targets are stated at the slow corner.
corner = "slow_1p08V_125C"

# CLOCKS
# Setup uncertainty is 3% of each period; hold uncertainty is 50 ps.

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# PORTS
# The modulators sit across the die behind an unregistered repeater channel.

[[timing.port]]
name = ["egress*_tdata", "egress*_tdest", "egress*_tlast", "egress*_tvalid"]
modes = ["func"]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["egress*_tready"]
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["ingress*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["session_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Tester timing: 40% of the period of the clock that a test port is timed against, each way.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# GOALS

# First word in to first word out, in the bench's directed run without contention.
[[goal]]
figure = "bench_latency_cycles"
max = 14

# One packet a lane every 47 cycles: the worst lane's cycles per accepted packet in the sustained run.
[[goal]]
figure = "bench_ingress_cycles_per_packet"
max = 47.0
