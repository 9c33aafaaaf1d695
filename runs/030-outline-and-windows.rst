=================================================================
Run 030: a new outline, partition clock windows and the ECO stage
=================================================================

Run 021 left three misses: the die at 1.72 to 1 against about two, one gap
between partitions at 30.24 um, and flat hold at -0.028 ns inside the
partitions. This run redesigned the outline, gave the partition a budget for
its clock pins, and added spare cells and an ECO stage. Layouts were built
with ``make gds-ics_canceller abstract-ics_canceller gds-ics_top`` (4 threads,
8 for the router), about three minutes from synthesis to both GDS, at
commits 4bad53c to e7fb363.

Outline candidates
==================

Both candidates were taken to detailed placement of the top (ideal clocks,
slow corner) on the same netlists and judged there. The die area of the
outline at RTL freeze is 5.51 mm2, and both keep every gap at 29.76 um.

.. list-table::
   :header-rows: 1

   * - figure
     - A: clk_conv stages in 195 um edge strips
     - B: squarer partition, 75 um strips
   * - partition die
     - 697.44 x 812.70 um
     - 738.72 x 767.34 um
   * - top die, ratio
     - 3,318.72 x 1,659.42 um, 2.00
     - 3,244.32 x 1,621.62 um, 2.00
   * - die area
     - 5.507 mm2
     - 5.261 mm2
   * - channels north / south
     - 215 / 170 um, 67.1% / 66.1%
     - 219 / 173 um, 67.8% / 68.2%
   * - edge strips
     - about 30% full (92,000 and 73,000 um2 of cells)
     - converter interfaces only
   * - placement overflow
     - 0.097
     - 0.097
   * - long wires / buffers added by repair
     - 276 / 1,370
     - 140 / 672
   * - worst setup clk_mac (SRAM read) / clk_conv / clk_dac
     - +0.313 / +5.070 / +7.857 ns
     - +0.320 / +5.596 / +7.583 ns
   * - ADC inputs against clk_adc, setup / hold
     - +8.252 / +1.198 ns
     - +8.176 / +1.196 ns
   * - DAC outputs against clk_dac, setup / hold
     - +7.830 / +1.322 ns
     - +7.583 / +1.333 ns

In A the aspect ratio fixes the strips' width, and the strips can only take
the converter stages, so a fifth of the die stays two-thirds empty while the
channels are as full as in B. Its strips also send every path's clk_bb words
up to 3 mm along the channels, which doubled the long-wire buffers. B keeps
the port budgets and timing of A with 4.5% less area, so B was taken. The
partition keeps its 58% (57.8% at the floorplan) and is laid out again.

The trial also showed that the converter interfaces had never stayed in
their edge strips: the scan swap after the floorplan destroys each flop and
creates its twin, and the twin was not in the strip's group, so only the
interfaces' gates were held there. The twins now join the group.

Clock pin windows
=================

The flat miss of run 021 came from the partition repairing hold as if its
clk_mac and clk_bb pins were reached together. The specification now gives
the window of each clock pin after the clk_mac pin, and the partition's
repairs (after the tree, at global route, and in the ECO stage) time source
latencies on its pins at both ends. The flat design measured the shift mode
too, where clk_test reaches clk_bb and clk_ring ahead of clk_mac, because it
skips the dividers, so shift has windows of its own.

The windows were set three times, each judged on the routed, flat design:

.. list-table::
   :header-rows: 1

   * - windows (func clk_bb; shift clk_bb, clk_ring)
     - what the routed pins gave
     - change
   * - -0.02 to +0.12; none
     - func clk_bb -0.021 to -0.029 ns (the tree step had estimated up to
       +0.057), shift hold -0.015 ns on a clk_mac to clk_ring step
     - windows for shift, func window wider
   * - -0.05 to +0.15; -0.40 to 0.00, -0.30 to +0.05
     - passed once, then the next layout put clk_ring pins at -0.362 ns
       (slow), since nothing steered them
     - windows wider, and the top steers clk_ring too
   * - -0.10 to +0.20; -0.45 to +0.05, -0.45 to +0.10
     - clk_ring aimed at -0.15 ns came out at -0.03 to +0.02 ns, so it is
       aimed at -0.25 ns
     - none

In shift clk_test reaches the clk_ring pins with the same offsets as the
functional clocks (-0.448 against -0.452 ns on ``u_canceller0``), so the top
steers them in the functional mode. The last layout gave:

