# ics_top layout settings

set design ics_top

# partitions
set partition_master ics_canceller
set partition_pattern {u_canceller[0-9]}
set partition_channel 30.0
set partition_halo 5.0

# memories
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_a_pattern {u_delay_line([0-9])\..*sram_a}
set sram_b_pattern {u_delay_line([0-9])\..*sram_b}
set sram_a_orient R0
set sram_b_orient MX
set sram_halo 10.0

# floorplan
set core_margin 10.0
set edge_strip 75.0
# Channels from the top's cells at global placement on this outline, scan
# flops, repair buffers and spares included: north 434,000 um2 (receive
# chains, delay lines A, clock generator, ring), south 337,000 um2 (delay
# lines B, transmit chains). Each um of channel gives about 3,070 um2 of rows
# outside the halos. At 68%, which leaves the clock tree and hold buffers room
# under the floorplan check's 70%, the north channel is 220 um and the south
# one 172 um high.
set north_channel 220.0
set south_channel 172.0

# clock generator in the north channel at mid-width, under the clk_mac port
set clock_generator_pattern *clock_generator*
set clock_generator_size {120.0 60.0}

# converter interfaces in the edge strips, beside their ports
set edge_units {
  west {u_adc_interface*}
  east {u_dac_interface*}
}

# pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set centre_pin clk_mac
set pin_place_script top_scan_pins.tcl
# scan pins this far from the edge of their SRAM B, outside its keep-out
set scan_pin_setback 6.0
set pin_sides {
  top    {clk_mac clk_ring clk_test rst_n rst_ring_n ring_in* ring_capture ring_shift ring_update ring_out*}
  left   {adc* clk_adc}
  right  {dac* clk_dac}
  bottom {scan_en test_mode scan_in* scan_out*}
}

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
# No capacity cuts. Every wire between the channels passes the 30 um gaps
# between partitions, where global routing overflowed by 11,000 tracks with
# cuts of 0.65, 0.5 and 0.15, and the top routes in seconds without them.
set routing_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}

# power grid
set rail_width 0.44
set logic_strap_layer TopMetal1
set die_strap_layer TopMetal2
set strap_width 2.2
set strap_pitch 50.4
set strap_offset 12.6
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set supply_pin_layers {TopMetal2}

# scan
set scan_enable_port scan_en
# The dividers run on the clk_mac port ahead of the clock muxes, so clk_test never reaches them in shift.
set scan_exclude {*clock_generator*.u_divider.*}
set scan_clock_port clk_test
set scan_first_stages {*.stage1*}
# The ring's falling-edge registers sit in the north channel and the scan pins
# on the south edge. Leading a chain, they put the die's height between
# scan_in and their scan inputs, a port path whose budget counts from the mean
# clk_mac arrival; at the end of a chain the same wire is on scan_out, whose
# path from a clk_ring register is bounded without clock latency. So they end
# each chain here.
set scan_falling_edge_last 1

# placement
set place_density 0.60

# timing corners of the repairs after the tree
set timing_corners {slow fast}

