Run 057: the single-port top's test-mode clocks, an attempt
============================================================

Run 056 left the single-port top's clock-spread check failing five of six
sessions. On its tree-stage database, with the test modes timed directly,
the top's clk_ring leaves stood 0.96 ns after the clk_bb leaves they
exchange with in capture (slow), where the exchange step had left them
within 0.05 ns: the partition-pin step had moved the partitions' clk_ring
pins two levels up, onto the nets of the root's delay cells
(``sg13g2_buf_2``), whose long wires to the partitions slowed the whole
clk_ring tree. The clk_mac skew of 0.868 ns came from the SRAM step's floor,
0.7 ns below the latest register at the tree stage, where routing moved
that register 0.17 ns later.

Commit 899709b, for the single-port top only, hung a two-level move behind
a ``sg13g2_buf_8`` tap placed beside the net's driver and kept the SRAM
clock pins within 0.55 ns of the latest register. The top was built again
from its floorplan in run 056's clone and signed off.

.. code-block:: text

   PASS slow clk_mac skew 0.705 ns, limit 0.8 (run 056: 0.868 ns, failing)
   FAIL func slow u_canceller2 clk_bb pin -0.106 ns after clk_mac pin, window -0.10 to +0.20
   FAIL shift slow u_canceller0 clk_ring pin +0.804 ns after clk_bb pin, window -0.10 to +0.20
   FAIL shift slow top clk_ring to clk_bb spread 0.813 ns, limit 0.25
   FAIL shift slow clk_test skew 1.291 ns, limit 0.8
   clock-spread ics_top_sp: routed netlists, 5 of 6 mode and corner runs failed
   flat-timing ics_top_sp: routed netlists, 0 of 6 mode and corner runs failed

The skew was mended, but the clk_ring pins came 0.60 to 0.80 ns after their
clk_bb pins in the test modes (0.29 to 0.42 ns in run 056), and one clk_bb
pin left its window by 0.006 ns. The tap takes the pin's wire off the
delay cells, yet single-level moves still land pins on them, and the
pin step judges each pin alone, so the later partitions' moves shift the
earlier ones and the top's clk_ring leaves. The step's last figure for
u_canceller0's clk_ring pin (+0.07 ns in capture) and a direct capture
timing of the finished tree-stage database (+1.02 ns) differ by 0.95 ns;
how much of that the later partitions' moves caused, and how much the
step's model of the test modes (functional arrivals plus the root
multiplexers' offsets), was not measured. Commit 250e582 takes 899709b back, so the tree returns to run
056's signed-off flow; the run's sign-off figures were not recorded in
``runs/signoff.csv``.

Its sign-off (``SIGNOFF FAIL ics_top_sp``: setup +1.109 ns, hold
+0.112 ns, 74.52 mW) failed the electrical check, on a slew of 2.726 ns
against 2.507 ns at the slow corner on one repair buffer's net
(``rebuffer263``, into ``u_frame_counter.bb_cycle[1]``'s reset pin, which a
tie holds). Its other sign-off checks passed (every gate-level run among
them), as did its strict antenna deck and the scan shift.
