# The four-lane derivative: the same requirements as cire at LANES = 4. Its planned size is
# twice the estimate of about 70,000 instances (four lanes take over a third off 105,000).
# The outline follows from its first synthesis and is fixed at its RTL freeze.
kind = "block"
kit = "ihp-sg13g2"
cells = 140000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# PORTS
[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["img_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "event_lane_cycles"
value = "bench_event_cycles * bench_lanes"
max = 8192

# RICHARDSON-LUCY PASS
# One tap per lane and cycle: about 116,000 cycles at 8 lanes for K = 15, with 1% over.
[[goal]]
figure = "pass_lane_cycles"
value = "bench_pass_cycles * bench_lanes"
max = 937280

# OUTLINE
# Fixed at RTL freeze: 2,739.36 x 1,965.60 um from the first synthesis at 61% starting
# utilization and 1.4:1, the height 1,170 reserved Metal5 pitches. The band allows a site
# of width either way and no change of height.
[[goal]]
figure = "die_area_um2"
min = 5383000
max = 5386000
