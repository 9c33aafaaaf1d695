# ics_top_sp: the specification's limits for the top level with single-port delay-line SRAMs
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # top level's own cells, partitions and SRAMs aside: twice the 15,000 estimate

[limits]
ir_drop_pct = 1.5                  # the top's share of the 3% static drop; the partition holds the other 1.5%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# functional mode
[[timing.clock]]
name = "clk_mac"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_conv"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.5]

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

# converter and ring ports
[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [1.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dac*"
modes = ["func"]
output_ns = [1.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput and latency from the bench
[[goal]]
figure = "bench_cycles_per_sample"
max = 16

[[goal]]
figure = "bench_fixed_latency_ns"
max = 2500

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# die outline: the base's width, the height that the single-port SRAM rows and the channels need
[[goal]]
figure = "die_area_um2"
max = 4800000
