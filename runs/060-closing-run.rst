Run 060: closing run of the frame-phase mend
============================================

The functional reset's mend of the settings handshake (commit 6e2542d), laid
out and signed off at all three levels with every project check, in a clean
clone with its own build folder. The sign-offs ran with ``--record``, one
whole sign-off at a time.

The change
----------

``conv_cycle`` and ``bb_cycle`` have no reset, so at the first divided edge
after a functional reset they still held their values from the last edge
before the stop, and the settings handshake, whose clk_bb registers only the
ring reset clears, decided a waiting request a frame late. The frame counter
now has ``restart``, a clk_mac register that rises at the edge at which the
frame reset stops the dividers and falls at the edge after the one that
restarts them, and the handshake reads the phase of slot 15 from it at that
edge (specification, Divider stop and restart; design review, R43).

- ``frame-reset-test`` (commit be88933): 30 cases in each of the base and
  single-port configurations at FAR_TAPS 16 and 24 pass; on the RTL of
  03f6d1d each configuration fails with 55 errors (every request that clk_bb
  left after a slot-0, 4 or 8 edge decided 16 clk_mac cycles late, and an
  apply stopped after its slot-8 edge acknowledged at the first edge). Its
  self-test fails on both mutants. A first version of ``restart`` fell at the
  edge that it marks; the simulation, whose divided clocks rise a delta after
  clk_mac, read it low there, which the layout would not have done, and the
  test failed on it. ``restart`` now holds through that edge, and that first
  version is the mutant ``restart_early``.
- ``frame-phase-readers`` (commit 2c7effb) on both synthesized tops: 5,041
  readers of the counters, 5,036 held in clear by ``rst_conv_n`` or
  ``rst_bb_n`` at the first divided edge (4,164 of them behind gates), and the
  handshake's five registers (``pending``, ``applying``, ``refused_bb``,
  ``acknowledge_toggle``, ``ring_apply``) taking ``restart``. Its self-test
  fails on the top of 03f6d1d with those five registers named.
- ``reset-crossing``: 24, 185 and 181 listed crossings, the same lists as run
  056's; ``four-state`` passed on the RTL and the synthesized netlists of both
  tops; ``ring-reset-test`` (105 cases, both configurations) and
  ``testmode-assertions`` passed with their self-tests; the bench at FAR_TAPS
  8 and 24 in both configurations passed 48 of 48 runs.

The partition's RTL does not change. Its databases are run 056's, copied into
the clone and marked current in stage order; its sign-off was run again and
its RTL equivalence passed against this tree's files.

Layout
------

Both tops were synthesized and laid out from the RTL with the flow of commit
6e2542d. The single-port top closed as it came (the flow's own timing +0.663
ns setup, +0.072 ns hold). The base top did not, and three changes to the
flow's ECO stage followed, each run on the routed database of that top:

1. Hold cells on setup paths (commit 52a0384). Sign-off's timing group on the
   first layout read +0.055 ns of functional setup, against the specification's
   floor of +0.597 ns: six delay cells (3.7 ns at the slow corner) stood ahead
   of the scan lockup latch ``scan_lockup_9``, whose hold then had 0.95 ns to
   spare at the fast corner, and the ECO stage's hold repair on estimated
   wires had put delay cells on the paths from ``restart`` into the handshake
   (+0.462 ns). Global routing had timed clk_bb with a spread of 1.48 ns at the
   slow corner (0.80 ns once routed), and its hold repair laid 1,643 cells
   against it. The stage now takes a hold repair's cell out where it lies on a
   path below the setup margin, routes the change and repairs hold on the
   extracted wires within the margin.
2. Crossing entries (commit 09a0370). The single-port top's first sign-off
   failed its crossings check alone: the stitching had made
   ``u_adc_interface2.aligned_sample[1]`` the last register before
   ``u_canceller0``'s scan input, and the status synchroniser's source pattern
   ``*aligned*`` took that link before the scan-link entry. The scan-link
   entry now comes first in both tops' configurations; the single-port top's
   crossings check then passed (``--only crossings``).
3. Clock branches and SRAM clocks (commit 4d6c57f). With change 1 the base
   top signed off (+0.821 ns setup, +0.123 ns hold, 74.49 mW), but its
   clock-spread check failed 5 of 6 sessions on sign-off's parasitics: clk_bb
   skew 0.841 ns, clk_test skew 1.105 ns, and the top's clk_ring leaves 0.478
   ns before the clk_bb leaves they exchange with in shift and capture. The
   tree builder had hung two level-8 clk_bb buffers north of the partitions'
   row on a level-7 buffer south of it, over 3.3 mm of wire; the two came 0.3
   ns after the rest of their level once routed, and so did the 14 leaf
   buffers below them, which clock the handshake's, decimator 2's and
   downconverter 2's registers. The stage now gives such a
   branch its input from a buffer of its own tree on its own side of the row
   (four branches moved, none that clocks an SRAM), and then puts buffers
   ahead of an SRAM clock pin that stands earlier in shift than the latest
   register less 0.7 ns (one or two buffers ahead of seven read clocks).

