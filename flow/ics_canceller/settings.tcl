# ics_canceller layout settings

set design ics_canceller

# floorplan
set core_utilization 58.0
# Nearly square, so that four slices and the top's channels come to a die
# twice as wide as tall (see the outline in the specification).
set core_aspect 1.03
set core_margin 5.0

# pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_sides {
  top    {clk_mac clk_bb clk_ring rst_mac_n rst_bb_n rst_ring_n rst_ring_bb_n
          frame_start ref_parity* ref_a_data* rx_data* rx_valid res_data* res_valid
          ring_apply ring_capture ring_shift ring_update}
  bottom {ref_b_data* fwd_data* fwd_valid scan_en test_mode scan_in* scan_out*}
  left   {ring_in*}
  right  {ring_out*}
}

# routing
set min_routing_layer Metal2
set max_routing_layer Metal4
set routing_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 50.4
set strap_offset 12.6
set supply_pin_layers {TopMetal1}

# scan
set scan_enable_port scan_en
set scan_exclude {}
set scan_first_stages {*.stage1*}
# Each chain ends on a clk_mac register, the one nearest its scan_out port,
# behind a lockup latch. Ending on clk_ring, scan_out took the hold delay of
# that pin's test window, which the top's functional scan_out budget then
# paid for (+0.26 ns at the top against +0.97).
set scan_largest_tree_last 1

# placement
set place_density 0.68

# timing corners of the repairs after the tree
set timing_corners {slow fast}

# clock tree
set clock_cluster_size 8
set clock_max_skew 0.25
set clock_max_sink_slew 0.5
set clock_small_tree_buffer sg13g2_buf_4
# clk_bb leaves trail the clk_mac leaves that they exchange with by 0 to 0.25 ns.
# clk_ring is asynchronous in the functional mode, but in shift all three clock
# pins carry clk_test, and the paths from the ring's update registers into the
# shadow registers are then timed for hold, so clk_ring gets the same window.
set related_clocks {
  clk_mac clk_bb   0.0 0.25
  clk_mac clk_ring 0.0 0.25
}
set clock_delay_cell sg13g2_buf_2
set clock_delay_limit 12

# repair after the tree
# The reset port paths lead the functional setup slack. Release 1.0 left them
# +1.764 ns, and the specification lets that fall by at most 0.05 ns, which
# the hold buffers of the test windows took away once (+1.486 ns), so the
# repairs keep 1.9 ns.
set setup_margin 1.9
# Blocks read about 5 ps worse in flat timing at the top than alone, and hold
# slack below this has been lost by sign-off before.
set hold_margin 0.05
# Windows of the clock pins after the clk_mac pin, ns, from the boundary
# budget in the specification. In shift and capture all three pins carry
# clk_test, which reaches the divided roots at the top without the dividers'
# delay, so clk_bb comes earlier than in func: the specification gives its
# test window per corner (slow -0.50 to -0.10, fast -0.35 to 0.00) and the
# clk_ring pin from 0.10 ns before to 0.20 ns after the clk_bb pin. One
# latency holds for both corners of a mode here, so the repairs take the
# union: clk_bb at either end of both corners' windows, clk_ring at either end
# of that widened by its own window.
set clock_pin_windows {
  func    {clk_bb -0.10 0.20}
  shift   {clk_bb -0.50 0.00 clk_ring -0.60 0.20}
  capture {clk_bb -0.50 0.00 clk_ring -0.60 0.20}
}

# ECO on the routed database: what its own timing still misses after routing
set eco_setup_margin 1.8
set eco_hold_margin 0.02

# antennas
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_prepare_script port_buffers.tcl
set port_buffer_cell sg13g2_buf_2
set port_buffer_pattern sg13g2_buf_*

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
