Run 041: closing sign-off of release 1.2
=========================================

A clean clone of commit 7cd1767 with an empty build folder and an empty HOME
ran ``make -k signoff SIGNOFF_RECORD=--record`` (6,182 s, 103 minutes). The
run built release 1.1's layouts of both levels with the unchanged flow, made
the change eco1 on them, signed off both ECO configurations whole and ran
every project check on the ECO layouts. Make exited 0.

The base is release 1.1
-----------------------

Both levels' ``final.def`` equal run 038's (commit 65b1547) byte for byte,
as in run 040, and the ECO layouts equal run 040's. The base's inputs are
unchanged from 65b1547 (run 040 gives the empty diff).

Sign-off
--------

::

  SIGNOFF PASS ics_canceller_eco1: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
  SIGNOFF PASS ics_top_eco1: 30 passed; not applicable: lock, rebuilt, faults, record

Lock and record were not applicable in the clone, which has no locked files
beside it and wrote its figures with ``--record``; run 042 compares both.
The frozen check, with release 1.1's ``final.def`` as start, reports 0
changes in base_layers, ports, pins, pin_order and outline at both levels,
and 0 changes on every held layer (partition Via4, Metal5, TopVia1,
TopMetal1, TopVia2, TopMetal2; top also Via3 and Metal4). The goals read 0
cells added, removed, moved and resized at both levels; 13 and 5 nets were
rerouted. The top's levels check found the partition's ECO run passing on
the same GDS and RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run 038)
     - 1.2 (this run)
   * - func setup, slow, partition / top
     - +2.127 / +0.896 ns
     - +2.127 / +0.896 ns
   * - func setup, fast, partition / top
     - +2.774 / +2.319 ns
     - +2.774 / +2.319 ns
   * - hold, worst mode and corner, partition / top
     - +0.087 / +0.103 ns
     - +0.087 / +0.103 ns
   * - capture setup slow / hold fast, partition
     - +7.933 / +0.091 ns
     - +7.933 / +0.091 ns
   * - capture setup slow / hold fast, top
     - +5.479 / +0.103 ns
     - +5.479 / +0.103 ns
   * - flat timing, func setup / hold
     - +0.871 / +0.099 ns
     - +0.871 / +0.099 ns
   * - IR drop, partition / top
     - 0.035% / 0.084%
     - 0.035% / 0.084%
   * - power, partition / whole block
     - 13.26 / 88.79 mW
     - 13.26 / 88.79 mW
   * - synthesized cells, partition / top
     - 16,701 / 34,477
     - 16,750 / 34,382 (patched RTL)
   * - placed cells, partition / top
     - 19,541 / 45,755
     - 19,541 / 45,755
   * - coverage, top lines / branches
     - 99.6% / 98.6%
     - 99.56% / 98.65%
   * - coverage, partition lines / branches
     - 99.0% / 96.9%
     - 99.04% / 96.88%
   * - mutants, top (all / control)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 18 of 20
   * - mutants, partition (all / control)
     - 28 of 30 / 19 of 20
     - 28 of 30 / 18 of 20

Every functional setup slack at the slow corner is within 0.001 ns of
release 1.1, inside the 0.05 ns that the specification allows.

Mutant survivors, each answered by reasoning, not proof:

