# ics_top, scan capture mode

# capture clock
# In capture, as in shift, every root multiplexer passes clk_test, so one clock
# reaches every register and SRAM clock pin of the block and of the partitions
# along the shift trees. scan_en is low, so the functional D inputs are timed.
create_clock -name clk_test -period 40.0 -waveform {0 20.0} [get_ports clk_test]
set_clock_uncertainty -setup 1.0 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# test_mode selects clk_test at every root multiplexer and holds the resets
# inactive behind their synchronizers. scan_en is not held: it is a timed input
# below, so that its tree to every scan flop is checked in this mode.
set_case_analysis 1 [get_ports test_mode]

# The tester holds clk_mac and clk_ring low during capture, so the dividers,
# which run on clk_mac ahead of the multiplexers, stand still.
set_case_analysis 0 [get_ports {clk_mac clk_ring}]

# forwarded converter clocks, which carry clk_test in capture
set conv_root [get_pins -hierarchical *u_conv_mux?u_cell/X]
create_generated_clock -name clk_adc -source $conv_root -master_clock clk_test -divide_by 1 [get_ports clk_adc]
create_generated_clock -name clk_dac -source $conv_root -master_clock clk_test -divide_by 1 [get_ports clk_dac]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# functional, scan and ring ports, all on clk_test
# The tester drives and strobes them like the shift ports: 10 ns of the 40 ns
# period outside. scan_en is among them, so that its tree to every scan flop
# and lockup latch is timed to both edges of clk_test; the tester changes it
# only in a cycle without a clock pulse.
set test_clock [at_mean_arrival clk_test]
set timed_inputs [get_ports {adc* ring_in* ring_capture ring_shift ring_update scan_in* scan_en}]
set timed_outputs [get_ports {dac* ring_out* scan_out*}]
set_input_delay {*}$test_clock -max 10.0 $timed_inputs
set_input_delay {*}$test_clock -min 0.0 $timed_inputs
set_output_delay {*}$test_clock -max 10.0 $timed_outputs
set_output_delay {*}$test_clock -min 0.0 $timed_outputs

# asynchronous resets
# The resets are held inactive behind their synchronizers in test mode, but
# the raw inputs still reach the synchronizers' clear and first-stage pins.
# They keep the same bound as in the functional mode and no hold check.
# rst_n also reaches the data pin of frame_sync1, an endpoint that counts as
# unconstrained without a launching clock, so it is launched at the clock's
# edge; the maximum delay below still sets its bound.
set_input_delay {*}$test_clock -max 0.0 [get_ports rst_n]
set_input_delay {*}$test_clock -min 0.0 [get_ports rst_n]
set_max_delay 8.138 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]
