Run 034: both levels laid out again with capture in the repairs
================================================================

Both levels were rebuilt from synthesis with the capture mode beside func and
shift in every repair after the tree (after the tree, on the global routes
and in the ECO stage), and with the top's clock roots changed so that the
test modes keep the functional order. Each attempt was judged by sign-off's
timing group (``--only timing``) on the routed level, since the whole flow of
a level takes 7 minutes (partition) or 20 minutes (top). The figures that
matter here are the functional setup slack at the slow corner, which may fall
by at most 0.05 ns from release 1.0 (+1.764 ns partition, +0.647 ns top), and
hold in every mode.

Test branch at the clock roots
------------------------------

The top's clock tree step now measures, at both corners, how much later the
clk_bb root multiplexer's output is than the clk_mac one in func and in
capture, and adds buffers on the clk_test input of the clk_conv, clk_bb and
clk_ring multiplexers until the two agree::

  clock test branch: -0.297/-0.122 ns against func with 0 buffers
  clock test branch: -0.183/-0.076 ns against func with 1 buffers
  clock test branch: -0.089/-0.033 ns against func with 2 buffers
  clock test branch: 0.012/0.007 ns against func with 3 buffers

The same step records what the test modes add to each root's offset after
clk_mac (clk_bb +0.012 / +0.007 ns, clk_ring +0.480 / +0.203 ns, since clk_ring
has no divider in func), and steers the partitions' clk_ring pins in capture
terms with it. The top's clk_ring leaves are held within 0.25 ns of its clk_bb
leaves in capture (tree step: +0.030 / -0.016 ns).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - func setup, slow, ns
     - cause of the worst path
   * - partition 1
     - capture in the repairs, test windows -0.15 to +0.25 ns
     - +1.679 (-0.085)
     - ``scan_in[1]`` into a clk_bb register, the first of its chain: the
       late end of the clk_bb window needs 0.2 ns more hold delay on it
   * - partition 2
     - the largest tree (clk_mac) starts each chain
     - **+1.870** (+0.106)
     - reset port paths; hold +0.100 ns fast in every mode
   * - top 1
     - capture in the repairs, test branch delayed
     - +0.173 (-0.474)
     - ``scan_in[3]`` across the die to the ring's falling-edge register
       that leads its chain, one unbuffered 225 fF wire
   * - top 2
     - repairs keep 0.7 ns of setup
     - +0.548 (-0.099)
     - the same scan links; the router's session times them 0.25 ns better
       than sign-off, because its budget helper picks another reference
       register, so the repair saw nothing to mend
   * - top 3
     - repairs keep 1.0 ns, root balance stops 0.1 ns inside its windows
     - +0.559 (-0.088)
     - the same scan links; the ECO repair ran (77 nets) but could not
       shorten the wire
   * - top 4
     - the falling-edge ring registers end each top chain instead of
       leading it
     - **+0.907** (+0.260)
     - reset synchronizer into a partition; the scan link now starts beside
       the scan pins. clk_ring pins routed at -0.14 to -0.26 ns (slow),
       outside the -0.15 ns window end at three instances
   * - top 5
     - clk_ring pins aimed at +0.05 ns in place of -0.05 ns
     - closing run
     - see run 035

Top 4 in sign-off (``--only timing``)::

  setup_slack_func_slow_1p08V_125C_ns     0.906908
  setup_slack_capture_slow_1p08V_125C_ns  5.659555
  hold_slack_capture_fast_1p32V_m40C_ns   0.082755
  hold_slack_shift_fast_1p32V_m40C_ns     0.082755

The flat timing check on partition 2 and top 4 passed in all six mode and
corner runs. In capture it timed scan_en at 20,799 endpoints: setup +5.852 ns
slow (was -2.986 ns in run 033), hold at the fast corner -0.012 ns at one
top register (``u_interpolator1.stream[36][12]``), a port path that the check
leaves to sign-off, where the top's capture hold is +0.083 ns. The clock-spread
check found the clk_ring pins of top 4 outside the window, which top 5 aims to
cure, and clk_test skew of 0.991 ns at the slow corner against 0.8 ns (see
run 035).

Not kept
--------

The aim of -0.05 ns for the clk_ring pins came from release 1.0, where routing
had moved them about 0.15 ns later than the tree step's estimate. Here
routing moved them 0.07 to 0.16 ns earlier, so the pins are now aimed at the
middle of the window.
