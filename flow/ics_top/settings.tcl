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
# Channels from the top's cells with scan flops (813,000 um2 from 34,642 cells),
# split by unit: north 422,000 (receive chains, delay lines A, clock generator,
# ring), south 327,000 (delay lines B, transmit chains), strips 63,000. At 58%
# in each channel, with 42,000 um2 of each lost to the macro halos, over a core
# 3,047 um wide: north (422/0.58 + 42)/3.047 = 253 um, south
# (327/0.58 + 42)/3.047 = 199 um.
set north_channel 253.0
set south_channel 199.0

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
set pin_sides {
  top    {clk_mac clk_ring clk_test rst_n rst_ring_n ring_in* ring_capture ring_shift ring_update ring_out*}
  left   {adc* clk_adc}
  right  {dac* clk_dac}
  bottom {scan_en test_mode scan_in* scan_out*}
}

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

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

# placement
set place_density 0.60
