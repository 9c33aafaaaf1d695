# partition ring segment: apply_q cleared by the ring reset, so the partitions miss an apply that the top completes
0,/negedge settings_rst_n/s//negedge rst_ring_bb_n/
0,/if (!settings_rst_n)/s//if (!rst_ring_bb_n)/
