# settings handshake: the pending copy of D and F cleared to the defaults by the ring reset
/always_ff @(posedge pending_clk) begin/,/^  end$/c\
  always_ff @(posedge pending_clk or negedge rst_ring_bb_n) begin\
    if (!rst_ring_bb_n) begin\
      d_pending <= SETTING_WIDTH'(D_DEFAULT);\
      f_pending <= SETTING_WIDTH'(F_DEFAULT);\
    end else begin\
      d_pending <= d_update;\
      f_pending <= f_update;\
    end\
  end
