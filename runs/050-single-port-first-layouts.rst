Run 050: first layouts of the single-port configuration
========================================================

Development builds of level ``ics_top_sp`` between commits 3c9a423 and
e2bc645, on a build folder that also held the partition and the base top,
with partial sign-off runs (``--only``) on each routed layout. They decided
the floorplan, showed that the base top is unchanged, and found two faults
of the scan stitching that only the derivative's layout hit.

Base top unchanged
------------------

A clone of commit 79998f7 (release 2.0) built the partition and ``ics_top``
to GDS in a build folder of its own. The same levels built in the 2.1 tree,
whose flow now tells tops from the partition by level and reads the SRAM
view from each top's settings, gave the same layout:

.. code-block:: text

   strmxor 79998f7/ics_canceller/final.gds 2.1/ics_canceller/final.gds   No differences found (exit 0)
   strmxor 79998f7/ics_top/final.gds       2.1/ics_top/final.gds         No differences found (exit 0, 18 min)
   cmp     79998f7/ics_top/final.def       2.1/ics_top/final.def         identical

Floorplan
---------

The first floorplan took channels of 178 um (north) and 132 um (south),
estimated from the base's channel areas with the rows beside the SRAMs
counted. The SRAMs came out at the west end of their slices, 18.7 to 22.1 um
east of the position that would centre their outputs over the partition's
``ref_a_data`` and ``ref_b_data`` pins, because the slice bounds them. SRAM A
of path 2 starts at mid-width, so the clk_mac pin moved to the west end of
its halo, 10.3 um off mid-width. The floorplan check passed every item on
the placed design:

.. code-block:: text

   PASS centre_pin: clk_mac 10.3 um from mid-width
   PASS north_channel: 370 um high, cells 454770 of 793644 um2 of rows, 57.3%, at most 70.0%
   PASS south_channel: 325 um high, cells 355425 of 648615 um2 of rows, 54.8%, at most 70.0%
   func setup worst 0.709 (placed, ideal clocks; SRAM B3 read into read_word_b[31], 250 um of wire)

These areas give the specification's derivation (Single-port configuration,
Floorplan of the single-port configuration): at the check's 70% the channels
need 131 and 83 um, less than the outline's lower bound on the height, so
the outline ratio sets the die at 3,217.44 by 1,477.98 um (4.755 mm2, 2.18
to 1) and the channels stay.

Sign-off on the first routed layout
-----------------------------------

``signoff run signoff/ics_top_sp.toml --only logic,timing,layout`` and
``--only function`` on the first routed layout:

.. code-block:: text

   PASS  size, placement, structure, grid, antenna, crossings, equiv, macros, parasitics,
         corners, slack, constrained, exceptions, clocks, sdc, power, routing, ir
   FAIL  electrical   19 of 28 items passed
         fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_ring_head._082_/Y 9 (at most 8), u_ring_tail._064_/Y 9 (at most 8)
   figures: die_area_um2=4.7553e+06 power_mw=27.277 setup_slack_ns=0.95505 hold_slack_ns=0.087599
   PASS  design, coverage, bench (17 of 17), gatesim (24 of 24), mutants (2 of 2)
         survivors 24, 36 and 101: the base's survivors 23, 36 and 101 under the derivative's numbering

No mutant was drawn in the new write logic. The one drawn in the wrapper
(the address multiplexer) was caught by the overload run.

Two lockup latches of the top's chains hung on the inverters that clock the
ring head's and tail's falling-edge registers, which already drove eight
registers each. The tree builder leaves a net behind an inverter as
synthesis made it, so nothing repaired the ninth load. In the base the
chains' order put no latch there.

A first fix gave such a latch a copy of the inverter. The layout then passed
electrical (28 of 28), but parasitics failed: the copy and its latch were
legalized side by side, their pins joined by abutment, and the router left
the nets without wires (``scan_lockup_8_clock``, ``scan_lockup_16_clock``).
The second fix (commit e2bc645) uses the library's high-open latch
(``sg13g2_dlhrq_1``) on the inverter's input in such a place, which keeps the
latch open while the launching register's clock is low and adds its load to
a net that the tree builder buffers.

Global routing of the second fix
--------------------------------

The layout with the second fix, built with six threads a stage, stopped in
global routing after the repairs (GRT-0232). The router found the gap
between partitions 1 and 2 near capacity:

.. code-block:: text

   GRT-1286 Routing has little room in the area from (864.0, 338.4) to (1627.2, 1087.2) um:
            186 nets must cross its edge, and at these settings the router counts 212 tracks across it.
   GRT-9012 4% of the die asks for more than detailed routing can fill, up to 154% near (1612.8, 1051.2) um

The two earlier builds of the same floorplan (four and six threads) routed
with no overflow and no DRC marker. The nets that crossed from the north
band to the south near that gap at placement were path 1's and path 2's
delay-line nets and repair buffers (52 nets, against 28 and 15 at the other
two gaps), with the root clock trees from the clock generator at mid-width.
The closing run 051 builds with the flow's default threads, as every release
build does.

The closing run 051 (commit e2bc645, default threads) stopped at the same
step with the same overflow. The cause is the floorplan, not the thread
count: with every SRAM at the west end of its slice, each path's cells sat
east of it, beside the gap to the next partition, so the gap between
partitions 1 and 2 carried both paths' wires between the bands and the root
clock trees from the clock generator at mid-width. Commit 16be030 places each
SRAM as near the middle of its slice as keeps the partition's ``ref`` pins
under its outputs (160.3 um east of the slice edge for SRAM A, 150.7 um for
SRAM B), so each path's cells lie on both sides of its SRAMs and use both
gaps of its slice. Run 052 routed that floorplan with no overflow.
