# The settings handshake reads bb_cycle alone, without restart, as the RTL did
# before the mend: the stale frame phase at the first clk_bb edge after a
# functional reset.
s/^\(\s*assign frame_phase = \)restart ? 2'd3 : bb_cycle;/\1bb_cycle;/
