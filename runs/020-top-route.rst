=============================================================
Run 020: the top routed on the routed partition, signed off
=============================================================

The top ``ics_top`` was taken from its floorplan through the clock tree,
repair, global and detailed routing, fill and the GDS merge
(``make build/ics_top/layout/final.gds``, 4 threads and 8 for the router), on
the partition's LEF, timing views and GDS of its passing sign-off run (files of
00:15, unchanged since). The flow is at commit 849fb04 and the synthesized
netlist is the one with the clock divider of commit 9cd426a. A rebuild from the
floorplan takes about two minutes. Sign-off ran in full twice
(``signoff run signoff/ics_top.toml -j 8 --record``), 39 minutes the first
time, most of it the DRC deck's extra rules. Runs with ``--only timing,layout``
came between the layouts.

Stages
======

Slack is the flow's own at both corners in the functional mode with 5% derates:
estimated wires up to repair, extracted wires after detailed routing, with the
slow corner's wire capacitance raised by 12% as sign-off reads it. Cell area
leaves out the SRAMs and partitions (3,491,029 um2).

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow / fast (ns)
     - hold slow / fast (ns)
     - TNS setup / hold, slow (ns)
     - cell area (um2)
     - time (s)
   * - detailed placement (run 002, ideal clocks)
     - +0.635 / not timed
     - -0.427 / not timed
     - 0 / -20.18
     - 881,133
     - 8.6 from the floorplan
   * - clock tree
     - -0.452 / +2.221
     - -0.475 / -0.241
     - -0.676 / -3.330
     - 909,064
     - 57.8
   * - repair after the tree
     - +0.939 / +2.467
     - +0.196 / +0.095
     - 0 / 0
     - 887,113
     - 21.5
   * - global route, antennas, repair
     - not timed separately
     - not timed separately
     - 0 / 0
     - 895,777
     - 13.8
   * - detailed route, repair on extracted wires, fill
     - +0.906 / +2.441
     - +0.351 / +0.136
     - 0 / 0
     - 900,284
     - 13.9

The setup miss after the tree is a scan link into ``u_ring_tail.ring_out`` under
the clk_ring crossing bound, which the flow times with scan_en free. Global
routing ends with no overflow (14.9% of Metal2 to Metal5 used), the router with
0 markers, the wiring check with no fault and the antenna check with none.
78,237 fill cells were placed, none of them decap.

Clock trees
===========

The figures are the flow's, on the routed layout read as sign-off reads it.
Leaves are the top's registers, without the two divider registers at the root
and the SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - clock
     - leaves
     - insertion slow / fast (ns)
     - spread slow / fast (ns)
     - mean after clk_mac, slow / fast (ns)
   * - clk_mac
     - 908
     - 2.11 to 2.17 / 0.83 to 0.90
     - 0.062 / 0.064
     -
   * - clk_conv
     - 1,500
     - 2.46 to 2.62 / 1.04 to 1.13
     - 0.162 / 0.088
     - +0.365 / +0.205
   * - clk_bb
     - 6,613
     - 2.47 to 2.54 / 0.99 to 1.05
     - 0.070 / 0.060
     - +0.365 / +0.149
   * - clk_ring
     - 118
     - 2.18 to 2.20 / 0.86 to 0.88
     - 0.019 / 0.023
     -

.. list-table::
   :header-rows: 1

   * - pins
     - slow / fast (ns)
   * - partition clk_bb after clk_mac, at the pins
     - +0.01 to +0.10 / +0.01 to +0.04
   * - SRAM port B clock (read) ahead of the clk_mac leaves
     - 0.42 to 0.46 / 0.16 to 0.19
   * - SRAM port A clock (write) ahead of the clk_bb leaves
     - 0.43 to 0.48 / 0.18 to 0.21
   * - clk_adc after the clk_conv leaves
     - +0.16 / +0.05
   * - clk_dac after the clk_conv leaves
     - +0.03 / +0.01

