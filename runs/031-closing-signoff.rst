====================================================
Run 031: the closing sign-off from a clean checkout
====================================================

A fresh clone of commit 1440b98, with ``build/`` an empty folder, ran
``make -k signoff SIGNOFF_RECORD=--record`` (64 minutes).
It synthesized both levels, laid out both to GDS (the partition's DEF came
out byte-identical to the working build's), ran the whole sign-off of each
level, the project's checks, the scan shift on the routed netlists, the bench
at FAR_TAPS 8 and 24 and the strict antenna deck. ``runs/signoff.csv`` is the
figures file that this run recorded.

Verdicts
========

::

    SIGNOFF PASS ics_canceller: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS ics_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    flat-timing: routed netlists, 0 of 4 mode and corner runs failed
    clock-spread: routed netlists, 0 of 4 mode and corner runs failed
    four-state: 0 of 2 simulations failed
    outline-check: 0 failures
    PASS scan-check ics_canceller: 2 chains shifted in 0 s
    PASS scan-check ics_top: 8 chains shifted in 2 s
    FAR_TAPS 8: 10 passed, 0 failed
    FAR_TAPS 24: 10 passed, 0 failed
    PASS antenna-check ics_canceller: 0 markers on 0 gates, worst ratio none, none above 220 (build/ics_canceller/layout/final.gds sha256 043859b42251, 173 s)
    PASS antenna-check ics_top: 0 markers on 0 gates, worst ratio none, none above 220 (build/ics_top/layout/final.gds sha256 91331ded1eb2, 807 s)
    antenna-check: 0 of 2 levels failed

``lock`` is not applicable in the clone, because the locked limits are not
beside it. The limits files are the locked ones unchanged, and the runs in the
working checkout pass ``lock`` (run 030). ``record`` is not applicable because
the run recorded its own figures.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - ics_canceller
     - ics_top
   * - setup slack, worst mode and corner
     - +1.764 ns
     - +0.647 ns
   * - hold slack, worst mode and corner
     - +0.078 ns
     - +0.079 ns
   * - static drop, VDD / VSS
     - 0.037% / 0.030%
     - 0.059% / 0.065%
   * - power on the workload, typical
     - 13.08 mW
     - 89.7 mW, the partitions included
   * - cell area, wire length
     - 343,168 um2, 0.741 m
     - 933,650 um2, 2.524 m
   * - die
     - 738.72 x 767.34 um (566,849 um2, goal 570,000)
     - 3,244.32 x 1,621.62 um (5,261,050 um2, goal 5,530,000)
   * - DRC
     - 0 markers, 862 rules
     - 0 markers, 862 rules, 2,067 s
   * - LVS
     - clean, 41,626 instances
     - clean, 102,553 instances, partitions and SRAMs as black boxes
   * - coverage, lines / branches
     - 99.0% / 96.9%
     - 99.6% / 98.6%
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - clock slew, typical
     - 67.1 ps
     - 66.3 ps
   * - antenna, strict deck
     - 0 markers
     - 0 markers (807 s)

The project's checks on the flat design, with both levels' netlists and
sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - fast
   * - flat setup, func / shift
     - +0.888 / +14.676 ns
     - +2.183 / +17.297 ns
   * - flat hold, func / shift
     - +0.276 / +0.276 ns
     - +0.082 / +0.075 ns
   * - insertion clk_mac / clk_conv / clk_bb
     - 2.786 / 3.117 / 3.067 ns
     - 1.256 / 1.419 / 1.356 ns
   * - skew clk_mac / clk_conv / clk_bb (limit 0.8)
     - 0.647 / 0.207 / 0.318 ns
     - 0.325 / 0.164 / 0.207 ns
   * - related spread, whole design (limit 0.8)
     - 0.410 ns
     - 0.185 ns
   * - related spread in the top / u_canceller0 to 3
     - 0.387 / 0.265, 0.269, 0.410, 0.279 ns
     - 0.185 / 0.159, 0.177, 0.177, 0.152 ns

The flat check reported port paths as notes, all with positive slack. The
partitions' clock pins lay inside their windows at every instance, mode and
corner. The four-state check found no unknown on 60 control signals over 3 us
after both resets, on the RTL and on the synthesized netlists.

Latency
=======

The bench's latency run, on the RTL in sign-off's bench and again on the
netlists in its gate-level runs, measured the same latency in every path
after each of ten resets, at two programmed delays:

::

    reset 0, D 32: path 0 phase 1, peak 232 at DAC sample 410, 260 cycles less D (2115.9 ns)
    reset 0, D 32: path 3 phase 4, peak 232 at DAC sample 410, 260 cycles less D (2115.9 ns)
    reset 9, D 37: path 2 phase 7, peak 232 at DAC sample 450, 260 cycles less D (2115.9 ns)
    FIGURE fixed_latency_ns 2116
    FIGURE latency_spread_cycles 0

Not run
=======

Metal density (sign-off notes "density was not checked"), and the insides of
the SRAMs, which DRC and LVS take as the kit's black boxes. The rtl check
rests 432 of 30,521 compare points of the top on 20,000 random cycles, not a
proof (the chains' ``held_i`` registers).
