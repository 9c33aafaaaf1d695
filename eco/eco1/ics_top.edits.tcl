# eco1 on the top: bits 7:4 of status position T1 read the metal revision 0x1.
#
# T1 is u_ring_tail.segment[1], flattened as u_ring_tail.segment[8] to [15].
# Bit 4 is the register u_ring_tail.segment[12]$_DFFE_PN0P_, whose D input is
# u_ring_tail._047_ = inv(u_ring_tail._046_), and _046_ is the inverted next
# value with the capture value 0. With u_ring_tail._001_ = !capture_q, the new
# next value capture_q | old is
#   nand2(_046_, _001_)
# which goes to the register's D pin in place of _047_; the inverter
# u_ring_tail._105_ is left without a load. Bits 7:5 stay 0.

eco_gate spare55_0 {A u_ring_tail._046_ B u_ring_tail._001_} Y eco1_metal_revision_0
eco_pin {u_ring_tail.segment[12]$_DFFE_PN0P_} D eco1_metal_revision_0