The project's clock-spread check on the flat routed design gives at the fast
corner an insertion of 1.10 ns for clk_mac with the partitions' registers,
1.32 ns for clk_conv and 1.24 ns for clk_bb, skews of 0.31, 0.11 and 0.33 ns
(SRAM clock pins included) and a related spread of 0.26 ns. Its slow corner did
not run, because the partition's sign-off parasitics were being rewritten by the
partition's own run at the time. At the slow corner the partition pins
(1.2 to 1.3 ns) plus the views' insertion (1.01 ns for clk_mac, 1.21 ns for
clk_bb) put the partitions' registers near 2.3 and 2.5 ns, inside the budgets of
4.4 and 4.8 ns.

What the tree needed
====================

The first tree came from the partition's step alone. It balanced the two
divider registers as ordinary clk_mac leaves at 1.7 ns and then built the
divided trees behind them, so clk_conv and clk_bb arrived 2.3 ns after clk_mac
(slow corner: 1.74 against 3.97 and 4.08 ns) and hold missed by 1.91 ns, TNS
-64.4 ns. The top now builds its trees from the root multiplexers of the clock
generator, so the dividers sit on the port net behind one buffer and the three
roots differ by the divider's clock-to-output delay. The partitions' clock pins
stay sinks with the insertion delay of their timing views. Both SRAM clocks get
a latency of -0.5 ns, which the tree builds as skew, so the read path gains the
lead. Buffers at the roots, singly or at clk_mac and one divided root together,
then bring both divided clocks into their window.

The flat timing check showed hold misses inside the partitions on the top of
00:18 (-0.18 ns slow, -0.12 ns fast, clk_mac into clk_bb), with each
partition's clk_bb pin 0.27 to 0.31 ns after its clk_mac pin. The partition's
own trees add about 0.2 ns between the two, so the top now holds the pins near
the low end of their window, by a buffer ahead of one pin or a move of one pin
up its tree. Flat hold went to +0.075 ns slow and -0.028 ns fast, and shift
hold to +0.028 ns.

The first whole sign-off failed on clock slew:

::

    FAIL  clocks       14 of 16 items passed, 251 s
            fail slew/func/typ_1p20V_25C: 382.26 ps (at most 150), u_decimator2.rx_data[22]$_DFFE_PN0P_/CLK; 2 of 9181 pins over

The tree builder had put one register of the north channel and one of the
south under a leaf inverter in the gap between partitions 1 and 2, 840 um of
wire. Leaf clusters now span at most 200 um, and the worst register clock slew
is 80 ps at the typical corner.

The forwarded clocks came out 0.47 ns (slow) after the converter registers,
though the tree step had placed them within 0.21 ns. Port repair after the
tree had put a small buffer behind each forwarded clock's own port buffer.
Removing it brought clk_adc to +0.16 ns.

What routing needed
===================

With the partition's capacity cuts (0.65 on Metal2, 0.5 on Metal3, 0.15
above), global routing overflowed by 11,425 tracks on 2,806 gcell edges, all of
it in the three 30 um gaps between partitions, which carry every wire between
the channels. Moving the cuts onto the channels alone left 1,056 tracks at the
gap mouths. Without cuts the top routes with no overflow and no router marker
in 10 s, so the top uses none.

Each partition input, and each top gate that a partition drives, gets an
antenna cell before global routing (855 cells), since the partition's abstract
states no antenna areas. Runs with ``--only timing,layout`` then showed three
faults that the flow now mends:

::

    fail output_setup/func/slow_1p08V_125C: -1.1018 ns (at least 0), u_canceller3/scan_out[0] to scan_out[6]
    fail port_buffers: 5 ports meet logic with no buffer or pad between: clk_test, rst_n, rst_ring_n, scan_in[2], scan_in[3]
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer776/X 309.5 fF (at most 300)

