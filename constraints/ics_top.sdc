# ics_top, functional mode

# port clocks
create_clock -name clk_mac -period 8.138 -waveform {0 4.069} [get_ports clk_mac]
create_clock -name clk_ring -period 50.0 -waveform {0 25.0} [get_ports clk_ring]

# divided clocks
# Declared on the root multiplexers after the dividers, so that their latency
# includes the divider's clock-to-output delay.
set conv_root [get_pins -hierarchical *u_conv_mux?u_cell/X]
set bb_root [get_pins -hierarchical *u_bb_mux?u_cell/X]
create_generated_clock -name clk_conv -source [get_ports clk_mac] -master_clock clk_mac -divide_by 2 $conv_root
create_generated_clock -name clk_bb -source [get_ports clk_mac] -master_clock clk_mac -divide_by 4 $bb_root

# forwarded converter clocks
create_generated_clock -name clk_adc -source $conv_root -master_clock clk_conv -divide_by 1 [get_ports clk_adc]
create_generated_clock -name clk_dac -source $conv_root -master_clock clk_conv -divide_by 1 [get_ports clk_dac]

# uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks clk_mac]
set_clock_uncertainty -setup 0.5 [get_clocks {clk_conv clk_adc clk_dac}]
set_clock_uncertainty -setup 1.0 [get_clocks clk_bb]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
if {[info exists ::HOLD_TEST_INPUTS]} {
    # Sign-off holds scan_en and test_mode low in this mode.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    # The flow holds only test_mode low, which selects the functional clocks and
    # resets. It leaves scan_en free, so that the shift paths get their hold
    # repair as well.
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# converter ports
# Budgets count from the forwarded clocks at clk_adc and clk_dac, which the
# converters sample on.
set adc_ports [get_ports {adc*_data* adc*_valid}]
set dac_ports [get_ports {dac*_data* dac*_valid}]
set_input_delay -clock clk_adc -max 7.0 $adc_ports
set_input_delay -clock clk_adc -min 1.0 $adc_ports
set_output_delay -clock clk_dac -max 7.0 $dac_ports
set_output_delay -clock clk_dac -min 1.0 $dac_ports

# register ring ports
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in* ring_capture ring_shift ring_update}]
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 10.0 [get_ports ring_out*]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out*]

# scan ports
# Only shift uses them, but in this mode the chains still join scan_in to a
# flop's scan input and scan_out to a flop's output, so both get the outside
# share of a clk_mac period like other ports.
set mac_clock [at_mean_arrival clk_mac]
set_input_delay {*}$mac_clock -max 4.0 [get_ports scan_in*]
set_input_delay {*}$mac_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$mac_clock -max 4.0 [get_ports scan_out*]
set_output_delay {*}$mac_clock -min 0.0 [get_ports scan_out*]

# scan enable in the flow
# Outside sign-off scan_en is free (see above) and reaches every scan flop. The
# tester changes it on clk_test, which this mode does not have, so it gets the
# shift mode's budget for test inputs: 10.0 ns of a 40.0 ns clk_test period
# outside, the rest inside. The delay names clk_mac only so that the scan
# enables are timed, and the bound of one clk_test period from that edge
# replaces its one-cycle check. There is no hold check, because the tester holds
# scan_en for whole clk_test cycles.
if {![info exists ::HOLD_TEST_INPUTS]} {
    set_input_delay {*}$mac_clock -max 10.0 [get_ports scan_en]
    set_input_delay {*}$mac_clock -min 0.0 [get_ports scan_en]
    set_max_delay 40.0 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# asynchronous resets
# rst_n and rst_ring_n only reach the clear pins of their reset synchronizers
# and, for rst_n, the data pin of frame_sync1, a synchronizer's first stage.
# They are bounded to one clk_mac period so that assertion reaches every
# synchronizer in the same cycle, and have no hold check since release is
# synchronized.
# rst_n also reaches the data pin of frame_sync1, an endpoint that counts as
# unconstrained without a launching clock, so it is launched at the clock's
# edge; the maximum delay below still sets its bound.
set_input_delay {*}$mac_clock -max 0.0 [get_ports rst_n]
set_input_delay {*}$mac_clock -min 0.0 [get_ports rst_n]
set_max_delay 8.138 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# clk_ring crossings
# clk_ring is asynchronous to the clk_mac family and crosses only through the
# settings handshake and the status synchronizers. Each crossing is bounded to
# one clk_mac period, so that bits of one word reach their synchronizers or
# held registers within a cycle, and hold is not checked across.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks {clk_mac clk_conv clk_bb}]
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks {clk_mac clk_conv clk_bb}] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_mac clk_conv clk_bb}]
set_false_path -hold -from [get_clocks {clk_mac clk_conv clk_bb}] -to [get_clocks clk_ring]
