==================================================
Run 021: the project's checks on the routed design
==================================================

The project's own checks beside the sign-off command, on the routed and
extracted top of run 020 and the partition of run 011 (``make flat-timing
clock-spread four-state outline-check scan-check SCAN_STAGE=final``, commit
4425001 for the RTL, 4 threads). Flat timing and the clock spread read both
levels' final netlists and parasitics from the sign-off runs, with the
partition's in all four instances.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - flat timing, func, slow
     - pass
     - setup +0.956 ns (SRAM B read data to its register), hold +0.078 ns
   * - flat timing, func, fast
     - fail
     - setup +2.450 ns, hold -0.028 ns (``u_canceller0`` forward_hold[0] to
       fwd_data[0], clk_mac into clk_bb)
   * - flat timing, shift, slow and fast
     - pass
     - setup +7.376 ns, hold +0.255 and +0.028 ns
   * - clock spread, slow
     - pass
     - insertion clk_mac 2.579, clk_conv 2.892, clk_bb 2.778 ns; skew 0.721,
       0.198, 0.582 ns; related spread 0.433 ns over 724 cross-ratio endpoints
   * - clock spread, fast
     - pass
     - insertion 1.105, 1.315, 1.243 ns; skew 0.315, 0.113, 0.333 ns; related
       spread 0.255 ns
   * - four-state reset, RTL and netlist
     - pass
     - no unknown on 60 control signals over 3 us after both resets
   * - scan shift, routed netlists
     - pass
     - 2 partition chains (1,438 and 1,439 cycles), 8 top chains (2,581 to
       2,584 cycles), no wrong or unknown bit
   * - outline
     - fail
     - die 3,080.16 x 1,787.94 um (1.72 to 1, the check wants 1.8 to 2.2);
       gaps 29.76, 30.24 and 29.76 um (limit 30)

The skew figures count every clock pin of a clock over the whole die, the
SRAM clocks that the tree builds 0.4 to 0.5 ns early included, which is why
clk_mac reads 0.72 ns where its registers spread by 0.06 ns.

The one flat miss lies inside the partition, on a clk_mac to clk_bb step, and
only shows when the top's clock pins drive it: the partition alone passes hold
by 0.035 ns. The top already brings each partition's clk_bb pin 0.01 to
0.04 ns after its clk_mac pin, the low end of its window, so the margin has
to come from the partition's own hold repair on those steps. That needs a new
partition layout and both sign-off runs again, and is the next work.

The outline misses because the top's logic needs 2.3 times its planned cells,
so its channels are taller, and the middle gap is 0.24 um wide because the
slices are rounded to the site grid from the left.
