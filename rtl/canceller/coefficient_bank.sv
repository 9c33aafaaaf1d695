// Complex coefficients of one filter, 14-bit I and Q per tap in flip-flops.
// Each tap has its own clock gate, opened only in the slot in which the LMS
// engine writes it. Two filter read ports feed the MACs and a third returns
// the old value to the LMS engine.
module coefficient_bank
  import ics_pkg::*;
#(
  parameter int TAPS = 16,
  parameter int INDEX_WIDTH = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         test_mode,
  input  logic                         frame_end,
  input  logic                         write_enable,
  input  logic [INDEX_WIDTH-1:0]       write_index,
  input  logic [2*COEF_WIDTH-1:0]      write_data,
  input  logic                         read_enable_a,
  input  logic [INDEX_WIDTH-1:0]       read_index_a,
  output logic [2*COEF_WIDTH-1:0]      read_data_a,
  input  logic                         read_enable_b,
  input  logic [INDEX_WIDTH-1:0]       read_index_b,
  output logic [2*COEF_WIDTH-1:0]      read_data_b,
  input  logic [INDEX_WIDTH-1:0]       update_index,
  output logic [2*COEF_WIDTH-1:0]      update_data
);

  logic [TAPS-1:0][2*COEF_WIDTH-1:0] coefficient;
  logic [TAPS-1:0]                   tap_clk;

  // taps
  // A tap's gate is also open while the reset is asserted, so that a
  // simulation whose reset is low from time zero, without a falling edge,
  // still clears the tap at a clock edge.
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (write_enable && (write_index == INDEX_WIDTH'(k)))),
      .test_enable(test_enable),
      .gated_clk(tap_clk[k])
    );

    logic [2*COEF_WIDTH-1:0] value;

    always_ff @(posedge tap_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign coefficient[k] = value;
  end

  // read ports
  always_comb begin
    read_data_a = '0;
    read_data_b = '0;
    update_data = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (read_index_a == INDEX_WIDTH'(k)) begin
        read_data_a = coefficient[k];
      end
      if (read_index_b == INDEX_WIDTH'(k)) begin
        read_data_b = coefficient[k];
      end
      if (update_index == INDEX_WIDTH'(k)) begin
        update_data = coefficient[k];
      end
    end
  end

  // A write must never come before the filter's read of that tap in the same
  // frame, or one sample would use a half-updated filter. The write may share
  // the read's edge, because the filter then still takes the old value.
  logic [TAPS-1:0] read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
    end else if (frame_end) begin
      read_done <= '0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        if ((read_enable_a && read_index_a == INDEX_WIDTH'(k)) || (read_enable_b && read_index_b == INDEX_WIDTH'(k))) begin
          read_done[k] <= 1'b1;
        end
      end
    end
  end

  logic write_allowed;

  always_comb begin
    write_allowed = 1'b0;
    for (int k = 0; k < TAPS; k++) begin
      if (write_index == INDEX_WIDTH'(k)) begin
        write_allowed = read_done[k];
      end
    end
    if ((read_enable_a && read_index_a == write_index) || (read_enable_b && read_index_b == write_index)) begin
      write_allowed = 1'b1;
    end
  end

  // The check starts with the first reset after power-up or a test mode,
  // because before it the state is whatever power-up or the scan load gave.
  // It is off in the test modes, where clk_test drives every clock and the
  // frame schedule does not hold. This flag feeds the assertion alone, so
  // synthesis removes it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  write_after_read : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode)
    write_enable |-> write_allowed);

endmodule
