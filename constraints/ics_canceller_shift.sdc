# ics_canceller, scan shift mode

# shift clock
# In shift the top's root multiplexers put clk_test on all three clock pins.
create_clock -name clk_test -period 40.0 -waveform {0 20.0} [get_ports {clk_mac clk_bb clk_ring}]
set_clock_uncertainty -setup 1.0 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# scan_en selects the scan inputs of every scan flop and test_mode bypasses the
# clock gates, which is the shift mode.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# all data ports on clk_test
set test_clock [at_mean_arrival clk_test]
set timed_inputs [delete_from_list [all_inputs] [get_ports {clk_mac clk_bb clk_ring test_mode scan_en}]]
set_input_delay {*}$test_clock -max 10.0 $timed_inputs
set_input_delay {*}$test_clock -min 0.0 $timed_inputs
set_output_delay {*}$test_clock -max 10.0 [all_outputs]
set_output_delay {*}$test_clock -min 0.0 [all_outputs]
