// Slot counter of the partition, locked to the top's frame counter by
// frame_start, and the frame flags derived from it.
module canceller_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_start,
  output logic [3:0] slot,
  output logic       frame_live,
  output logic       sample_live,
  output logic       output_window
);

  logic frame_start_q;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
    end else begin
      frame_start_q <= frame_start;
    end
  end

  // slot
  // frame_start is high in the top's slot 15, so its register is high in slot
  // 0 and the counter is forced to 1 for slot 1. Reset holds slot 15 as the
  // top does, so both start slot 0 on the first edge after the release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 4'd15;
    end else if (frame_start_q) begin
      slot <= 4'd1;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  // frame flags
  // frame_live is set from frame 0 on, sample_live from frame 1 on, when the
  // residual of sample 0 leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_live <= 1'b0;
      sample_live <= 1'b0;
    end else if (slot == 4'd15) begin
      frame_live <= 1'b1;
      sample_live <= frame_live;
    end
  end

  // The clk_bb output registers load at the slot-8 edge only. This window is
  // high in slots 5 to 8 and changes on edges that are not clk_bb edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_window <= 1'b0;
    end else if (slot == 4'd4) begin
      output_window <= 1'b1;
    end else if (slot == 4'd8) begin
      output_window <= 1'b0;
    end
  end

endmodule
