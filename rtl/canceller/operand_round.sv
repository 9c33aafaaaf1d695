// Complex word to MAC operand, rounded and clamped to the symmetric 10-bit range
module operand_round
  import ics_pkg::*;
(
  input  logic [2*SAMPLE_WIDTH-1:0]  word,
  output logic [2*OPERAND_WIDTH-1:0] operand
);

  localparam int SHIFT = SAMPLE_WIDTH - OPERAND_WIDTH;
  localparam int PART_WIDTH = OPERAND_WIDTH + 1;
  localparam logic signed [PART_WIDTH:0] LIMIT = (1 <<< (OPERAND_WIDTH - 1)) - 1;

  // We round as ((v >>> (SHIFT - 1)) + 1) >>> 1, which equals
  // (v + 2^(SHIFT - 1)) >>> SHIFT and needs a narrower adder.
  function automatic logic [OPERAND_WIDTH-1:0] round_part(input logic [SAMPLE_WIDTH-1:0] value);
    logic signed [PART_WIDTH:0] halved;
    logic signed [PART_WIDTH:0] rounded;
    halved = $signed({value[SAMPLE_WIDTH-1], value[SAMPLE_WIDTH-1:SHIFT-1]});
    rounded = (halved + 1) >>> 1;
    if (rounded > LIMIT) begin
      rounded = LIMIT;
    end else if (rounded < -LIMIT) begin
      rounded = -LIMIT;
    end
    return rounded[OPERAND_WIDTH-1:0];
  endfunction

  assign operand[2*OPERAND_WIDTH-1:OPERAND_WIDTH] = round_part(word[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]);
  assign operand[OPERAND_WIDTH-1:0] = round_part(word[SAMPLE_WIDTH-1:0]);

endmodule
