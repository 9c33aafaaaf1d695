# ics_canceller: the partition, hardened once and placed four times
include = "signoff/ics_canceller.limits.toml"
design = "designs/ics_canceller.json"

# clk_bb is the top's divide-by-4 of clk_mac and keeps its phase.
related_clocks = [["clk_mac", "clk_bb"]]

# The bench tests the partition where it stands in the top, whose delay lines
# hold the SRAMs.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[files]
synth = "build/ics_canceller/synth.v"
def = "build/ics_canceller/layout/final.def"
gds = "build/ics_canceller/layout/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ics_canceller.sdc"]
vars = { HOLD_TEST_INPUTS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/ics_canceller_shift.sdc"]

# scan_en is free in this mode and timed on clk_test
[[mode]]
name = "capture"
sdc = ["constraints/ics_canceller_capture.sdc"]

# port budgets, from the partition's share of each period
[[timing.port]]
name = ["frame_start", "ref_parity", "ref_a_data", "ref_b_data", "rst_mac_n"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["rx_data", "rx_valid", "ring_apply", "rst_bb_n", "rst_ring_bb_n"]
modes = ["func"]
input_ns = [0.0, 16.276]

[[timing.port]]
name = ["res_data", "res_valid", "fwd_data", "fwd_valid"]
modes = ["func"]
output_ns = [0.0, 16.276]

[[timing.port]]
name = ["ring_capture", "ring_shift", "ring_update"]
modes = ["func"]
input_ns = [0.0, 25.0]

# ring_out leaves on the falling edge and ring_in is sampled on the rising one,
# so the ring data has half a period, shared equally. rst_ring_n also clears
# the falling-edge registers.
[[timing.port]]
name = ["ring_in", "rst_ring_n"]
modes = ["func"]
input_ns = [0.0, 12.5]

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 12.5]

# scan ports in the functional mode, where the chains still reach them
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["*coef_saturated*", "*residual_saturated*"]
reason = "sticky datapath status carried into clk_ring by a two-register synchronizer per bit; the functional reset clears the bits at any time, which the synchronizer takes as any other change"

# The shadows' load enable comes from the ring_apply port, which the top makes
# from its request synchronizer, so the partition alone has no synchronizer to
# qualify them with. The ring bench runs cover the handshake.
[[crossing]]
scheme = "other"
from = ["u_ring.control_update*", "u_ring.step_update*", "u_ring.leak_update*"]
reason = "update registers change only on an update that the top accepts while no handshake is busy, and at the first clk_ring edge after a ring reset's release, at least 250 ns after its assertion; the shadows load them only on ring_apply, raised after the top's request synchronizer has settled, at most two clk_bb cycles later, and a ring reset does not clear it"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in during layout, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, open while the launching register's clock is low; they feed only scan inputs"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's scan interface carries test_mode, but its clock multiplexers and reset bypass are at the top, so inside only the coefficient banks' assertions read it, and synthesis removes them"

# Release 2.0, power recovery: the partition's power on the workload run at
# most 8% below release 1.2's 13.26 mW, and functional setup at the slow
# corner at or above the specification's floor (release 1.0's +1.764 ns less
# 0.05 ns).
[[goal]]
figure = "power_mw"
max = 12.2

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 1.714
