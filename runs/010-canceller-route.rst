=====================================================
Run 010: the partition routed and through sign-off
=====================================================

The partition ``ics_canceller`` was taken from its scan-stitched placement
through the clock tree, repair, global and detailed routing, fill and the GDS
merge (``make final-ics_canceller gds-ics_canceller abstract-ics_canceller``,
flow at commit ad62fe2, synthesis netlist of run 002, 4 threads and 8 for the
detailed router). The whole rebuild from the floorplan takes about 35 s. Sign-off
then ran twice in full (``signoff run signoff/ics_canceller.toml -j 8``), the
second time with ``--record``, about 6 minutes each.

Stages
======

Slack is the worst of the functional mode, 5% derates, from the flow's own
timing: estimated wires up to global routing, extracted ones after detailed
routing. Repair after the tree also times the shift mode.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow / fast (ns)
     - hold slow / fast (ns)
     - TNS setup / hold (ns)
     - cell area (um2)
     - time (s)
   * - detailed placement (ideal clocks)
     - +1.907 / not timed
     - +0.158 / not timed
     - 0 / 0
     - 324,745
     - 0.2
   * - clock tree
     - +1.891 / +3.053
     - +0.001 / -0.041
     - 0 / -1.10
     - 333,098
     - 13.5
   * - repair after the tree
     - +2.182 / +3.157
     - +0.314 / +0.086
     - 0 / 0
     - 333,648
     - 9.2
   * - global route (after its repair)
     - +2.169 / +3.159
     - +0.344 / +0.098
     - 0 / 0
     - 336,379
     - 3.0
   * - detailed route, fill, extracted
     - +2.170 / +3.159
     - +0.359 / +0.102
     - 0 / 0
     - 336,379
     - 2.2

Global routing ends with no overflow on Metal2 to Metal4 (32.6% of the
capacity used, the busiest spot at 100% of what the router fills with ease).
The detailed router ends with 0 markers after 5 iterations, the wiring check
finds no fault, and no antenna diode was needed in the end. 22,919 fill cells
were placed, none of them decap.

Clock trees
===========

.. list-table::
   :header-rows: 1

   * - clock
     - leaves
     - insertion slow / fast (ns)
     - spread slow / fast (ns)
     - after clk_mac, slow / fast (ns)
   * - clk_mac
     - 2,689
     - 0.99 to 1.10 / 0.42 to 0.47
     - 0.108 / 0.056
     -
   * - clk_bb
     - 120
     - 1.16 to 1.17 / 0.49 to 0.51
     - 0.014 / 0.019
     - +0.130 / +0.059
   * - clk_ring
     - 61
     - 1.28 to 1.29 / 0.54 to 0.55
     - 0.015 / 0.006
     - +0.248 / +0.103

Each tree is built on its own with clusters of at most 8 leaves, so clk_bb came
out 0.47 ns ahead of clk_mac at the slow corner. Five buffers behind the clk_bb
port move its leaves into the window of 0 to 0.25 ns after clk_mac. Delay cells
were tried first, and one of them put the slow corner at +0.24 ns and the fast
one at +0.10 ns, because they slow down more than the tree does. Plain buffers
keep the ratio of the tree, and the count is chosen so that both corners stay
nearest the middle of the window. The estimates use the extraction rules. With
the platform's wire values the clk_mac tree read about 0.25 ns slower than
extracted, and the first routed trial had clk_bb 0.33 ns after clk_mac.

Sign-off
========

The first whole run failed on two checks that the flow could mend:

::

    OPEN  slack        39 of 42 items passed, 27 s
            fail hold/shift/slow_1p08V_125C: -0.32033 ns (at least 0), u_ring.leak_update[2]$_DFFE_PN1P_/Q to u_ring.leak_near[2]$_DFFE_PP1P_/D; 20 of 5717 endpoints miss, by 5.604 ns in all
    OPEN  electrical   13 of 19 items passed, 27 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_ring 9 (at most 8)

In the shift mode clk_test reaches all three clock pins, so the paths from the
ring's update registers into the clk_mac shadow registers are timed for hold,
which the functional mode leaves to the crossing. The clk_ring tree was 0.77 ns
shorter than the clk_mac tree. It now gets the same window after clk_mac as
clk_bb, and hold after the tree is repaired in the shift mode as well, at both
corners. The sign-off clock skew fell from 0.94 to 0.27 ns
with it. The tree builder had hung nine leaf buffers on the clk_ring port.
Clock nets over the fanout limit are now split under new buffers before the
trees are aligned.

The second run:

::

    PASS  placement    3 of 3 items passed, 6 s
    PASS  electrical   19 of 19 items passed, 28 s
    PASS  slack        42 of 42 items passed, 28 s
    PASS  routing      6 of 6 items passed, 84 s
    PASS  lvs          9 of 9 items passed, 119 s
    PASS  ir           2 of 2 items passed, 225 s
    PASS  drc          3 of 3 items passed, 328 s
    OPEN  crossings    2 of 5 items passed, 17 s
    OPEN  constrained  17 of 19 items passed, 59 s
    figures: ... cell_area_um2=3.3638e+05 wire_length_um=7.3847e+05 power_mw=13.131 period_ns=8.138 setup_slack_ns=2.1336 hold_slack_ns=0.063625
    SIGNOFF FAIL ics_canceller (not signed off): 24 passed; failed: structure, record; open: crossings, constrained

Both failures of that run were pending rows under which nothing failed any
more: the lockup latches had meanwhile been listed under ``[[allow]]``, and the
recording run wrote ``runs/signoff.csv``. The rows are removed, so the
partition now stands open, not failed, on the items below.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, worst mode and corner
     - +2.080 ns
     - +2.134 ns
   * - hold slack, worst mode and corner
     - -0.320 ns (shift, slow)
     - +0.064 ns (shift, fast)
   * - fanout over 8
     - 1 pin (clk_ring port)
     - none
   * - clock latency, worst
     - 1.202 ns (clk_bb, slow)
     - 1.296 ns (clk_ring, slow)
   * - clock skew
     - 0.941 ns
     - 0.265 ns
   * - port skew, worst
     - 0.800 ns (shift, slow)
     - 0.203 ns (shift, slow)
   * - router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - static drop
     - 0.037%
     - 0.037% (limit 1.5%)
   * - power at the workload
     - 13.14 mW
     - 13.13 mW

Open items
==========

These stay in the pending list with their figures. None of them is in the
layout flow.

- ``structure:unread_input``: ``test_mode`` has no load in the partition's RTL.
- ``crossings``: the qualified entry for the ring updates names
  ``u_canceller_ring`` where the instance is ``u_ring``, so 20 crossings from
  the update registers into the shadow registers are unlisted. The reset entry
  is judged as a synchronizer inside the partition, and reports 2,132
  registers behind the four reset ports as a first stage.
- ``constrained``: ``scan_in`` and ``scan_out`` have no input or output delay
  in the functional constraints.

The partition's LEF and its slow, typical and fast timing views were written
from the routed database, each corner in a session of its own, from the
constraints without the ``set_driving_cell`` lines. They were not checked
against flat timing at the top, which has not been rebuilt on them. Density was
not checked by the DRC run, and the stricter antenna deck for block edges was
not run. The layout picture is ``canceller-final.png``.
