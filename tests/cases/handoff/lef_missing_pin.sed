# the abstract without its pin ring_out[3]
/^  PIN ring_out\[3\]$/,/^  END ring_out\[3\]$/d