On the base top's routed database the stage took seven hold cells out, moved
the four branches, routed them with no marker, delayed the seven read clocks,
and repaired hold on the extracted wires: +0.656 ns setup and +0.100 ns hold
on the flow's extraction. On the single-port top of this run and the
partition of run 056 each version of the stage found nothing to mend and
wrote the same netlist and DEF as before, so their databases were kept.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ics_canceller: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS ics_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ics_top_sp: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  crossings    12 of 12 items passed      (ics_top_sp, after commit 09a0370)
   PASS  gatesim      24 of 24 items passed      (each top)
   PASS  goals         6 of 6 items passed       (each top)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``ics_canceller``
     - ``ics_top``
     - ``ics_top_sp``
   * - setup, func, slow (floor +1.714 / +0.597 ns)
     - +2.061 ns
     - +0.690 ns
     - +0.699 ns
   * - hold, worst mode and corner
     - +0.097 ns
     - +0.091 ns
     - +0.119 ns
   * - capture setup slow / hold fast
     - +6.514 / +0.097 ns
     - +2.537 / +0.091 ns
     - +1.722 / +0.119 ns
   * - power on the workload
     - 11.69 mW
     - 74.47 mW
     - 74.10 mW
   * - placed cells
     - 19,127
     - 53,960
     - 51,841
   * - static IR drop
     - 0.039%
     - 0.328%
     - 0.106%

Before the ECO stage's clock steps, ``ics_top``'s sign-off had passed with
+0.821 ns setup, +0.123 ns hold and 74.49 mW on 53,762 placed cells; the
single-port top's first sign-off gave the figures above and failed only its
crossings check. The partition's figures equal run 056's.

Project checks
--------------

On sign-off's parasitics of the final layouts, the partition's included:

.. code-block:: text

   clock-spread ics_top: routed netlists, 0 of 6 mode and corner runs failed
   PASS shift slow clk_test skew 0.686 ns, limit 0.8, u_delay_line2.u_sram_b.u_macro/B_CLK at 2.267 to u_downconverter2.previous_q[2]$_DFF_PN0_/CLK at 2.954
   PASS slow clk_bb skew 0.538 ns, limit 0.8
   PASS shift slow top clk_ring to clk_bb spread 0.016 ns, limit 0.25
   flat-timing ics_top: routed netlists, 0 of 6 mode and corner runs failed (func slow setup +0.657 ns, func fast hold +0.078 ns)
   clock-spread ics_top_sp: routed netlists, 0 of 6 mode and corner runs failed
   PASS slow clk_conv skew 0.499 ns, limit 0.8
   PASS shift slow clk_test skew 0.527 ns, limit 0.8
   flat-timing ics_top_sp: routed netlists, 0 of 6 mode and corner runs failed (func slow setup +0.666 ns, func fast hold +0.069 ns)
   PASS scan-check ics_canceller: 2 chains shifted; ics_top: 8 chains; ics_top_sp: 8 chains
   outline-check ics_top: 0 failures; ics_top_sp: 0 failures
   PASS antenna-check ics_top: 0 markers on 0 gates, none above 220 (final.gds sha256 bc4764bcc9b5)
   PASS antenna-check ics_top_sp: 0 markers on 0 gates, none above 220 (final.gds sha256 2d4848d3b607)
   PASS antenna-check ics_canceller: 0 markers on 0 gates, none above 220 (final.gds sha256 7428abe375f9)
   four-state ics_top: 0 of 2 simulations failed; ics_top_sp: 0 of 2
   PASS reset-crossing: 24, 185 and 181 crossings, each listed with its reason
   PASS frame-phase-readers ics_top and ics_top_sp: 5041 readers; 5036 held by rst_conv_n or rst_bb_n (4164 behind gates), 5 take restart

The clock-spread and flat-timing checks of ``ics_top`` were first run with
the partition's netlist and parasitics from the flow, because the clone's
files had been marked current after the partition's sign-off; they were run
again on the partition's sign-off views, with the same verdicts (clk_mac
insertion 2.930 ns in place of 2.920 ns, the rest alike). On the first
layout of ``ics_top``, before the ECO stage's clock steps, the clock-spread
check had failed 5 of 6 sessions (above).

Every partition pin sits inside its window in every mode and corner; the
least room is ``u_canceller2``'s clk_bb pin in func at the slow corner
(``ics_top``, -0.087 ns against -0.10) and ``u_canceller3``'s in func at the
fast corner (``ics_top_sp``, -0.090 ns). Related spread is 0.657 ns at the
slow corner in ``ics_top``, from ``restart`` to the handshake's
``acknowledge_toggle``, and 0.505 ns in ``ics_top_sp``. Gated branches of
``ics_top`` sit -0.136 to +0.334 ns after their tree's free leaves at the
slow corner (two delay lines' read gates above the tree step's 0.3 ns,
since the moved branches made the free leaves earlier; +0.284 ns at most
before the ECO stage's clock steps), and of ``ics_top_sp`` -0.121 to +0.299
ns.


.. image:: top-run060.png
   :width: 600
   :alt: ics_top routed in run 060: SRAM rows on the north and south edges, the four partitions between them

.. image:: top-sp-run060.png
   :width: 600
   :alt: ics_top_sp routed in run 060: single-port SRAMs on the north and south edges, the same partitions

Not run
-------

The release sign-offs and the hand-off views were not run.
