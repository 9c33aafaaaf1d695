rtl/ics_pkg.sv
rtl/clocking/clock_gate.sv
rtl/clocking/clock_mux.sv
rtl/clocking/synchronizer.sv
rtl/clocking/reset_synchronizer.sv
rtl/clocking/clock_divider.sv
rtl/clocking/clock_generator.sv
rtl/clocking/reset_control.sv
rtl/clocking/frame_counter.sv
