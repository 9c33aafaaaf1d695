# ics_canceller, scan capture mode

# capture clock
# In capture, as in shift, the top's root multiplexers put clk_test on all
# three clock pins. scan_en is low, so the functional D inputs are timed, and
# the clk_ring crossings are single-clock paths timed both ways.
create_clock -name clk_test -period 40.0 -waveform {0 20.0} [get_ports {clk_mac clk_bb clk_ring}]
set_clock_uncertainty -setup 1.0 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# test_mode is high. scan_en is not held: it is a timed input below, so that
# its tree to every scan flop is checked in this mode.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# all data ports and scan_en on clk_test
# The tester drives and strobes them like the shift ports: 10 ns of the 40 ns
# period outside. The tester changes scan_en only in a cycle without a clock
# pulse.
set test_clock [at_mean_arrival clk_test]
set timed_inputs [delete_from_list [all_inputs] [get_ports {clk_mac clk_bb clk_ring test_mode}]]
set_input_delay {*}$test_clock -max 10.0 $timed_inputs
set_input_delay {*}$test_clock -min 0.0 $timed_inputs
set_output_delay {*}$test_clock -max 10.0 [all_outputs]
set_output_delay {*}$test_clock -min 0.0 [all_outputs]
