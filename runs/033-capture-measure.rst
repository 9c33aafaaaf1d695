Run 033: the release 1.0 layouts timed in capture
==================================================

Before any layout change, the routed databases of run 031 were timed in the
new ``capture`` mode as they stand. Sign-off's timing group ran on both levels
(``signoff run ... --only timing``) from a checkout at cec4bfe, which adds the
capture constraints and configurations, with its build folder pointing at run
031's results. The flat timing and clock-spread checks, extended for capture
in this release, ran on the same netlists and on sign-off's parasitics of run
031.

Results
-------

Sign-off, each level alone (the top on the partition's Liberty views):

=============  ========  ======  ==========  =========
level          mode      corner  setup, ns   hold, ns
=============  ========  ======  ==========  =========
ics_canceller  func      slow    +1.764      +0.232
ics_canceller  func      fast    +2.611      +0.078
ics_canceller  capture   slow    +4.886      +0.240
ics_canceller  capture   fast    +7.460      +0.083
ics_top        func      slow    +0.647      +0.353
ics_top        func      fast    +2.203      +0.102
ics_top        capture   slow    **-2.686**  +0.353
ics_top        capture   fast    +4.616      +0.079
=============  ========  ======  ==========  =========

Flat timing (both netlists, partitions' registers and SRAM pins included),
capture:

- slow: setup between registers and macros +14.676 ns, hold +0.276 ns.
  scan_en is timed at 20,799 endpoints, and 16 miss setup, worst -2.986 ns.
- fast: setup +17.297 ns, hold +0.075 ns (the settings handshake's
  acknowledge toggle into its synchronizer). scan_en meets both checks.

Misses by class (capture, both corners, flat unless marked):

==========================  ==========================================
class                       result
==========================  ==========================================
clk_bb to clk_mac           none, worst hold +0.200 ns (fast)
clk_mac to clk_bb           none
clk_ring to clk_bb          none, worst hold +0.129 ns (fast)
clk_bb to clk_ring          none, worst hold +0.075 ns (fast)
top to partition and back   none
SRAM pins                   none, worst hold +0.140 ns (fast)
scan_en tree                16 setup misses at the slow corner, worst
                            -2.986 ns flat, -2.686 ns in sign-off
ports                       hold on ``adc2_data[0]`` -0.011 ns flat,
                            +0.079 ns in sign-off, which judges ports
==========================  ==========================================

The worst scan_en paths (sign-off, top, capture slow)::

  -2.6864  scan_en -> u_canceller3/scan_en  (falling edge of clk_test at its clk_ring pin)
  -1.4078  scan_en -> u_canceller0/scan_en  (falling edge)
  +1.4571  scan_en -> u_canceller2/scan_en  (falling edge)
  +1.8123  scan_en -> u_ring_tail.ring_out[3] (falling edge)

Every miss ends on a register that acts on the falling edge (the ring's
output registers, inside the partitions and at the top). scan_en starts
10 ns after the mean clk_test arrival and has 10 ns to the falling edge,
less the uncertainty and the partition's own 2.8 ns to its ring registers.
The top's scan_en tree, built at stitching from single-strength inverters
and repaired only against the 40 ns bound of the functional flow, takes
7.3 ns across the die.

Clock pins and clk_test
-----------------------

Offsets after each instance's clk_mac pin, the same in shift and capture
(slow / fast, ns):

============  ===============  ===============
instance      clk_bb           clk_ring
============  ===============  ===============
u_canceller0  -0.335 / -0.122  -0.253 / -0.058
u_canceller1  -0.319 / -0.101  -0.244 / -0.047
u_canceller2  -0.286 / -0.132  -0.157 / -0.051
u_canceller3  -0.318 / -0.128  -0.188 / -0.039
============  ===============  ===============

All lie in the release 1.0 shift windows (clk_bb -0.45 to +0.05, clk_ring
-0.45 to +0.10). clk_bb arrives about 0.32 ns (slow) earlier than in func,
where it sits at +0.006 to +0.055 ns, because clk_test does not pass the
divider. clk_test insertion (min / mean / max) is 2.072 / 2.583 / 2.718 ns
slow and 0.884 / 1.074 / 1.229 ns fast in both modes, with a skew of
0.647 ns slow and 0.344 ns fast against 0.8 ns. The clk_ring leaves sit
within 0.032 ns of the clk_bb leaves they exchange with at the top, and
0.072 to 0.143 ns after them inside the partitions.

Decision
--------

Only the scan_en tree misses, so both levels are laid out again with capture
in their repairs. The clock roots are changed as well (the test branch of the
divided and ring multiplexers delayed), so that the test modes keep the
functional order, and the partition is repaired for the new windows.