The scan ports had been placed before stitching and one sat 1.5 mm from its
partition. Each path's scan inputs now sit in the gap west of its SRAM B and its
scan outputs in the gap east. Every input port that repair left bare or gave an
inverter gets one kept buffer. The load limit missed because sign-off reads the
slow corner with 12% more wire capacitance than the extraction rules, so load
repair keeps a 20% margin before routing, runs once on the extracted wires,
and once more on an extraction scaled by that 12%.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (ceaf3c3)
     - second whole run (849fb04)
   * - verdict
     - FAIL (clocks, levels, and stale pending rows)
     - open (equiv, rtl, crossings, levels)
   * - setup slack, worst mode and corner
     - +0.811 ns
     - +0.907 ns
   * - hold slack, worst mode and corner
     - +0.051 ns
     - +0.064 ns
   * - clock slew, typical
     - 382 ps (limit 150)
     - 88.7 ps
   * - port skew, worst
     - not recorded
     - 0.127 ns (limit 0.5)
   * - DRC, LVS
     - 0 markers (2,332 s), clean
     - 0 markers (2,169 s), clean
   * - static drop
     - passed
     - 0.062% (limit 1.5%)
   * - power at the workload
     - 88.8 mW
     - 88.0 mW (53.7 mW of it in the partitions and SRAMs)
   * - cell area, wire length
     - 918,043 um2, 2.674 m
     - 918,874 um2, 2.660 m

The second run's last line:

::

    SIGNOFF FAIL ics_top (not signed off): 25 passed; failed: gatesim; open: equiv, rtl, crossings, levels

gatesim failed only on its pending row, under which nothing fails any more
(the partitions' coefficient-bank assertion had fired in the first run from an
all-ones start state), so the row is removed and the top stands open on:

- ``equiv`` and ``rtl``: the 8 partition ``scan_in`` pins differ from the
  synthesized netlist and the RTL, since the chains are stitched in layout, and
  ``rtl`` leaves 432 of 9,157 registers undecided.
- ``crossings``: 30 crossings have no entry, the scan links into and out of the
  partitions and three settings-handshake paths from clk_ring into clk_bb.
- ``levels``: the partition's passing run predates RTL changes to the clock
  divider, the coefficient bank and the delay line, though its GDS is the one
  merged here.

None of these is in the layout flow. The partition then signed off again on the
frozen RTL with the same GDS, and ``--only levels`` at the top passes, so that
row is removed too. The other three stand in the pending list.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - divided leaves after clk_mac, slow
     - +2.3 ns (generic tree)
     - +0.37 ns
   * - hold after the tree, slow
     - -1.91 ns, TNS -64.4 ns
     - -0.48 ns, TNS -3.3 ns, 0 after repair
   * - partition clk_bb pin after clk_mac pin, slow
     - +0.27 to +0.31 ns
     - +0.01 to +0.10 ns
   * - flat hold, fast
     - -0.116 ns
     - -0.028 ns
   * - global route overflow
     - 11,425 tracks
     - 0
   * - scan_out output setup
     - -1.102 ns
     - met
   * - worst clock slew, typical
     - 382 ps
     - 80 ps (flow)
   * - clk_adc after its registers, slow
     - +0.47 ns
     - +0.16 ns

Open and unchecked
==================

- The partitions' hold from clk_mac into clk_bb (``forward_hold`` to
  ``fwd_data``) misses by 0.028 ns at the fast corner in flat timing. The top's
  pins are already at the low end of their window, so the margin has to come
  from inside the partition.
- The sign-off clock skew figure counts the two divider registers, which sit at
  the root, so it reads 2.08 ns. Without them the clk_mac spread is 0.06 ns.
- One clk_conv leaf lies 0.51 ns after the earliest clk_mac leaf at the slow
  corner, just past the 0.5 ns window, though the means are 0.37 ns apart.
- The stricter antenna deck for block edges, the density rules and the slow
  corner of the clock-spread check were not run. Power and drop count each
  partition with its own run's power.
- The flow's per-stage slack summary takes the first path group's worst path
  rather than the worst of all groups, so the figures above come from a separate
  timing session.
