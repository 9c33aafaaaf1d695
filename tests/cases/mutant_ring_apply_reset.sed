# settings handshake: ring_apply cleared by the ring reset, so a ring reset drops an issued apply
0,/negedge settings_rst_n/s//negedge rst_ring_bb_n/
0,/if (!settings_rst_n)/s//if (!rst_ring_bb_n)/
