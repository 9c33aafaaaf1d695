======================================
Run 002: both levels through placement
======================================

Synthesis and the layout stages through detailed placement at both levels,
RTL at commit 1f2f1ea and flow at commit 72b2625 (``make layout pictures
check-floorplan``, 4 threads, 27 s in all). Timing is at the slow corner with
5% derates and ideal clocks, since no tree is built yet.

.. list-table::
   :header-rows: 1

   * - figure
     - ics_canceller
     - ics_top
   * - cells (synthesis)
     - 16,701
     - 34,409
   * - die (um)
     - 697.4 x 812.7
     - 3,080.2 x 1,787.9
   * - utilization
     - 57.8% at the floorplan, 59.3% placed
     - north channel 60.4% of its rows, south 61.3%
   * - placement overflow
     - 0.0996
     - 0.0928
   * - busiest routing spot
     - 101%
     - 97%
   * - clk_mac setup slack
     - +2.278 ns
     - +0.635 ns
   * - worst setup, all clocks
     - +1.907 ns (reset recovery)
     - +0.635 ns
   * - setup TNS
     - 0
     - 0
   * - hold (ideal clocks)
     - +0.158 ns
     - -0.427 ns, TNS -20.18 ns
   * - shift mode setup
     - +8.377 ns
     - +8.567 ns
   * - floorplan check
     - 13 of 13 passed
     - 20 of 20 passed

The placed WNS is positive at both levels, inside the target of -0.41 ns
(5% of the clk_mac period).

Worst paths
===========

- Partition, clk_mac: ``u_lms.rows_re_2[23]`` to ``u_lms.product_re_3[21]``,
  30 cells, 366 um, +2.278 ns.
- Top, clk_mac: SRAM B clock of ``u_delay_line0.u_sram_b`` to its read
  register, 2 cells, 50 um, +0.635 ns. Almost all of it is the SRAM's own
  clock-to-output, so the read register must stay beside the SRAM and the
  SRAM's read clock must not come late.
- Top, clk_dac: ``u_dac_interface2.dac_data[1]`` to ``dac2_data[1]``, 341 um,
  +7.9 ns.

How the top got there
=====================

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - B
     - scan_en and test_mode timed as clk_mac inputs
     - clk_bb -3.0 ns, clk_conv -2.5 ns, clk_mac -1.2 ns, all through the reset bypass or the scan enable
   * - C
     - test_mode held low, scan_en bounded by the shift mode's test-input budget, soft blockages in the 30 um gaps between partitions
     - clk_mac +0.64 ns, DAC paths 2 mm long, south channel at 70% of its rows
   * - D
     - converter interfaces fenced into the edge strips beside their ports
     - DAC paths one cell, at most 532 um
   * - E
     - channels resized from the placed area to 62% of their rows (284 and 226 um)
     - figures above

The top's congestion map showed cells pulled into the gaps between the
partitions and crowding at the gap mouths (run B). Soft blockages over the
gaps cleared it.

Open
====

- Hold at the top misses by 0.43 ns at the SRAM address pins, against the
  SRAM's 0.69 ns library hold with ideal clocks. This is left to hold repair
  after the clock tree.
- Scan flops are swapped but the chains are not stitched yet.
- The partition's timing views used by the top come from the placed
  partition with ideal clocks.
