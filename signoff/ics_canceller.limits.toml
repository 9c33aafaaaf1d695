# ics_canceller: the specification's limits for the partition, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                      # twice the 18,000 estimate for one partition

[limits]
ir_drop_pct = 1.5                  # the partition's share of the 3% static drop; the top holds the other 1.5%

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

# functional mode
[[timing.clock]]
name = "clk_mac"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_bb"
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift and capture modes
[[timing.clock]]
name = "clk_test"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# partition outline at 58% utilization, at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 570000
