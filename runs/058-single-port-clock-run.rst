Run 058: the single-port top's clk_ring tree and its test_mode net
=================================================================

Run 056 left the single-port top's clock-spread check failing five of six
sessions, most of it in shift and capture, where the clk_ring tree trailed.
This run measured the cause on run 056's tree-stage database, changed the
clock step of that top (commit 4582b3d) and the ECO stage of every level
(commit 09a988b), and built the single-port top again from its tree stage in
run 056's clone. The partition and ``ics_top`` stay as run 056 built and
signed them off.

What the tree stage did in run 056
----------------------------------

The single-port top's clk_ring tree has two levels: the root multiplexer
drives one ``sg13g2_buf_16``, which drives the four partitions' leaf
buffers and the top's own clk_ring branch. In capture the top's clk_ring
registers came 0.81 to 0.88 ns (slow) before the clk_bb registers that they
exchange data with, so the related-clock step put nine root buffers
(``sg13g2_buf_2``) ahead of the whole tree. That delayed the partitions'
clk_ring pins too, 0.47 to 0.88 ns past their clk_bb pins, and the
partition pin step then moved each pin up, three steps each, until all
four hung on one root buffer's output, four buffers above the tree. Their
2 mm of wire on that ``sg13g2_buf_2`` made the root buffers' chain 2.26 ns
long where 0.85 ns had been measured, so every clk_ring leaf trailed, as run 056's sign-off
read. The step judged each partition on its own pair, so it did not see
the others move. Timed directly in capture, the tree-stage database read the
same figures as the step's model (functional arrivals plus the root
multiplexers' offsets) to within 0.04 ns at both corners, so the model was
not the cause.

Changes
-------

- The test phase's root buffers go ahead of the top's own clk_ring branch
  only, below the root's first split (``related_test_roots top`` in the
  single-port top's settings). The partition pin step then delays each
  partition's clk_ring pin by delay cells of its own: 9, 6, 6 and 7 of them
  for ``u_canceller0`` to ``u_canceller3``, each pin's offset from +0.04 to
  +0.11 ns slow on a global route, against its window of -0.10 to
  +0.20 ns.
- The SRAM clock floor of the single-port top is 0.55 ns below the latest
  clk_mac register (0.7 ns in run 056).
- The pin step's two-level move goes (commit 708a7fb), since no level names
  it any more.
- The ECO stage replaces a buffer or inverter whose extracted load passes
  its Liberty limit. Its first sign-off failed the electrical check: an
  ``sg13g2_inv_1`` that repair had put on the test_mode net drove
  2.8 mm to the clock root multiplexers, 0.57 pF against 0.3 pF, and
  sign-off timed 3.76 ns of slew against 2.51 ns. The router's timer holds
  test_mode constant in every mode and checks no limit on its net. The
  stage now makes it an ``sg13g2_inv_4``. Run on the partition's and
  ``ics_top``'s routed databases of run 056, the stage found no such driver
  and wrote the same netlist and DEF, so their databases were kept and
  marked current in stage order; the single-port top's was built again from
  its ECO stage.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ics_top_sp: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  electrical   28 of 28 items passed
   PASS  gatesim      24 of 24 items passed

Setup +0.923 ns and hold +0.119 ns (run 056: +0.952 and +0.118), 74.63 mW
on the workload (74.69), 52,788 placed cells, static IR drop 0.259 %. The
sign-off ran with ``--record``; run 059's figures have since replaced these
in ``runs/signoff.csv``.

Project checks
--------------

.. code-block:: text

   clock-spread ics_top_sp: routed netlists, 3 of 6 mode and corner runs failed
   FAIL func slow u_canceller2 clk_bb pin -0.102 ns after clk_mac pin, window -0.10 to +0.20
   FAIL shift slow clk_test skew 0.878 ns, limit 0.8, u_delay_line1.u_sram_a.u_macro/A_CLK at 2.610 to u_adc_interface1.g_stage[3].word[2]$_DFF_PN0_/CLK at 3.488
   FAIL capture slow clk_test skew 0.878 ns, limit 0.8 (the same two sinks)
   scan-check ics_top_sp: 8 chains shifted
   outline-check ics_top_sp: 0 failures
   flat-timing ics_top_sp: routed netlists, 0 of 6 mode and corner runs failed (func fast hold +0.080 ns)
   PASS antenna-check ics_top_sp: 0 markers on 0 gates, worst ratio none, none above 220

Every clk_ring pair now passes: the top's clk_ring leaves sit -0.143 to
-0.074 ns (slow) and -0.056 to +0.015 ns (fast) after their clk_bb leaves
(limit 0.25 ns; run 056: 0.86 to 0.91 ns), the partitions' own pairs within
0.064 ns, and the partitions' clk_ring pins +0.011 to +0.087 ns after their
clk_bb pins (window -0.10 to +0.20 ns; run 056: +0.29 to +0.42 ns). clk_mac
skew is 0.773 ns at the slow corner (0.868 ns in run 056).

What still fails: ``u_canceller2``'s clk_bb pin lands 0.002 ns below its
functional window at the slow corner, where the tree stage aimed at
-0.05 ns; and clk_test skew in shift and capture is 0.878 ns. Its sinks, by
tree, on the flow's extraction in capture (slow): the SRAM clocks from
2.53 ns, three partitions' registers from 2.61 to 2.78 ns on all three of
their trees, ``u_canceller0``'s clk_mac registers from 3.05 ns, and the
top's clk_mac, clk_bb and clk_conv registers up to 3.28, 3.34 and 3.33 ns.
``u_canceller0``'s clk_mac pin had been buffered by the partition pin step;
the other three partitions' registers came 0.3 to 0.4 ns before the top's
clk_mac registers, measured on the routed database by the clk_mac pin's
arrival plus the mean latency in the partition's own latency report.

The routed top is pictured in ``runs/top-sp-run058.png``.

.. image:: top-sp-run058.png
   :width: 600
   :alt: ics_top_sp routed in run 058: single-port SRAMs on the north and south edges, the four partitions between them

Not run
-------

The partition's and ``ics_top``'s sign-offs were not run again; their
databases are run 056's (see above). The release sign-offs and the
hand-off views were not run.
