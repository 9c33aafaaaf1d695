# ics_top_sp layout settings: the base top's, with single-port delay-line SRAMs

source [file join [file dirname [info script]] .. ics_top settings.tcl]

# memories
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
# Each SRAM's outputs span most of its width, and the partition takes the words
# near its west side, so the SRAM sits at the west end of its slice and the
# rows east of it hold its path's logic.
set sram_pin_faces {
  a {ref_a_data* A_DOUT*}
  b {ref_b_data* A_DOUT*}
}

# floorplan
# Channels from the top's cells at global placement, counted with the rows
# beside the SRAMs, at the density that the floorplan check allows. The
# derivation is in the specification.
set north_channel 178.0
set south_channel 132.0

# clock tree
# One port reads and writes on clk_mac. The reads need the base's lead, and
# the writes' address, data and enables come from registers beside the SRAM.
set sram_clock_lead {A_CLK 0.4}
# Routing moved the latest clk_mac register 0.17 ns later than the tree stage
# put it, and a floor 0.7 ns below it left the skew at 0.868 ns (run 056);
# 0.55 ns left 0.705 ns (run 057) and 0.773 ns (run 058). In shift and
# capture, where clk_test reaches every tree at once, the SRAM clocks are the
# earliest sinks: with a floor of 0.40 ns and the partitions' registers
# among the top's, they came 0.16 ns before the earliest register and put
# clk_test skew at 0.724 ns on the flow's extraction (a trial of run 059's
# tree stage; sign-off read 0.08 ns more than that extraction in run 058).
set sram_tree_skew 0.25
# Each partition's clk_mac registers within this of the top's, by the
# partition latency step (run 058 left three partitions' registers 0.3 to
# 0.4 ns early).
set partition_latency_tolerance 0.1
# The partitions' clk_bb and clk_ring pins take up to ten delay cells each.
set clock_delay_limit 16
# The clk_bb pins are aimed at the middle of their window: routing put two
# of them 0.03 to 0.06 ns below the aim of -0.05 ns (run 058).
set partition_pin_offsets {
  clk_mac clk_bb   -0.10 0.20 0.05 func
  clk_bb  clk_ring -0.10 0.20 0.05 capture
}
# At the tree stage the top's clk_ring registers come about 0.85 ns (slow)
# before the clk_bb registers they exchange with in capture, and the
# partitions' clk_ring pins 0.5 to 0.8 ns before their clk_bb pins. So the
# test phase's root buffers go ahead of the top's own registers only, and
# the partition pin step delays each partition's pin on its own.
set related_test_roots top

# routing
# Global routing ends with overflow at the mouths of the gaps between
# partitions, where a gcell holds a strip of a partition's edge (471 short
# gcell edges, up to 177% beside u_canceller2), and stops there. The same
# database accepted with the overflow routed in detail with no marker in
# 2 minutes, and its extracted timing read +1.058 ns setup and +0.105 ns hold.
set route_allow_congestion 1
