# delay line: '!stream_b[r]' stuck at 1 in the SRAM A read enable
416s/if (live\[r\] && !stream_b\[r\]) begin/if (live[r] \&\& 1'b1) begin/
