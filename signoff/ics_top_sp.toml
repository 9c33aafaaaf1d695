# ics_top_sp: the single-port configuration of the top level, the four partitions as hardened blocks
include = "signoff/ics_top_sp.limits.toml"
design = "designs/ics_top_sp.json"

[files]
synth = "build/ics_top_sp/synth.v"
def = "build/ics_top_sp/layout/final.def"
gds = "build/ics_top_sp/layout/final.gds"

# macros
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "ics_canceller"
lef = "build/ics_canceller/layout/ics_canceller.lef"
gds = "build/ics_canceller/layout/final.gds"
lib = { slow = "build/ics_canceller/layout/ics_canceller_slow.lib", typical = "build/ics_canceller/layout/ics_canceller_typ.lib", fast = "build/ics_canceller/layout/ics_canceller_fast.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/ics_top.sdc"]
vars = { HOLD_TEST_INPUTS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/ics_top_shift.sdc"]

# scan_en is free in this mode and timed on clk_test
[[mode]]
name = "capture"
sdc = ["constraints/ics_top_capture.sdc"]

# forwarded converter clocks, which capture the DAC ports
[[timing.clock]]
name = ["clk_adc", "clk_dac"]
modes = ["func"]
uncertainty_ns = [0.05, 0.5]

# scan inputs in the functional mode, the top's share of a clk_mac period
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 4.0]

# scan, reset and clock ports
[[timing.port]]
name = ["*"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# crossings
# Reset-domain crossings inside one clock (clock gates opened by the reset of
# their own registers, the delay-line SRAMs' inputs) are listed with their
# reasons by the project's reset-crossing check, tests/cases/reset_crossings.toml.
# rst_n enters clk_mac through frame_sync1 and frame_sync2, which have no
# reset, and clears mac_release_q, which loads frame_sync1. frame_sync1 thus
# feeds two second stages, so this entry comes before the reset scheme.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset_control.frame_sync1*", "u_reset_control.mac_release_q*"]
modes = ["func"]
reason = "outside pin: frame_sync1 and frame_sync2 give frame_reset_n, asserted and released synchronously for the frame counter and the dividers; mac_release_q, cleared by rst_n at once, loads frame_sync1, so rst_mac_n is released at the same edge as frame_reset_n; both second stages load frame_sync1 after a whole clk_mac period to settle"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
modes = ["func"]
reason = "outside pin, released by the reset synchronizers in clk_ring and clk_bb"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers in shift and capture, and holds frame_reset_n inactive; the raw resets reach only the synchronizers' clear pins and frame_sync1"

# Stitching joins registers of any tree to the partitions' scan inputs. In
# the functional mode scan_en holds every such link off, and shift, their only
# use, runs on clk_test alone. The partitions' chains end on clk_mac registers,
# so their scan outputs reach the ports in the port budget's own clock. The
# entry comes before the synchronisers, since the first entry that matches
# takes a crossing, and a synchroniser's source pattern can name the last
# register before a partition's scan input (*aligned* also names the ADC
# interfaces' aligned_sample registers).
[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_canceller*.scan_in"]
modes = ["func"]
reason = "scan links into the partitions, which only the shift mode uses"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_handshake.request*", "u_ring_handshake.acknowledge*"]
reason = "settings handshake: the request toggle into clk_bb and the acknowledge back into clk_ring, each through a two-register synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*valid_gap*", "*aligned*"]
reason = "sticky path status carried into clk_ring by a two-register synchronizer per bit; the functional reset clears the bits at any time, which the synchronizer takes as any other change"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.d_update*", "u_ring_head.f_update*"]
reason = "D and F update registers change only on an update accepted while the handshake is idle, and at the first clk_ring edge after a ring reset's release, the edge at which the request toggles; clk_bb copies them only on the request that the request synchronizer delivers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_handshake.refused_bb*"]
reason = "the range check's result is stable in clk_bb before the acknowledge toggles, and clk_ring loads it only on the acknowledge that its synchronizer delivers"

# scan
[[inserted]]
hold = { scan_en = 0, "u_canceller0/scan_in[0]" = 0, "u_canceller0/scan_in[1]" = 0, "u_canceller1/scan_in[0]" = 0, "u_canceller1/scan_in[1]" = 0, "u_canceller2/scan_in[0]" = 0, "u_canceller2/scan_in[1]" = 0, "u_canceller3/scan_in[0]" = 0, "u_canceller3/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in during layout, and the RTL ties scan_out low; the partitions' scan_in pins, which layout drives from the top's chain segments, are held too, because with scan_en low each partition reads none of them (its own equivalence proof holds scan_en low)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, open while the launching register's clock is low; they feed only scan inputs"

# Release 2.0, power recovery: the block's power on the workload run at most
# 15% below release 1.2's 88.79 mW, and functional setup at the slow corner at
# or above the specification's floor (release 1.0's +0.647 ns less 0.05 ns).
[[goal]]
figure = "power_mw"
max = 75.4

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.597