- partition 11 (``slot[1]`` stuck at 1 in ``frame_live``'s ``slot == 15``),
  25 (``total_re_q`` without reset, 1.1's 24) and 101 (``res_valid`` without
  reset): the 1.1 survivors, with the reasoning of runs 036 and 037.
- top 10 (``u_downconverter3.history`` without reset) and control 108
  (``delay_line`` ``slot == 5`` stuck at 1): the 1.1 survivors.
- partition control 96 and top control 112 (``residual_unit`` ``slot == 3``
  stuck at 1 as the load enable of ``shifted_im``): new with the change's
  draw. ``shifted`` takes ``high_rows`` and ``low_sum``, which load only when
  slot is 2. Loaded on every edge, ``shifted`` takes their old value on the
  edge that loads them and their new value on the next, the edge where it
  would load anyway, so it holds the same value in every cycle, and so does
  ``residual_clipped``. The mutant changes no value, but the proof did not
  decide within its time.

The new RTL lines (``residual_clipped`` and the two gated adapt loads) are
covered. ``saturation_hold`` fails on the 1.1 RTL (``dac0`` 831, ``dac1``
312, ``dac2`` 2,257, ``dac3`` 2,024 of 2,880 cycles differ from the model,
status byte 19 reads 07 for 04, T1 reads 0f for 1f) and passes on the
patched RTL (0 of 2,880 cycles differ, both passes); the ring run on the 1.1
RTL reads T1 as 00 for 10 after power-up. These runs were made on the
sources of 7cd1767 outside ``make``.

Project checks on the ECO layouts
---------------------------------

::

  flat-timing: routed netlists, 0 of 6 mode and corner runs failed
  clock-spread: routed netlists, 0 of 6 mode and corner runs failed
  four-state: 0 of 2 simulations failed
  outline-check: 0 failures
  PASS scan-check ics_canceller: 2 chains shifted in 0 s
  PASS scan-check ics_top: 8 chains shifted in 2 s
  FAR_TAPS 8: 12 passed, 0 failed
  FAR_TAPS 24: 12 passed, 0 failed
  PASS antenna-check ics_canceller: 0 markers on 0 gates, worst ratio none, none above 220
  PASS antenna-check ics_top: 0 markers on 0 gates, worst ratio none, none above 220
  PASS held nets: 19511 nets held unchanged, 13 touched nets routed
  PASS held nets: 45448 nets held unchanged, 5 touched nets routed
  PASS eco1-held-selftest: the comparison fails on the moved held net u_lms._0738_

Flat timing reads the same PASS lines as run 038 in all six runs. The clock
spread reads the same in all six but one figure: u_canceller3's clk_ring to
clk_bb spread in capture at the slow corner is 0.073 ns (run 038 0.074).
Every partition clock pin keeps its run 038 figure, u_canceller2's clk_ring
pin +0.189 ns after its clk_bb pin against +0.20 ns, and clk_test skew is
0.670 / 0.422 ns. The four-state run used the patched RTL and the ECO
synthesized netlists, the scan shift the ECO final netlists with the base's
chains.

Masks and spares
----------------

``make eco1-masks``, the drawn shapes of the DEFs and the GDS XOR:

.. list-table::
   :header-rows: 1

   * - layer
     - partition shapes removed / added
     - partition XOR polygons
     - top's own shapes removed / added
     - top GDS XOR polygons (with the partitions)
   * - Metal1
     - Via1 enclosures only
     - 0
     - Via1 enclosures only
     - 0
   * - Via1
     - 10 / 14
     - 14
     - 5 / 5
     - 69
   * - Metal2
     - 26 / 28
     - 236
     - 9 / 23
     - 1,006
   * - Via2
     - 12 / 22
     - 34
     - 3 / 16
     - 155
   * - Metal3
     - 24 / 64
     - 174
     - 2 / 11
     - 728
   * - Via3
     - 6 / 17
     - 23
     - none
     - 92
   * - Metal4
     - 4 / 10
     - 33
     - none
     - 132

Metal1 is counted among the changed masks because each new Via1 is drawn
with its Metal1 enclosure; the merged Metal1 is unchanged, since every such
enclosure lies inside a cell pin. Nothing changed on Via4 and above at
either level.

Spares used: partition ``spare33_1``, ``spare31_1``, ``spare30_1`` (nor2) and
``spare31_2`` (inv_2), 140 of 144 left (36 nand2, 33 nor2, 35 inv_2, 36
dfrbpq); top ``spare55_0`` (nand2), 351 of 352 left (87 nand2, 88 nor2, 88
inv_2, 88 dfrbpq).

.. image:: eco1-top-change.png
   :width: 600
   :alt: ics_top, the area of the change: the four touched nets in green, spare55_0 in yellow

.. image:: eco1-canceller-change.png
   :width: 600
   :alt: ics_canceller, the area of the change: the thirteen touched nets in green, the four spares in yellow

The whole dies are in ``eco1-top.png`` and ``eco1-canceller.png``.

Changed paths
-------------

Slack through every touched net in ns, before (release 1.1) / after (1.2),
from ``make eco1-changed-paths``: the router's timer on its own extraction,
one mode and corner a session. "n/a" marks a net that does not exist on that
side, "no path" a net with no timed path (tie nets and the top's unloaded
``_047_`` after the change). The tables are generated by
``eco/eco1/paths_table.py``. Every changed path has positive setup and hold
slack in every mode and corner. The least hold is +0.175 ns at the fast
corner, on the partition's scan path from the ``near_adapt`` shadow through
``u_ring._019_`` (+0.169 ns before); on the new logic it is +0.682 ns at the
partition and +0.231 ns on the top's ``eco1_metal_revision_0``. The least
setup is +5.030 ns, from ``shifted_im[17]`` into ``adapt_far_frame`` at the
slow corner in func, where ``u_residual._1141_``'s own worst path lost
0.693 ns of its 5.723 ns to the new load.

Partition:

.. list-table::
   :header-rows: 1

   * - net
     - check
     - func slow
     - func fast
     - shift slow
     - shift fast
     - capture slow
     - capture fast
   * - ``u_residual._0035_``
     - setup
     - 5.693 / 5.078
     - 6.975 / 6.707
     - 36.805 / 36.190
     - 38.087 / 37.819
     - 36.805 / 36.190
     - 38.087 / 37.819
   * - ``u_residual._0035_``
     - hold
     - 0.836 / 0.860
     - 0.316 / 0.326
     - 0.836 / 0.860
     - 0.316 / 0.326
     - 0.836 / 0.860
     - 0.316 / 0.326
   * - ``u_residual._1141_``
     - setup
     - 5.723 / 5.030
     - 6.978 / 6.681
     - 36.835 / 36.142
     - 38.090 / 37.793
     - 36.835 / 36.142
     - 38.090 / 37.793
   * - ``u_residual._1141_``
     - hold
     - 0.914 / 0.936
     - 0.349 / 0.358
     - 0.914 / 0.937
     - 0.349 / 0.358
     - 0.914 / 0.936
     - 0.349 / 0.358
   * - ``eco1_residual_clipped_n``
     - setup
     - n/a / 5.030
     - n/a / 6.681
     - n/a / 36.142
     - n/a / 37.793
     - n/a / 36.142
     - n/a / 37.793
   * - ``eco1_residual_clipped_n``
     - hold
     - n/a / 1.830
     - n/a / 0.732
     - n/a / 1.830
     - n/a / 0.732
     - n/a / 1.830
     - n/a / 0.732
   * - ``eco1_residual_clipped``
     - setup
     - n/a / 5.030
     - n/a / 6.681
     - n/a / 36.142
     - n/a / 37.793
     - n/a / 36.142
     - n/a / 37.793
   * - ``eco1_residual_clipped``
     - hold
     - n/a / 1.830
     - n/a / 0.732
     - n/a / 1.830
     - n/a / 0.732
     - n/a / 1.830
     - n/a / 0.732
   * - ``u_ring._019_``
     - setup
     - 29.242 / 29.241
     - 30.592 / 30.592
     - 36.690 / 36.689
     - 38.040 / 38.038
     - 36.690 / 36.689
     - 38.040 / 38.038
   * - ``u_ring._019_``
     - hold
     - 0.482 / 0.497
     - 0.169 / 0.175
     - 0.482 / 0.497
     - 0.169 / 0.175
     - 0.482 / 0.497
     - 0.169 / 0.175
   * - ``eco1_near_adapt_held``
     - setup
     - n/a / 5.032
     - n/a / 6.682
     - n/a / 36.144
     - n/a / 37.794
     - n/a / 36.144
     - n/a / 37.794
   * - ``eco1_near_adapt_held``
     - hold
     - n/a / 1.681
     - n/a / 0.682
     - n/a / 1.681
     - n/a / 0.682
     - n/a / 1.681
     - n/a / 0.682
   * - ``u_ring._020_``
     - setup
     - 29.241 / 29.241
     - 30.592 / 30.592
     - 36.689 / 36.689
     - 38.040 / 38.037
     - 36.689 / 36.689
     - 38.040 / 38.037
   * - ``u_ring._020_``
     - hold
     - 0.482 / 0.497
     - 0.169 / 0.175
     - 0.482 / 0.497
     - 0.169 / 0.175
     - 0.482 / 0.497
     - 0.169 / 0.175
   * - ``eco1_far_adapt_held``
     - setup
     - n/a / 5.030
     - n/a / 6.681
     - n/a / 36.142
     - n/a / 37.793
     - n/a / 36.142
     - n/a / 37.793
   * - ``eco1_far_adapt_held``
     - hold
     - n/a / 1.683
     - n/a / 0.683
     - n/a / 1.683
     - n/a / 0.683
     - n/a / 1.683
     - n/a / 0.683
   * - ``_563_``
     - setup
     - 29.242 / 29.241
     - 30.592 / 30.592
     - 36.690 / 36.689
     - 38.040 / 38.040
     - 36.690 / 36.689
     - 38.040 / 38.040
   * - ``_563_``
     - hold
     - 1.873 / 1.878
     - 0.770 / 0.772
     - 1.633 / 1.878
     - 0.664 / 0.772
     - 1.633 / 1.878
     - 0.664 / 0.772
   * - ``_564_``
     - setup
     - 29.241 / 29.241
     - 30.592 / 30.592
     - 36.689 / 36.689
     - 38.040 / 38.040
     - 36.689 / 36.689
     - 38.040 / 38.040
   * - ``_564_``
     - hold
     - 1.874 / 1.878
     - 0.770 / 0.772
     - 1.634 / 1.878
     - 0.665 / 0.772
     - 1.634 / 1.878
     - 0.665 / 0.772

Top:

.. list-table::
   :header-rows: 1

   * - net
     - check
     - func slow
     - func fast
     - shift slow
     - shift fast
     - capture slow
     - capture fast
   * - ``u_ring_tail._046_``
     - setup
     - 47.110 / 47.039
     - 47.917 / 47.887
     - 37.610 / 37.539
     - 38.417 / 38.387
     - 37.610 / 37.539
     - 38.417 / 38.387
   * - ``u_ring_tail._046_``
     - hold
     - 0.615 / 0.644
     - 0.225 / 0.237
     - 0.615 / 0.644
     - 0.225 / 0.237
     - 0.615 / 0.644
     - 0.225 / 0.237
   * - ``u_ring_tail._001_``
     - setup
     - 46.717 / 46.690
     - 47.752 / 47.741
     - 37.217 / 37.190
     - 38.252 / 38.241
     - 37.217 / 37.190
     - 38.252 / 38.241
   * - ``u_ring_tail._001_``
     - hold
     - 0.646 / 0.627
     - 0.239 / 0.231
     - 0.646 / 0.627
     - 0.239 / 0.231
     - 0.646 / 0.627
     - 0.239 / 0.231
   * - ``eco1_metal_revision_0``
     - setup
     - n/a / 47.039
     - n/a / 47.887
     - n/a / 37.539
     - n/a / 38.387
     - n/a / 37.539
     - n/a / 38.387
   * - ``eco1_metal_revision_0``
     - hold
     - n/a / 0.627
     - n/a / 0.231
     - n/a / 0.627
     - n/a / 0.231
     - n/a / 0.627
     - n/a / 0.231
   * - ``u_ring_tail._047_``
     - setup
     - 47.110 / no path
     - 47.917 / no path
     - 37.610 / no path
     - 38.417 / no path
     - 37.610 / no path
     - 38.417 / no path
   * - ``u_ring_tail._047_``
     - hold
     - 0.615 / no path
     - 0.225 / no path
     - 0.615 / no path
     - 0.225 / no path
     - 0.615 / no path
     - 0.225 / no path
