// Reset synchronizers and domain reset registers. rst_n is sampled by two
// plain clk_mac registers into frame_reset_n, a synchronous reset of the frame
// counter and the dividers, and rst_mac_n, asserted with rst_n, is released
// from the same chain at the same edge. The clk_conv and clk_bb resets follow
// rst_mac_n in their own domains, and rst_ring_n is synchronized separately in
// clk_ring and clk_bb. In shift mode every reset is held inactive.
module reset_control (
  input  logic clk_mac,
  input  logic clk_conv,
  input  logic clk_bb,
  input  logic clk_ring,
  input  logic rst_n,
  input  logic rst_ring_n,
  input  logic test_mode,
  output logic frame_reset_n,
  output logic rst_mac_n,
  output logic rst_conv_n,
  output logic rst_bb_n,
  output logic rst_ring_sync_n,
  output logic rst_ring_bb_n
);

  logic frame_sync1;
  logic frame_sync2;
  logic mac_release_q;
  logic conv_reset_q;
  logic bb_reset_q;

  // functional reset, synchronous copy
  // The frame counter and the dividers take rst_n only through this chain,
  // so its assertion never changes a divided clock or bb_cycle between edges.
  always_ff @(posedge clk_mac) begin
    frame_sync1 <= rst_n;
    frame_sync2 <= frame_sync1;
  end

  assign frame_reset_n = frame_sync2 | test_mode;

  // functional reset, clk_mac domain
  // Cleared at once by rst_n and released from the first stage of the chain
  // above, so rst_mac_n and frame_reset_n rise at the same clk_mac edge.
  always_ff @(posedge clk_mac or negedge rst_n) begin
    if (!rst_n) begin
      mac_release_q <= 1'b0;
    end else begin
      mac_release_q <= frame_sync1;
    end
  end

  assign rst_mac_n = mac_release_q | test_mode;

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
