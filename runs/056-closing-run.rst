Run 056: closing run of the mended tree
=======================================

The partition and both tops from the RTL, in a clean clone with its own
build folder, the sign-offs with ``--record`` one after another, and the
project's checks beside and after them. The run took in three changes
since run 055:

- The partition's clock gates open while their registers' reset is asserted
  (commit c4ed0a5). Run 055's single-port netlist failed its ring run with a
  random power-up state because the top's release register can start at 0,
  so that the partitions' resets are low from time zero and have no falling
  edge in the simulator; a register behind a gate that opens only in its own
  slot, such as the sticky ``residual_saturated``, kept its power-up value
  until then. The RTL bench with random power-up state showed the same in 3
  of 24 seeds, and the base top's netlist hit a write-after-read assertion
  with seed 17. A unit testbench of the partition's power-up fails on the
  earlier RTL with 85 errors and passes now.
- The tops' clock steps correct the placement estimate by a global route of
  the whole top (commits 9e95dc6 and 1a6b222). In run 055 the single-port
  top's clk_bb trunks detoured through the gaps between the partitions, so
  the partitions' clk_bb pins came 0.27 to 0.39 ns after their clk_mac pins
  where the estimate gave +0.05 to +0.10 ns; a global route of that tree
  stage gave +0.26 to +0.30 ns. The related-clock step measures the error
  once, the partition-pin step at every step, and takes back a step that the
  route shows no better. The same commit moves an SRAM clock pin up its
  tree toward its read lead at the tree stage, within 0.7 ns of the latest
  register, where the ECO stage did it after routing in run 055.
- The single-port top accepts a global route that ends with overflow and
  tries a partition pin move of two levels (commit 9c443e0): its global
  route stopped on 471 short gcell edges at the mouths of the gaps (up to
  177% beside ``u_canceller2``), and a trial of the same database routed in
  detail with no marker.

The partition was built at commit ef929c3 and ``ics_top`` at 1a6b222; the
later commits change neither's commands (the new options are settings of
the single-port top), so their databases were marked current in stage
order. The single-port top was built at 9c443e0. ``ics_top``'s first
sign-off failed only on the stale ``signoff/pending`` row of its setup
floor ("nothing fails under the pending row"); the row was taken out
(commit 4807f25) and the sign-off run again on the same databases.

.. code-block:: text

   SIGNOFF PASS ics_canceller: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS ics_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ics_top_sp: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  gatesim      24 of 24 items passed, 675 s      (ics_top_sp)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``ics_canceller``
     - ``ics_top``
     - ``ics_top_sp``
   * - setup, func, slow (floor +1.714 / +0.597 ns)
     - +2.061 ns (run 055: +2.242)
     - +0.714 ns (+0.572)
     - +0.952 ns (+0.233)
   * - hold
     - +0.097 ns (+0.080)
     - +0.122 ns (+0.116)
     - +0.118 ns
   * - power on the workload
     - 11.69 mW (11.39)
     - 73.55 mW (72.22)
     - 74.69 mW
   * - die
     - 0.561 mm2
     - 5.223 mm2
     - 4.784 mm2
   * - lines / branches covered
     - 99.1 / 97.0 %
     - 99.6 / 98.7 %
     - 99.6 / 98.7 %
   * - mutants caught, all / control
     - 93.3 / 95.0 %
     - 93.3 / 95.0 %
     - 90.0 / 95.0 %
   * - static IR drop, worst rail
     - 0.039 %
     - 0.096 %
     - 0.251 %

DRC reported no marker and LVS was clean at every level. In the flow's own
timing, ``ics_top`` read +0.574 ns after its repair stage and +0.702 ns at
the end, and its ECO stage found nothing to mend, where in run 055 it moved
an SRAM clock pin and lost 0.14 ns on the scan input links. The single-port
top read +1.070 ns after its repair stage and +1.081 ns on the extracted
wires ahead of its ECO stage (+0.133 ns in run 055); that stage repaired
shift hold from +0.059 ns and left +0.867 ns at the end.

Project checks
--------------

.. code-block:: text

   flat-timing ics_top: routed netlists, 0 of 6 mode and corner runs failed
   clock-spread ics_top: routed netlists, 0 of 6 mode and corner runs failed
   flat-timing ics_top_sp: routed netlists, 0 of 6 mode and corner runs failed
   clock-spread ics_top_sp: routed netlists, 5 of 6 mode and corner runs failed
   four-state ics_top: 0 of 2 simulations failed
   four-state ics_top_sp: 0 of 2 simulations failed
   outline-check ics_top: 0 failures
   outline-check ics_top_sp: 0 failures
   antenna-check: 0 of 3 levels failed
   FAR_TAPS 8 and 24, both configurations: 12 passed, 0 failed each

The reset-crossing check and its self-test passed on the three synthesized
levels, and the scan shift passed on every chain of the three routed
netlists (2, 8 and 8 chains).

``ics_top``: the partitions' clk_bb pins landed -0.072 to +0.057 ns after
their clk_mac pins in func (window -0.10 to +0.20), clk_mac skew was
0.766 ns at the slow corner (an SRAM read clock at 2.256 ns), and clk_test
skew in shift and capture the same 0.766 ns, against 0.8 ns.

``ics_top_sp``: its func pins landed -0.064 to +0.088 ns, and its flat
timing passed (func fast hold +0.077 ns) where run 055 read -0.190 ns.
Its clock-spread check failed five of six sessions:

.. code-block:: text

   FAIL slow clk_mac skew 0.868 ns, limit 0.8, u_delay_line1.u_sram_a.u_macro/A_CLK at 2.487 to u_delay_line0.read_word_a[12]$_DFF_PN0_/CLK at 3.355
   FAIL shift slow clk_test skew 1.441 ns, limit 0.8, u_delay_line1.u_sram_a.u_macro/A_CLK at 2.545 to u_ring_head.data_q[7]$_DFF_PN0_/CLK at 3.986
   FAIL shift slow top clk_ring to clk_bb spread 0.908 ns, limit 0.25
   FAIL shift slow u_canceller0 clk_ring pin +0.420 ns after clk_bb pin, window -0.10 to +0.20
   FAIL shift fast top clk_ring to clk_bb spread 0.294 ns, limit 0.25

In the test modes the clk_ring tree trails: the tree stage put the top's
clk_ring leaves within +0.04 ns of the clk_bb leaves they exchange with
(slow) behind nine root delay buffers and the partitions' clk_ring pins
within +0.19 ns of their clk_bb pins, and routing put them 0.86 to 0.91 ns
and 0.29 to 0.42 ns after. The step judges the test modes on the
functional arrivals plus the offsets that clk_test adds at the root
multiplexers, measured once on placement, and the global-route correction
measures functional arrivals only, so a route of clk_test to the
multiplexers that differs from its estimate is not seen. That is the first
suspect; it was not measured in this run. The clk_mac skew comes from the
SRAM step's floor, taken 0.7 ns below the latest register at the tree stage,
where routing moved the latest register 0.29 ns later.

The routed tops are pictured in ``runs/top-run056.png`` and
``runs/top-sp-run056.png``.

.. image:: top-sp-run056.png
   :width: 600
   :alt: ics_top_sp routed in run 056: single-port SRAMs on the north and south edges, the four partitions between them

Not run
-------

The release sign-offs and the hand-off views were not run. The checks
above ran beside the sign-offs, each top's flat timing and clock spread
once its sign-off had written its parasitics. Flat timing reads the
partitions' parasitics from the flow's extraction, as its notes say.
