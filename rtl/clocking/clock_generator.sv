// Clock roots: dividers and one multiplexer per clock, clk_test in shift mode
module clock_generator (
  input  logic clk_mac,
  input  logic clk_ring,
  input  logic clk_test,
  input  logic test_mode,
  input  logic frame_reset_n,
  output logic clk_mac_root,
  output logic clk_conv_root,
  output logic clk_bb_root,
  output logic clk_ring_root
);

  logic clk_conv_divided;
  logic clk_bb_divided;

  // The divider runs on the port clock ahead of the multiplexer, so the three
  // related roots differ only by its clock-to-output delay.
  clock_divider u_divider (
    .clk          (clk_mac),
    .sync_reset_n (frame_reset_n),
    .clk_conv     (clk_conv_divided),
    .clk_bb       (clk_bb_divided)
  );

  // root multiplexers
  clock_mux u_mac_mux (
    .clk0    (clk_mac),
    .clk1    (clk_test),
    .select  (test_mode),
    .clk_out (clk_mac_root)
  );

  clock_mux u_conv_mux (
    .clk0    (clk_conv_divided),
    .clk1    (clk_test),
    .select  (test_mode),
    .clk_out (clk_conv_root)
  );

  clock_mux u_bb_mux (
    .clk0    (clk_bb_divided),
    .clk1    (clk_test),
    .select  (test_mode),
    .clk_out (clk_bb_root)
  );

  clock_mux u_ring_mux (
    .clk0    (clk_ring),
    .clk1    (clk_test),
    .select  (test_mode),
    .clk_out (clk_ring_root)
  );

endmodule