# clock tree
set clock_cluster_size 8
# largest span of a leaf cluster, um
set clock_cluster_diameter 200
set clock_max_skew 0.3
set clock_max_sink_slew 0.5
set clock_small_tree_buffer sg13g2_buf_4
set clock_delay_cell sg13g2_buf_2
set clock_delay_limit 12
# The divided roots are pins behind the divider, not ports, so the top balances
# them in its own step.
set related_clocks {}
set clock_prepare_script top_clock_roots.tcl
set clock_gate_master sg13g2_slgcp_1
set clock_finish_script top_clock.tcl
set clock_root_muxes {
  clk_mac  u_clock_generator.u_mac_mux.u_cell
  clk_conv u_clock_generator.u_conv_mux.u_cell
  clk_bb   u_clock_generator.u_bb_mux.u_cell
  clk_ring u_clock_generator.u_ring_mux.u_cell
}
# Port B reads on clk_mac and needs the lead. Port A writes on clk_bb, and a
# lead of 0.5 ns there put its clock 0.83 ns ahead of the partitions' last
# clk_bb registers, over the skew limit of 0.8 ns.
# With no delay on the clk_test branch, clk_test reaches the B_CLK pins first,
# and their lead is most of clk_test skew; the read paths kept +1.03 ns at the
# slow corner with 0.5 ns, so the lead is 0.4 ns.
set sram_clock_lead {A_CLK 0.25 B_CLK 0.4}
# After the tree an SRAM clock pin stays within this of its clock's latest
# register at the slow corner: the specification's skew limit of 0.8 ns less
# 0.1 ns, which routing and the repairs added to the spread in run 055.
set sram_tree_skew 0.7
# Buffers on the clk_test branch of these root multiplexers. With none,
# clk_test reaches the divided roots about 0.3 ns (slow) and 0.12 ns (fast)
# earlier against clk_mac than the dividers do in func, and clk_test skew stays
# near clk_mac's own; each buffer moves the divided trees later in the test
# modes and adds about 0.1 ns of clk_test skew at the slow corner. The
# partition's test windows are derived for this count.
set test_branch_roots {clk_conv clk_bb clk_ring}
set test_branch_reference clk_bb
set test_branch_buffers 0
# Divided leaves 0 to 0.5 ns after the clk_mac leaves in func, judged on the
# means of the trees. The ring's registers exchange only with some clk_bb
# registers, and only the test modes time that, so its leaves are held within
# 0.25 ns of those clk_bb registers in capture, judged on the registers that
# exchange data, as the clock-spread check judges them.
set top_related_clocks {
  clk_mac clk_conv 0.0  0.5  func    mean
  clk_mac clk_bb   0.0  0.5  func    mean
  clk_bb  clk_ring -0.25 0.25 capture exchange
}
# The balance stops once every pair is this far inside its window. Routing
# put clk_conv 0.13 ns later against clk_mac than the estimate, and the clk_test
# skew of the test modes runs from the SRAM read clocks to the latest clk_conv
# registers, so the pairs are held near the middle.
set related_clock_margin 0.2
# A gated branch farther than this from its clock's free leaves is moved by
# its gate's clock pin.
set gated_branch_tolerance 0.1
set forwarded_clocks {
  clk_adc u_clk_adc_buffer {adc*_data* adc*_valid}
  clk_dac u_clk_dac_buffer {dac*_data* dac*_valid}
}
set forwarded_clock_tolerance 0.1
# Windows of each partition's clock pins after its lead pin, which the
# partition repairs hold for, and the mode that each is judged in, with the
# aim on the tree stage's global routes. clk_bb is aimed low because the
# partition's own trees add about 0.2 ns (slow) between the two, and because
# sign-off put the pins 0.07 to 0.11 ns later than those global routes (run
# 055), where the fast corner reads up to 0.1 ns more than the slow one. clk_ring matters only in the test modes, where clk_test drives
# every pin; there it is aimed at the same instance's clk_bb pin, since the
# partition's clk_ring registers exchange data with its clk_bb registers, and
# the clk_bb pin itself lands wherever the test branch puts it. It is aimed
# at the middle of its window: with the extraction rules kept in the
# estimate, routing moved the clk_ring pins up to 0.05 ns earlier against it.
set partition_pin_offsets {
  clk_mac clk_bb   -0.10 0.20 -0.05 func
  clk_bb  clk_ring -0.10 0.20 0.05 capture
}

# repair after the tree
# The specification's floor for functional setup at the slow corner is
# +0.597 ns (release 1.0's +0.647 ns less 0.05 ns). The stages time the slow
# scenes with sign-off's wire capacitance (slow_capacitance_scale below) and
# pick the port budgets' reference registers again once wires are estimated,
# so the ECO stage reads the scan_in links 0.07 ns below sign-off where it
# read them 0.26 ns above (runs 037 and 044). What is left is routing: hold
# repair puts delay cells on those links and spends their setup down to the
# margin, and on release 1.2's tree detailed routing then took 0.4 to 0.5 ns
# more from the worst link, which no later repair gave back (scan_in[0]
# +0.402 and +0.394 ns at sign-off with margins of 0.7 and 1.0 ns, run 044).
# So the margin stays at 1.0 ns, the floor plus that loss; release 2.0's
# layout keeps every scan_in link above +0.8 ns with it (run 045).
set setup_margin 1.0
# Percent of area that setup repair may spend for 1 % of the period. At the
# router's default the repairs stopped on the scan_in links 0.35 ns short of
# the margin with 43% of the rows free (run 046).
set repair_area_per_period 20
# Hold into the SRAMs was lost by sign-off below 0.1 ns of margin.
set hold_margin 0.1

# ECO on the routed database: its timing reads the extracted wires as
# sign-off does, within 0.07 ns (run 044), so it mends only what falls below
# the floor plus 0.05 ns.
set eco_setup_margin 0.65
# Flat timing with the partitions' netlists read top paths up to 0.03 ns worse
# in hold than the top's own session on the partitions' views.
set eco_hold_margin 0.06

# antennas
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_prepare_script top_route_prepare.tcl
set port_buffer_cell sg13g2_buf_2
set port_buffer_pattern sg13g2_buf_*
# held by case analysis in every mode
set constant_ports {test_mode}
# percent of the load and slew limits kept in hand before global routing
set route_load_margin 20
set route_finish_script top_route_finish.tcl
# wire capacitance of the slow corner in sign-off, over the extraction rules
set slow_capacitance_scale 1.12

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# A clock buffer later than its tree level's mean by more than this, once
# routed, whose driver lies across the partitions' row, takes its input from a
# buffer of its tree on its own side (ECO stage). Its leaves then gain the
# row's crossing, about 0.3 ns at the slow corner in run 060.
set clock_level_tolerance 0.2

# SRAM clock pins no earlier in shift than the latest register less this
# (ECO stage): the specification's 0.8 ns of clk_test skew, less 0.1 ns for
# sign-off's extraction, which read up to 0.08 ns more than the flow's.
set sram_test_skew 0.7
