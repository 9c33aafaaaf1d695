// Tail segment of the register ring: status bytes T0 and T1 and the ring_out port register.
// T1 carries the metal revision in bits 7:4.
module ring_tail
  import ics_pkg::*;
(
  input  logic                  clk_ring,
  input  logic                  rst_ring_n,
  input  logic                  test_enable,
  input  logic                  ring_capture,
  input  logic                  ring_shift,
  input  logic [RING_WIDTH-1:0] ring_in,
  output logic [RING_WIDTH-1:0] ring_out,
  input  logic                  busy,
  input  logic                  refused_busy,
  input  logic                  refused_range,
  input  logic [3:0]            valid_gap,
  input  logic [3:0]            aligned
);

  logic                         capture_q;
  logic                         shift_q;
  logic [3:0]                   valid_gap_ring;
  logic [3:0]                   aligned_ring;
  logic [1:0][RING_WIDTH-1:0]   segment;
  logic                         segment_clk;

  // path status into clk_ring, one chain per bit
  synchronizer #(
    .WIDTH(8)
  ) u_status_synchronizer (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .data_in({valid_gap, aligned}),
    .data_out({valid_gap_ring, aligned_ring})
  );

  // second control stage
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      capture_q <= 1'b0;
      shift_q <= 1'b0;
    end else begin
      capture_q <= ring_capture;
      shift_q <= ring_shift;
    end
  end

  // Every gate here is also open while the reset of its registers is
  // asserted. A simulation that starts with a reset already low sees no falling
  // edge on it, and the registers then take their reset values only at a clock
  // edge, as the enable registers that the gates replace did.

  // shift registers
  clock_gate u_segment_gate (
    .clk(clk_ring),
    .enable(!rst_ring_n || capture_q || shift_q),
    .test_enable(test_enable),
    .gated_clk(segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      segment <= '0;
    end else if (capture_q) begin
      segment[0] <= {valid_gap_ring, 1'b0, refused_busy, refused_range, busy};
      segment[1] <= {METAL_REVISION, aligned_ring};
    end else begin
      segment[0] <= ring_in;
      segment[1] <= segment[0];
    end
  end

  // port register on the falling edge
  always_ff @(negedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out <= '0;
    end else begin
      ring_out <= segment[1];
    end
  end

endmodule
