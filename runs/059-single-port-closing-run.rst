Run 059: the single-port top's partition latency and SRAM clock floor
=====================================================================

Run 058 left two kinds of failure in the single-port top's clock-spread
check: ``u_canceller2``'s clk_bb pin 0.002 ns below its functional window,
and clk_test skew of 0.878 ns in shift and capture. Grouped by tree, the
clk_test sinks showed why: three partitions' registers on all three of
their trees came 0.3 to 0.4 ns before the top's clk_mac registers, and the
SRAM clocks before them. This run changed the single-port top's clock step
(commit 08b129f) and built that top again from its tree stage in run 056's
clone; the partition and ``ics_top`` stay as run 056 built and signed them
off.

Changes
-------

- A partition latency step, named by ``partition_latency_tolerance`` in a
  level's settings, brings each partition's clk_mac registers within 0.1 ns
  of the mean of the top's clk_mac registers, taking the registers'
  arrival as the clk_mac pin's arrival plus the mean latency of the
  partition's own tree from its latency report, on a global route of the
  whole top. Delay cells go ahead of a pin that is early; a late pin moves
  up its tree.
- The partition pin step then moves only the clk_bb and clk_ring pins
  against the clk_mac pin, so that the latency step's work stays.
- The clk_bb pins are aimed at the middle of their window, +0.05 ns after
  the clk_mac pin (-0.05 ns before).
- The step may take up to 16 delay cells (12 before): the clk_ring pins
  now take 10 each.
- The SRAM clock floor is 0.25 ns below the latest clk_mac register (0.55 ns
  in run 058). A trial of this run's tree stage with a floor of 0.40 ns,
  routed and checked on the flow's extraction, left the SRAM clocks the
  earliest clk_test sinks and clk_test skew at 0.724 ns, where sign-off had
  read 0.08 ns more than that extraction in run 058.

Tree stage
----------

The latency step put one delay cell ahead of each partition's clk_mac pin
and left the four partitions' registers +0.059 to +0.071 ns (slow) and
+0.021 to +0.032 ns (fast) after the top's, on a global route. The pin step
then took two to four steps for each clk_bb pin and ten delay cells for
each clk_ring pin, and left the clk_bb pins +0.027 to +0.056 ns (slow) after
their clk_mac pins and the clk_ring pins +0.027 to +0.090 ns (slow) after
their clk_bb pins in capture, on a global route. Each SRAM clock pin took
two delay cells and sat 0.002 to 0.054 ns above its floor of 2.555 ns.

Global routing accepted 3,587 short gcell edges (507 in run 058), the
tightest in the gap between ``u_canceller1`` and ``u_canceller2``, 212 % of
what detailed routing can fill near its north mouth; the rest of the map
was not read. Detailed routing left no marker. The flow's own timing read +0.765 ns setup and
+0.100 ns hold at the end; the ECO stage found nothing to mend and no
driver over its load limit.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ics_top_sp: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  electrical   28 of 28 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed

Setup +0.890 ns (floor +0.597 ns) and hold +0.073 ns (run 058: +0.923 and
+0.119), 74.89 mW on the workload, 52,121 placed cells, static IR drop
0.260 %. The sign-off ran with ``--record``; its figures are in
``runs/signoff.csv``. Hold is least at the fast corner, on a write data
path into a single-port SRAM, whose clock the new floor put later.

Project checks
--------------

.. code-block:: text

   clock-spread ics_top_sp: routed netlists, 0 of 6 mode and corner runs failed
   PASS slow clk_mac skew 0.443 ns, limit 0.8
   PASS slow clk_conv skew 0.799 ns, limit 0.8, u_upconverter1.tx_sample[3]$_DFF_PN0_/CLK at 3.082 to u_adc_interface1.g_stage[3].word[11]$_DFF_PN0_/CLK at 3.881
   PASS capture slow clk_test skew 0.799 ns, limit 0.8, u_upconverter1.tx_sample[3]$_DFF_PN0_/CLK at 2.786 to u_adc_interface1.g_stage[3].word[11]$_DFF_PN0_/CLK at 3.585
   PASS capture slow top clk_ring to clk_bb spread 0.192 ns, limit 0.25
   flat-timing ics_top_sp: routed netlists, 0 of 6 mode and corner runs failed (func fast hold +0.050 ns, func slow setup +0.867 ns)
   PASS scan-check ics_top_sp: 8 chains shifted
   outline-check ics_top_sp: 0 failures
   PASS antenna-check ics_top_sp: 0 markers on 0 gates, worst ratio none, none above 220

Grouped by tree on sign-off's parasitics, in capture at the slow corner,
the partitions' clk_mac registers now sit at 3.06 to 3.23 ns among the
top's (2.99 to 3.23 ns), their clk_bb and clk_ring registers at 2.97 to
3.14 ns, and the SRAM clocks at 2.79 to 2.98 ns; the clk_conv tree alone
spans 2.79 to 3.59 ns.

Every partition pin sits inside its window in every mode and corner: the
clk_bb pins -0.039 to +0.061 ns (slow) and -0.041 to +0.088 ns (fast) after
their clk_mac pins in func, and the clk_ring pins -0.019 to +0.074 ns
(slow) and -0.034 to +0.068 ns (fast) after their clk_bb pins in shift and
capture. The top's clk_ring leaves sit -0.192 to -0.097 ns (slow) and
-0.089 to -0.005 ns (fast) after the clk_bb leaves they exchange with, the
partitions' own pairs within 0.055 ns. The related spread is 0.428 ns
(slow) and 0.224 ns (fast).

Two figures pass with 0.001 ns to spare: clk_conv skew at the slow corner,
and clk_test skew in shift and capture at the slow corner, both between an
upconverter register and the gated registers of one ADC interface stage
(``u_adc_interface1.g_stage[3]``), the latest sinks of the clk_conv tree.
In run 058 the same stage's registers were the latest clk_test sinks too,
and clk_conv skew was 0.677 ns; why the clk_conv tree spread 0.122 ns more
in this run was not measured (the added delay cells and the denser global
route are suspects). The four-state check and the bench at
FAR_TAPS 8 and 24 were not run again, since the RTL and the synthesized
netlists are run 056's.

The routed top is pictured in ``runs/top-sp-run059.png``.

.. image:: top-sp-run059.png
   :width: 600
   :alt: ics_top_sp routed in run 059: single-port SRAMs on the north and south edges, the four partitions between them

Not run
-------

The partition's and ``ics_top``'s sign-offs were not run again; their
databases are run 056's, which commits 4582b3d to 08b129f do not change
(the new steps are settings of the single-port top, and the ECO stage's
driver check found nothing on their routed databases). The release
sign-offs and the hand-off views were not run.
