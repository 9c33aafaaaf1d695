// RTL of the single-port configuration: the base's files, the single-port
// SRAM wrapper, and the define that selects the single-port delay line
+define+ICS_SINGLE_PORT
rtl/ics_pkg.sv
rtl/clocking/clock_gate.sv
rtl/clocking/clock_mux.sv
rtl/clocking/synchronizer.sv
rtl/clocking/reset_synchronizer.sv
rtl/clocking/clock_divider.sv
rtl/clocking/clock_generator.sv
rtl/clocking/reset_control.sv
rtl/clocking/frame_counter.sv
rtl/ring/ring_handshake.sv
rtl/ring/ring_head.sv
rtl/ring/ring_input.sv
rtl/ring/ring_tail.sv
rtl/chain/adc_interface.sv
rtl/chain/dac_interface.sv
rtl/chain/decimator.sv
rtl/chain/downconverter.sv
rtl/chain/interpolator.sv
rtl/chain/upconverter.sv
rtl/canceller/canceller_ring.sv
rtl/canceller/canceller_sequencer.sv
rtl/canceller/carry_save_tree.sv
rtl/canceller/coefficient_bank.sv
rtl/canceller/complex_mac.sv
rtl/canceller/lms_engine.sv
rtl/canceller/operand_round.sv
rtl/canceller/reference_path.sv
rtl/canceller/residual_unit.sv
rtl/canceller/signed_dot_product.sv
rtl/canceller/ics_canceller.sv
rtl/top/sram_2p_512x32.sv
rtl/top/delay_line.sv
rtl/top/sram_sp_512x32.sv
rtl/top/ics_top.sv
