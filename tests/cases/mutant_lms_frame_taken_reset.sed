# LMS engine: frame_taken never reset, so it loads its next value in reset too
229s/always_ff @(posedge clk or negedge rst_n) begin/always_ff @(posedge clk) begin/
231s/frame_taken <= 1'b0;/frame_taken <= (slot == 4'd10);/