.. list-table::
   :header-rows: 1

   * - offset after the clk_mac pin, routed, flat
     - window
     - slow
     - fast
   * - clk_bb, func
     - -0.10 to +0.20 ns
     - +0.030 to +0.099 ns
     - +0.013 to +0.024 ns
   * - clk_bb, shift
     - -0.45 to +0.05 ns
     - -0.306 to -0.237 ns
     - -0.126 to -0.116 ns
   * - clk_ring, shift
     - -0.45 to +0.10 ns
     - -0.226 to -0.129 ns
     - -0.079 to -0.061 ns

The same run showed two faults at the top. The SRAM write clocks, built
0.5 ns ahead like the read clocks, put clk_bb skew over the whole design at
0.832 ns against 0.8, so port A now leads by 0.25 ns (skew 0.304 ns after).
Flat timing read hold on top paths up to 0.03 ns worse than the top's own
session on the partitions' views, so the top's ECO stage now aims at
0.06 ns. Paths from input ports missed by 0.028 ns in the flat session
because the constraints' helper takes the mean clk_mac arrival there over the
partitions' registers and the SRAM clock pins too, while sign-off, with the
partitions as views, passed the same paths (worst func fast hold +0.315 ns).
The flat check now judges paths between registers and macros and reports
port paths as notes.

With the last windows the partition's repair after the tree placed 418 hold
buffers. ``make flat-timing clock-spread outline-check`` passed every item
(commit e7fb363):

::

    PASS func fast hold worst slack 0.090 ns, u_canceller0/u_reference.near_shift[144]$_DFF_PN0_/Q -> u_canceller0/u_near_bank.g_tap[15].value[16]$_DFF_PN0_/SCD
    PASS shift fast hold worst slack 0.090 ns, u_canceller0/u_reference.near_shift[144]$_DFF_PN0_/Q -> u_canceller0/u_near_bank.g_tap[15].value[16]$_DFF_PN0_/SCD
    flat-timing: routed netlists, 0 of 4 mode and corner runs failed
    clock-spread: routed netlists, 0 of 4 mode and corner runs failed
    PASS die 3244.32 by 1621.62 um, width 2.00 times the height, 1.8 to 2.2
    PASS channel u_canceller1 to u_canceller2 29.76 um, at most 30.0

A sign-off run of the top on the layout before these last changes (the
second window set, commit ed5256a) passed whole (``SIGNOFF PASS ics_top: 30
passed``, 36 minutes, setup +0.272 ns, hold +0.053 ns), and one with ``--only
timing,clocks,electrical,slack`` on the last layout passed its 8 groups
(setup +0.647 ns, hold +0.079 ns).

Spare cells and the ECO stage
=============================

Spare groups (a nand2, a nor2, an inverter, a flop and their tie cell) are
placed after global placement: 36 groups (180 cells for 17,731 logic cells)
in the partition and 102 groups (510 cells) in the top. The floorplan check
leaves them out of its scan-flop count.

The ECO stage runs on each level's routed database in both modes at both
corners, on extracted wires. In the last layout it had nothing to mend (worst
hold +0.049 ns in the partition against a target of +0.02 ns, +0.063 ns at the
top against +0.06 ns). In the layout before, the top's stage found hold at
+0.037 ns against its new target, placed hold buffers and routed 241 nets
again, for +0.106 ns.
To see it work, it was run on a copy of the partition's routed database with
a hold target of 0.10 ns (``LAYOUT_ECO_HOLD_MARGIN=0.10``):

.. list-table::
   :header-rows: 1

   * - hold, partition
     - before
     - after
   * - func slow / fast
     - +0.255 / +0.057 ns
     - +0.367 / +0.104 ns
   * - shift slow / fast
     - +0.234 / +0.053 ns
     - +0.367 / +0.117 ns
   * - setup, worst
     - +1.770 ns
     - +1.765 ns

It found 164 endpoints under the target, placed 354 hold buffers and routed
758 nets again with no router marker, in 8.4 s.

Two faults of the stage were found on the way. Its first version judged
timing after ``extract_parasitics`` alone, which left the timer on estimated
wires: it saw hold at -0.275 ns on a top that passed, and mended it. It now
writes and reads back the extraction. The partition's sign-off then failed
on a bare input port (``rst_ring_n``), so the kept port buffer that the top
had is now placed at both levels.
Pictures
========

``outline-a-placed.png`` is candidate A at detailed placement,
``top-placed.png`` and ``top-final.png`` the chosen outline placed and routed,
``canceller-final.png`` the routed partition, all from this run's last layout.
