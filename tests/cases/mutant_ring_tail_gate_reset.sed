# ring tail: the reset term of the segment gate's enable inverted
56s/\.enable(!rst_ring_n || capture_q || shift_q),/.enable(rst_ring_n || capture_q || shift_q),/
