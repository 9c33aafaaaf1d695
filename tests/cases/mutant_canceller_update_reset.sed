# partition ring segment: the update registers load the defaults during the ring reset, not after its release
s/(startup && rst_ring_n)/startup/
