Run 038: closing sign-off of release 1.1
=========================================

``make -k signoff SIGNOFF_RECORD=--record`` from a clean checkout of commit
65b1547 with build/ empty, in 93 minutes (5,584 s). It rebuilt both levels
to GDS and ran both whole sign-offs in func, shift and capture, and every
project check. The layout is attempt 4 of run 037.

Verdicts::

  SIGNOFF PASS ics_canceller: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS ics_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  flat-timing: routed netlists, 0 of 6 mode and corner runs failed
  clock-spread: routed netlists, 0 of 6 mode and corner runs failed
  four-state: 0 of 2 simulations failed
  outline-check: 0 failures
  PASS scan-check ics_canceller: 2 chains shifted in 1 s
  PASS scan-check ics_top: 8 chains shifted in 2 s
  antenna-check: 0 of 2 levels failed
  FAR_TAPS 8: 11 passed, 0 failed
  FAR_TAPS 24: 11 passed, 0 failed

The lock item is not applicable in a clone, which has no locked limits beside
it. It is compared in the release sign-off (run 039). ``runs/signoff.csv``
holds this run's figures.

Timing against release 1.0 and run 035
--------------------------------------

Sign-off, worst slack per mode at the slow (setup) and fast (hold) corner, ns:

=============  ========  =======  =======  ================  ================
level          mode      setup    hold     run 035           1.0
=============  ========  =======  =======  ================  ================
ics_canceller  func      +2.127   +0.087   +1.870, +0.100    +1.764, +0.078
ics_canceller  shift     +7.933   +0.091   +7.914, +0.100    +7.984, +0.083
ics_canceller  capture   +7.933   +0.091   +6.980, +0.100    new
ics_top        func      +0.896   +0.129   +0.871, +0.024    +0.647, +0.102
ics_top        shift     +7.590   +0.109   +7.614, +0.024    +7.390, +0.079
ics_top        capture   +5.479   +0.103   +5.384, +0.024    new (-2.686)
=============  ========  =======  =======  ================  ================

The functional setup slack at the slow corner is above release 1.0 at both
levels (+0.363 ns partition, +0.249 ns top), so the specification's 0.05 ns
margin holds; the partition's repairs keep 1.9 ns of setup. The worst hold
paths are now the partition's ``ref_b_data`` inputs (+0.087 ns), an ADC
interface scan path in func (+0.129 ns) and the scan_en tree in capture
(+0.103 ns) at the top. The SRAM A write-data pins, the top's worst hold in
run 035 (+0.024 ns), read +0.237 ns in func, shift and capture
(``scripts/sram_write_hold.tcl`` on this run's sign-off database, SPEF and
cell library copy, one mode a session).

Flat timing, worst between registers and macros: func setup +0.871 ns slow
(SRAM A read data into ``read_word_a``), func hold +0.099 ns fast; capture
setup +15.164 ns slow, capture hold +0.099 ns fast and +0.302 ns slow. The
scan_en tree is timed at 20,799 endpoints: setup +5.376 ns slow, hold
-0.030 ns fast at four top registers, a port path that the check leaves to
sign-off (its note says why: the session's mean clk_test arrival takes in the
partitions' registers and the SRAM clock pins), where the top's capture hold
is +0.103 ns on the same path. In shift at the fast corner the flat session
reads one port path, ``adc2_data[8]``, at -0.002 ns, where sign-off reads
+0.109 ns; it is judged by sign-off for the same reason.

Clock spread
------------

.. list-table::
   :header-rows: 1

   * - figure
     - slow / fast, ns
     - limit, ns
   * - clk_test insertion, min / mean / max
     - 2.058 / 2.583 / 2.728, 0.857 / 1.109 / 1.279
     -
   * - clk_test skew
     - 0.670 / 0.422
     - 0.8
   * - partition clk_bb pins after clk_mac, test modes
     - -0.378 to -0.281 / -0.165 to -0.094
     - -0.50 to -0.10 / -0.35 to 0.00
   * - partition clk_ring pins after clk_bb, test modes
     - +0.058 to +0.189 / -0.038 to +0.062
     - -0.10 to +0.20
   * - partition clk_bb pins after clk_mac, func
     - -0.041 to +0.057 / -0.028 to +0.043
     - -0.10 to +0.20
   * - top clk_ring to clk_bb leaves
     - 0.077 / 0.129
     - 0.25
   * - partition clk_ring to clk_bb leaves
     - 0.060 to 0.197 / 0.008 to 0.083
     - 0.25
   * - clock insertion from the port, func (clk_mac, clk_conv, clk_bb)
     - 2.736, 2.881, 3.172 / 1.197, 1.290, 1.489
     - 4.6, 5.0, 5.0
   * - skew, func (clk_mac, clk_conv, clk_bb)
     - 0.601, 0.139, 0.388 / 0.292, 0.096, 0.304
     - 0.8
   * - related spread, func
     - 0.492 / 0.287
     - 0.8

Every figure is inside. The clk_test skew runs from an SRAM read-clock pin
(built 0.4 ns ahead) to a top clk_bb register. The figure with least room is
u_canceller2's clk_ring pin in the test modes, +0.189 ns after its clk_bb
pin against +0.20 ns at the slow corner; that partition's clk_ring leaves
are also the latest against its clk_bb leaves (0.197 ns).

Other figures
-------------

================================  ==================  ==================
figure                            ics_canceller       ics_top
================================  ==================  ==================
static IR drop                    0.035%              0.084%
power on the workload             13.26 mW            88.79 mW
placed cells (fill aside)         19,541              45,755
synthesized cells                 16,701              34,477
lockup latches in the chains      5                   22
RTL coverage, lines / branches    99.04% / 96.88%     99.56% / 98.65%
mutants, all / control            28/30, 19/20        29/30, 19/20
DRC markers, LVS                  0, clean            0, clean
================================  ==================  ==================

The whole block places 123,919 cells (45,755 + 4 x 19,541).

The partition's timing views were written one corner a session, as before;
the fast view's clock-to-output (``res_data[7]``, 1.213 to 1.756 ns over the
load table) is well under the slow view's (2.823 to 4.151 ns), so the fast
view carries fast delays.

Layout pictures: ``runs/top-final.png`` and ``runs/canceller-final.png``.
