Run 035: closing sign-off of release 1.1 candidate
===================================================

``make -k signoff SIGNOFF_RECORD=--record`` from a clean checkout of commit
7244438 with build/ empty, in 88 minutes. It rebuilt both levels to GDS and
ran both whole sign-offs in func, shift and capture, and every project
check. The bench change of commit 7a34d81 (run ``reset_midtraffic``) came
after this run, and the release sign-off (run 036) ran it.

Verdicts::

  SIGNOFF PASS ics_canceller: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS ics_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  flat-timing: routed netlists, 0 of 6 mode and corner runs failed
  clock-spread: routed netlists, 5 of 6 mode and corner runs failed
  four-state: 0 of 2 simulations failed
  outline-check: 0 failures
  PASS scan-check ics_canceller: 2 chains shifted in 0 s
  PASS scan-check ics_top: 8 chains shifted in 1 s
  antenna-check: 0 of 2 levels failed
  bench at FAR_TAPS 8 and 24: 20 runs passed

The lock item is not applicable in a clone, which has no locked limits beside
it. It is compared in the release sign-off (run 036).

Timing against release 1.0
--------------------------

Sign-off, worst slack per mode at the slow (setup) and fast (hold) corner:

=============  ========  =============  =============  ==============
level          mode      setup, ns      hold, ns       1.0 setup, hold
=============  ========  =============  =============  ==============
ics_canceller  func      +1.870         +0.100         +1.764, +0.078
ics_canceller  shift     +7.914         +0.100         +7.984, +0.083
ics_canceller  capture   +6.980         +0.100         new
ics_top        func      +0.871         +0.024         +0.647, +0.102
ics_top        shift     +7.614         +0.024         +7.390, +0.079
ics_top        capture   +5.384         +0.024         new (-2.686)
=============  ========  =============  =============  ==============

The functional setup slack at the slow corner rose at both levels (+0.106 ns
partition, +0.224 ns top), so the 0.05 ns margin of the specification holds.
The top's hold fell to +0.024 ns in every mode, on the partition's
``res_data`` into the write port of SRAM A (clk_bb, whose pin the tree builds
0.25 ns ahead); the router's own session had it at +0.108 ns after the ECO
stage.

Flat timing, capture: setup +13.801 ns slow, hold +0.320 ns slow and
+0.011 ns fast (the same SRAM write-port path), no failing endpoint between
registers and macros. scan_en is timed at 20,799 endpoints: setup +5.439 ns
slow (-2.986 ns in run 033), hold at the fast corner -0.004 ns at six top
registers (``u_interpolator2``), a port path that the check leaves to
sign-off, where the top's capture hold is +0.024 ns at worst.

Clock spread
------------

.. list-table::
   :header-rows: 1

   * - figure
     - slow / fast
     - limit
   * - clk_test insertion, mean
     - 2.965 / 1.312 ns
     - 
   * - clk_test skew
     - **1.038** / 0.602 ns
     - 0.8 ns
   * - partition clk_bb pins, test modes
     - -0.044 to +0.057 / -0.098 to -0.032 ns
     - -0.15 to +0.25 ns
   * - partition clk_ring pins, test modes
     - -0.148 to -0.047 / **-0.186** to -0.089 ns
     - -0.15 to +0.25 ns
   * - partition clk_bb pins, func
     - -0.053 to +0.048 / **-0.103** to -0.037 ns
     - -0.10 to +0.20 ns
   * - top clk_ring to clk_bb leaves
     - **0.337** / **0.257** ns
     - 0.25 ns
   * - partition clk_ring to clk_bb leaves
     - 0.065 to 0.226 / 0.059 to 0.177 ns
     - 0.25 ns
   * - related spread, func
     - 0.382 / 0.207 ns
     - 0.8 ns

Four figures miss, and are listed in ``signoff/pending``:

- clk_test skew. It runs from an SRAM read-clock pin, which the tree builds
  0.5 ns ahead of the registers, to the latest clk_bb register. The delayed
  test branch keeps clk_bb 0.37 ns after clk_mac in the test modes as in func,
  where each clock's own skew is within 0.8 ns (0.707 ns clk_mac). In release
  1.0, with clk_bb early in test, it was 0.647 ns.
- The top's clk_ring leaves lead the clk_bb leaves that they exchange with by
  up to 0.337 ns, where the tree step estimated +0.030 ns. The step judges
  capture offsets as the functional ones plus a correction measured at the
  roots, and routing has not been compared with that estimate yet.
- u_canceller3's clk_ring pin at -0.186 ns (fast, test modes) and
  u_canceller0's clk_bb pin at -0.103 ns (fast, func), against window ends of
  -0.15 and -0.10 ns. The tree step estimates pins to about 0.1 ns.

Sign-off and flat timing pass in every mode with these offsets.

Cell counts: placed cells 19,326 a partition and 46,018 at the top (fill
aside), 123,322 in the whole block.

Layout pictures: ``runs/top-final.png`` and ``runs/canceller-final.png``.
