# ics_canceller, functional mode

# clocks
# clk_bb is the top's divide-by-4 of clk_mac and reaches the partition on a
# pin of its own. Both start at 0, so paths between them are timed at their
# default edges.
create_clock -name clk_mac -period 8.138 -waveform {0 4.069} [get_ports clk_mac]
create_clock -name clk_bb -period 32.552 -waveform {0 16.276} [get_ports clk_bb]
create_clock -name clk_ring -period 50.0 -waveform {0 25.0} [get_ports clk_ring]

# uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks clk_mac]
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

# clk_mac ports
# The top takes at most 4.0 ns of the period, from its register beside the SRAM
# or its frame counter, and the partition the rest.
set mac_clock [at_mean_arrival clk_mac]
set mac_inputs [get_ports {frame_start ref_parity* ref_a_data* ref_b_data* rst_mac_n}]
set_input_delay {*}$mac_clock -max 4.0 $mac_inputs
set_input_delay {*}$mac_clock -min 0.0 $mac_inputs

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

# scan ports
# Only shift uses them, but in this mode the chains still join scan_in to a
# flop's scan input and scan_out to a flop's output, so both get the top's
# share of a clk_mac period like the other clk_mac ports.
set_input_delay {*}$mac_clock -max 4.0 [get_ports scan_in*]
set_input_delay {*}$mac_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$mac_clock -max 4.0 [get_ports scan_out*]
set_output_delay {*}$mac_clock -min 0.0 [get_ports scan_out*]

# clk_bb ports, half the period on each side
set bb_clock [at_mean_arrival clk_bb]
set bb_inputs [get_ports {rx_data* rx_valid ring_apply rst_bb_n rst_ring_bb_n}]
set bb_outputs [get_ports {res_data* res_valid fwd_data* fwd_valid}]
set_input_delay {*}$bb_clock -max 16.276 $bb_inputs
set_input_delay {*}$bb_clock -min 0.0 $bb_inputs
set_output_delay {*}$bb_clock -max 16.276 $bb_outputs
set_output_delay {*}$bb_clock -min 0.0 $bb_outputs

# register ring controls, half the period on each side
set ring_clock [at_mean_arrival clk_ring]
set ring_controls [get_ports {ring_capture ring_shift ring_update}]
set_input_delay {*}$ring_clock -max 25.0 $ring_controls
set_input_delay {*}$ring_clock -min 0.0 $ring_controls

# register ring data and reset
# Each segment launches ring_out on the falling edge and the next one samples
# ring_in on the rising edge, so the half period between is shared equally.
# rst_ring_n also clears the falling-edge output registers, so it gets the same
# share of half a period.
set_input_delay {*}$ring_clock -max 12.5 [get_ports rst_ring_n]
set_input_delay {*}$ring_clock -min 0.0 [get_ports rst_ring_n]
set_input_delay {*}$ring_clock -clock_fall -max 12.5 [get_ports ring_in*]
set_input_delay {*}$ring_clock -clock_fall -min 0.0 [get_ports ring_in*]
set_output_delay {*}$ring_clock -max 12.5 [get_ports ring_out*]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out*]

# clk_ring crossings
# clk_ring is asynchronous to clk_mac and clk_bb and crosses only into the
# status synchronizers and the shadow registers, which load held data. Each
# crossing is bounded to one clk_mac period, so that bits of one word arrive
# within a cycle, and hold is not checked across.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks {clk_mac clk_bb}]
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks {clk_mac clk_bb}] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_mac clk_bb}]
set_false_path -hold -from [get_clocks {clk_mac clk_bb}] -to [get_clocks clk_ring]
