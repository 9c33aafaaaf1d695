// Reset synchronizers and domain reset registers. rst_n is synchronized once in
// clk_mac, and the clk_conv and clk_bb resets are registers of that signal in
// their own domains, asserted with it and released on their first edge after
// it. rst_ring_n is synchronized separately in clk_ring and in clk_bb. In
// shift mode every reset is held inactive.
module reset_control (
  input  logic clk_mac,
  input  logic clk_conv,
  input  logic clk_bb,
  input  logic clk_ring,
  input  logic rst_n,
  input  logic rst_ring_n,
  input  logic test_mode,
  output logic rst_mac_n,
  output logic rst_conv_n,
  output logic rst_bb_n,
  output logic rst_ring_sync_n,
  output logic rst_ring_bb_n
);

  logic conv_reset_q;
  logic bb_reset_q;

  // functional reset
  reset_synchronizer u_mac_sync (
    .clk        (clk_mac),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_mac_n)
  );

  // divided domains
  always_ff @(posedge clk_conv or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      conv_reset_q <= 1'b0;
    end else begin
      conv_reset_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_bb or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      bb_reset_q <= 1'b0;
    end else begin
      bb_reset_q <= 1'b1;
    end
  end

  assign rst_conv_n = conv_reset_q | test_mode;
  assign rst_bb_n = bb_reset_q | test_mode;

  // ring reset
  reset_synchronizer u_ring_sync (
    .clk        (clk_ring),
    .rst_n      (rst_ring_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_ring_sync_n)
  );

  reset_synchronizer u_ring_bb_sync (
    .clk        (clk_bb),
    .rst_n      (rst_ring_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_ring_bb_n)
  );

endmodule
