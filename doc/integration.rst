================================
giraffe-ics: integration notes
================================

giraffe-ics is delivered as one hard block, ``ics_top``, with the four
cancellers (``ics_canceller``) and eight SRAMs placed inside it. The chip
supplies two functional clocks, a scan clock, two resets and one supply, and
connects four ADCs on the west edge, four DACs on the east edge, the register
ring host on the north edge and the scan controller on the south edge. The
ports, their functions and their full timing budgets are given in the
interface description (giraffe-ics: block interface). Figures below name the
run that measured them (``runs/``).

Outline and pins
================

The block is 3,217.44 um wide and 1,614.06 um tall (5.19 mm2), twice as wide
as it is tall, in run 048 (release 2.0). The outline follows from the
partition, sized at 58% utilization to 732.00 by 759.78 um and nearly
square, four slices of 761.76 um, 75 um strips at the west and east edges
for the converter interfaces, and channels of 220 um (north) and 172 um
(south) for the top's logic. The gaps between partitions are 29.76 um. The
derivation is in the specification (giraffe-ics: design specification,
Floorplan and outline). The block is 26.88 um narrower and 7.56 um lower
than release 1.2's (run 041), because the partition places fewer cells
(18,848 against 19,541) and its outline follows them at 58%.

::

                        north: clocks, resets, register ring
        +----------------------------------------------------------------+
        |     | SRAM A0    | SRAM A1    | SRAM A2    | SRAM A3    |      |
        |     | receive chains, delay lines A, clock generator    |      |
        | ADC | canceller0 | canceller1 | canceller2 | canceller3 | DAC  |
        |     | delay lines B, transmit chains                    |      |
        |     | SRAM B0    | SRAM B1    | SRAM B2    | SRAM B3    |      |
        +----------------------------------------------------------------+
                                  south: scan

The converter interfaces of all four paths sit in the edge strips, beside
their ports, so the converters should be placed on those sides. Signals are
routed on Metal2 to Metal5 inside the block, and pins are on Metal3 (west
and east) and Metal4 (north and south). TopMetal1 and TopMetal2 carry the
power grid. The pin table below is generated from the block's LEF abstract.

.. include:: ics_top_pins.rst

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - frequency
     - SDC period, ns
     - what the chip supplies
   * - ``clk_mac``
     - 122.88 MHz
     - 8.138
     - From the chip's synthesizer, 16 times the sample rate. The block
       divides it into clk_conv (61.44 MHz) and clk_bb (30.72 MHz) itself.
   * - ``clk_ring``
     - 20 MHz
     - 50.0
     - From the ring host, asynchronous to clk_mac.
   * - ``clk_test``
     - 25 MHz
     - 40.0
     - Scan shift and capture. It runs while ``test_mode`` is high.

The block returns clk_conv on ``clk_adc`` (west) and ``clk_dac`` (east). The
converters must take their sample clock from these outputs, because every
converter budget counts from them. The ADC launches on the rising edge of
``clk_adc`` and the DAC samples on the rising edge of ``clk_dac``. Both
clocks stop low while the functional reset holds the block and restart at
the same phase against the frame, so the converters must tolerate a stopped
clock. In the test modes they carry clk_test.

The jitter of the chip's clocks must stay within the block's uncertainties:
0.25 ns on clk_mac, 1.5 ns on clk_ring and 1.0 ns on clk_test for setup, and
0.05 ns for hold.

Measured on the routed block with the partitions' netlists, flat, at the
slow corner (fast in parentheses), run 048 (release 2.0):

.. list-table::
   :header-rows: 1

   * - clock
     - insertion from the port, ns
     - limit, ns
     - skew, ns (limit 0.8)
   * - clk_mac
     - 3.176 (1.340)
     - 4.6
     - 0.551 (0.245)
   * - clk_conv
     - 3.760 (1.692)
     - 5.0
     - 0.489 (0.348)
   * - clk_bb
     - 3.708 (1.679)
     - 5.0
     - 0.571 (0.336)
   * - clk_test (shift and capture)
     - 3.272 (1.471)
     -
     - 0.773 (0.444)

The insertion figures are the latest register; the skews include the SRAM
clock pins, which the tree builds ahead of the registers on purpose (0.4 ns
on the read ports, 0.25 ns on the write ports). clk_test reaches every tree
with no delay on its branch at the roots, so in the test modes the divided
trees come earlier against clk_mac than in func. The registers behind the
block's clock gates count in every figure here. At the top the registers
behind each gate arrive on average within 0.216 (0.168) ns of the mean of
their clock's free leaves, and the latest clk_conv register is one behind an
ADC interface's gate (``u_adc_interface3``). clk_test skew therefore runs
from an SRAM read-clock pin to that register. The worst arrival difference
between related clocks at the cross-ratio endpoints is 0.448 (0.228) ns
against 0.8 ns.

Each partition's clock pins arrive within their windows (specification,
Partition clock pins) in every mode at both corners, run 048 (release 2.0),
in ns:

.. list-table::
   :header-rows: 1

   * - pin, mode
     - reference
     - slow corner: measured, window
     - fast corner: measured, window
   * - clk_bb, func
     - clk_mac pin
     - +0.020 to +0.145, -0.10 to +0.20
     - +0.010 to +0.106, -0.10 to +0.20
   * - clk_bb, shift and capture
     - clk_mac pin
     - -0.302 to -0.177, -0.50 to -0.10
     - -0.122 to -0.026, -0.35 to 0.00
   * - clk_ring, shift and capture
     - clk_bb pin
     - -0.025 to +0.038, -0.10 to +0.20
     - -0.018 to +0.005, -0.10 to +0.20

The chip's tree that replaces or feeds the block's must keep these windows.
The top's clk_ring leaves sit within 0.130 (0.076) ns of the clk_bb leaves
that they exchange data with, and each partition's within 0.088 (0.030) ns,
against 0.25 ns.

Port budgets
============

Every input is timed as driven by a ``sg13g2_buf_4`` and every output into
20 fF. The budgets count from the clock named below, at the mean arrival of
that clock's registers inside the block, so the outside launch moves with the
tree.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min, ns
     - output delay, max / min, ns
   * - ``adcN_data``, ``adcN_valid``
     - ``clk_adc`` at its port
     - 7.0 / 1.0
     -
   * - ``dacN_data``, ``dacN_valid``
     - ``clk_dac`` at its port
     -
     - 7.0 / 1.0
   * - ``ring_in``, ``ring_capture``, ``ring_shift``, ``ring_update``
     - clk_ring, rising edge
     - 20.0 / 0.0
     -
   * - ``ring_out``
     - clk_ring, falling edge
     -
     - 10.0 / 0.0
   * - ``scan_in``, ``scan_out`` (shift, capture), the converter and ring
       ports and ``scan_en`` (capture)
     - clk_test
     - 10.0 / 0.0
     - 10.0 / 0.0
   * - ``rst_n``, ``rst_ring_n``
     - none
     - at most 8.138 ns to the synchronizers, no hold check
     -
   * - ``test_mode``, ``scan_en``
     - static, except ``scan_en`` in capture
     - constant in each mode
     -

Resets and modes
================

``rst_n`` and ``rst_ring_n`` are active low and may be asserted at any time.
The block synchronizes their release. At power-up both must be asserted, and
clk_mac and clk_ring must run during the reset:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 8 clk_mac cycles
     - the datapath, alignment, delay-line pointers, coefficients and
       datapath status
   * - ``rst_ring_n``
     - 3 clk_ring cycles, and 3 clk_bb cycles when clk_bb runs (150 ns
       covers both)
     - the ring and the settings handshake, and the settings together with
       ``rst_n``

``test_mode`` and ``scan_en`` must be held low in the functional mode. The
block is timed in three modes: functional, scan shift and scan capture.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal and timed
down to 1.08 V. Its pins are the TopMetal2 straps that cross the whole die
(2.2 um wide, 50.4 um apart). The partitions' TopMetal1 pins are joined from
these straps, and the SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins by
Metal5 straps over each SRAM. Run 048 (release 2.0) gives these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top level
     - limit
   * - static IR drop, per rail, from the level's own pins
     - 0.033%
     - 0.078%
     - 1.5% per level, 3% together
   * - power on the workload, typical corner
     - 11.50 mW
     - 72.8 mW (the partitions and SRAMs included)
     -

On the same workload run release 1.2 took 13.26 mW a partition and 88.8 mW
for the block (run 041), so release 2.0 takes 13% less in a partition and 18%
less in the block.

The drop counts from the block's TopMetal2 pins, so any drop in the chip's
grid up to those pins comes on top of it. The power and the drop rest on the
SRAM's typical-corner model and its abstract's supply pins, so the SRAMs'
share of both is an estimate.

Scan
====

The block has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``, of 2,413
to 2,415 registers each (0.08% apart), 19,311 registers in all (run 048,
release 2.0). Each chain is a segment of top-level flops followed by one of
the partitions' chains (1,439 or 1,440 registers), so chains 2k and 2k + 1
pass through canceller k. A chain that passes from one clock tree to another
does so through a lockup latch (20 in the top, 5 in each partition), and
none ends on the first stage of a synchronizer. Each partition chain ends on
a clk_mac register. The SRAMs, the clock dividers and the spare flops are
not in the chains.

To shift, the tester holds ``test_mode`` and ``scan_en`` high, holds clk_mac
and clk_ring low, and runs clk_test at up to 25 MHz. Each chain then shifts
in 2,412 to 2,414 clk_test cycles from ``scan_in`` to ``scan_out``.
``test_mode`` selects clk_test at every clock root and holds the resets
inactive. A shift simulation of the routed netlists of run 048 (release 2.0)
passes every chain.

To capture, the tester keeps ``test_mode`` high and clk_mac and clk_ring low,
takes ``scan_en`` low and gives clk_test pulses at up to 25 MHz (40 ns
period, at most 1.0 ns of setup and 0.05 ns of hold uncertainty). Every
register then takes its functional input, so each pulse moves the functional
paths one step, the clk_ring crossings among them. With ``scan_en`` low every
clock gate follows its functional enable, so a register behind a gate is
clocked only where that enable, decoded from the loaded state, is high. The
tester must change ``scan_en`` only in a cycle without a clock pulse,
because the ring's output registers act on the falling edge of clk_test and
no single change point suits both edges. The ports keep the shift budgets (10 ns of the period
outside). Capture at functional speed is not supported.

After the test modes, both resets must be asserted, each for its minimum
length, before the functional mode.

Worst capture slack in run 048 (release 2.0), from sign-off for each level
and flat for the whole design:

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow corner
     - hold, fast corner
   * - ``ics_canceller``
     - +6.975 ns
     - +0.077 ns
   * - ``ics_top``
     - +4.714 ns
     - +0.119 ns
   * - flat, registers and macros
     - +13.861 ns
     - +0.092 ns
   * - flat, ``scan_en`` (19,640 endpoints)
     - +4.700 ns
     - +0.298 ns

The flat session counts the scan_en budget from the mean clk_test arrival
over all its registers and the SRAM clock pins. Sign-off and the hand-off
constraints count it over the top's own registers, whose mean is about
0.05 ns later in run 048. The chip is timed against the hand-off
constraints, so sign-off's figure is the one that holds at the boundary.

Spare cells
===========

Both levels carry spare cells for a later metal-only change, about 1% of
their cells, placed after global placement on an even grid over the rows:
36 groups in each partition (124 um apart) and 98 in the top's channels and
strips (123 um apart), run 048 (release 2.0). A group is a
``sg13g2_nand2_1``, a ``sg13g2_nor2_1``, a ``sg13g2_inv_2`` and a
``sg13g2_dfrbpq_1``, all inputs held by the group's own
``sg13g2_tielo``, outputs open. The gates are marked do-not-touch, so repair
leaves them in place. The spare flop is clocked by its tie cell, so it is
never part of a clock tree or a scan chain. The instances are named
``spareN_0`` to ``spareN_3`` and ``spareN_tie``.

An engineering change on the routed database uses the nearest group. The
change disconnects the spare's inputs from the tie net, connects them and its
output to the nets of the change, removes the wires of every net whose pins
changed, and routes those nets alone, so that only the metal and via masks
change. Release 1.2 was made so on each level's final database of release
1.1, fill included, with four spares of the partition and one of the top
(``eco/eco1/`` at commit 7cd1767). Release 2.0 carries that change in its
RTL and lays both levels out again, so every spare of its layouts is free:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - spares used
     - spares left
   * - ics_canceller
     - none
     - 144 of 144: 36 nand2, 36 nor2, 36 inv_2, 36 dfrbpq
   * - ics_top
     - none
     - 392 of 392: 98 nand2, 98 nor2, 98 inv_2, 98 dfrbpq

A change to the partition uses the same spares in all four instances, since
the four are one hardened block.

Revision
========

Bits 7:4 of status position T1 read the revision, 0x0 in releases 1.0 and
1.1 and 0x1 from release 1.2 on, this tree included (interface description,
Register map). In releases 1.2, 2.0 and 2.1 a frame whose e(t - 2) was
saturated is always held, where 1.1 adapted on the clipped residual. The
release mode, in which a long run of clipped residuals is adapted at a
reduced step so that a path cannot stay held (specification, LMS update), is
in this tree, after release 2.1, and in no release yet. T1 reads 0x1 here as
in releases 1.2 to 2.1, so it tells only 1.0 and 1.1 from the later
releases and trees; the hand-off manifest's release and commit tell the
rest apart.

Hand-off views
==============

``make handoff`` collects the views below from the layouts of both levels
into ``build/handoff/`` and writes ``manifest.csv`` with each file's level,
corner, mode, checksum, source, the release and the commit that made it. It
then reads each view back. The signed-off views of release 2.0 come from
``make handoff`` at commit 79998f7 on run 048's layouts
(run 049, 41 of 41 read-back sessions passing); release 1.2's from commit
7cd1767.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - view
     - content
     - read back
   * - GDS
     - ``ics_top`` with the partitions and SRAMs merged, and
       ``ics_canceller``
     - in KLayout: top cell, die box, partitions and SRAMs present with
       geometry
   * - LEF
     - abstracts of ``ics_top`` and ``ics_canceller`` with pins,
       obstructions and supply pins
     - pins against the netlist's ports, size against the die
   * - Liberty
     - timing views of both levels at the slow, typical and fast corners
     - the top's netlist on the partition's LEF and Liberty reproduces
       sign-off's worst setup and hold within 5 ps
   * - netlist
     - routed Verilog of both levels, the top with the partitions as
       instances of ``ics_canceller``
     - with the views above
   * - SPEF
     - both levels at each extraction corner, from sign-off's extraction
     - with the views above
   * - SDC
     - both levels, functional, shift and capture mode, one file a corner, written
       out so that they stand alone without the sign-off helper that the
       constraint sources use
     - equal worst slack per clock and equal endpoints against the sources

Single-port configuration
=========================

``ics_top_sp`` is the same block with its delay lines in single-port SRAMs
(specification, Single-port configuration (release 2.1)). Its ports, their
timing budgets, resets, modes, scan chains and behaviour are those of
``ics_top``, cycle for cycle, so everything above holds for it except what
this section gives. Its figures come from run 052 (release 2.1).

Outline and pins
----------------

The block is 3,217.44 um wide, as the base, and 1,477.98 um tall
(4.755 mm2 against 5.19 mm2, 2.18 to 1). The partitions, their 29.76 um
gaps, the 75 um edge strips and the pin sides are the base's. Each pin's
place is in ``doc/ics_top_sp_pins.rst``, generated from the derivative's
abstract like the base's table. The pins on the north and south edges keep
clear of the SRAMs, which now sit in other places, so their offsets differ
from the base's.

SRAMs
-----

The eight delay-line SRAMs are ``RM_IHPSG13_1P_512x32_c2_bm_bist``
(416.64 by 191.34 um), SRAM A on the north core edge in R0 and SRAM B on the
south edge in MX, each placed so that the partition pins that take its
words lie under its outputs:

=====  =====================  =====================
path   SRAM A, x of its left  SRAM B, x of its left
       edge (um)              edge (um)
=====  =====================  =====================
0      245.28                 235.68
1      1,007.04               997.44
2      1,768.80               1,759.20
3      2,530.56               2,520.96
=====  =====================  =====================

Their supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined by Metal5
straps over each macro, as in the base. The single port reads or writes at
one edge and never does both; the write-through of the macro is never used.

Clocks
------

The chip supplies the same clocks. Every SRAM clock pin (``A_CLK``) is on
clk_mac and leads the registers by the read lead of the base's read clocks;
no SRAM clock is gated. The write's address, data and enables come from
clk_mac registers beside each SRAM.
Sign-off's clock arrivals at the slow corner are 2.831 ns on clk_mac,
3.317 ns on clk_conv and 3.147 ns on clk_bb (2.853, 3.244 and 3.251 ns in
the base), and every target of the base's clock plan holds (README, Targets
and results).

Power and IR drop
-----------------

The supply and its pins are the base's. Run 052 gives a static IR drop of
0.072% per rail at the top (0.078% in the base) and 73.12 mW for the block
on the workload at the typical corner (72.76 mW in the base), of which
27.14 mW are the top's own cells and 1.89 mW the eight SRAMs (1.60 mW in the
base). As for the base, the SRAMs' share rests on the kit's typical-corner
model and is an estimate.

The hand-off of release 2.1, with both tops named by level, has not been
built yet; the views above of release 2.0 are the signed-off ones.


What the chip must check
========================

The block is signed off as a hard macro. These items are left to the chip:

- Metal density. The block carries no metal fill, and the density rules were
  not run on it, because density depends on the chip's fill around it.
- The SRAMs' insides. DRC and LVS take the kit's SRAM as a black box.
- The antenna rules across the block's edge. The block's inputs have antenna
  diodes and a stricter copy of the kit's antenna deck passes on both levels
  in run 048 (release 2.0), but the chip's nets into the block can add metal.
- Clocks at the converters. The block times its converter ports against
  ``clk_adc`` and ``clk_dac`` at its own pins, so the board's delay from those
  pins to the converters must be within the converters' share of the budgets.

Pipeline latencies
==================

The latency from the ADC port to the DAC port is the group delay of the two
chains together with their pipelines, and it follows from the offsets given
below. It is the same in every path, for every phase p and after every reset.
The testbench measures the latency with an impulse, counted as described
below the table, on the RTL in its latency run (ten resets, two programmed
delays) and on the gate-level netlists in sign-off's bench (run 031).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - limit
     - value
   * - clk_mac cycles per sample
     - at most 16
     - 16
   * - ADC port to DAC port, less the programmed delay D
     - at most 2,500 ns
     - 132 clk_conv cycles (264 clk_mac cycles, 2,148.4 ns), the group delay
       from the clk_conv cycle in which a sample is on the ADC port to the
       cycle in which the DAC port carries it
   * - impulse latency of the testbench, less D
     - at most 2,500 ns
     - 260 clk_mac cycles (2,115.9 ns) in all four paths after every reset
   * - spread between paths and resets
     - 0 cycles
     - 0 cycles

The testbench counts from the clk_adc edge that captures an impulse, one
cycle after its port cycle, to the clk_dac edge that launches the peak of
its response. An impulse's response peaks 131 or 133 cycles after its port
cycle, depending on where in the frame the impulse falls, and the
testbench's impulse is one that peaks after 131. The carrier leaves a
quarter period later than a pure delay of 132 cycles would give, so a
cross-correlation of the real port signals peaks at 133 cycles.

The two halves of the latency are these, with g0 the conv cycle in which the
path's first valid word is on the ADC port and p its phase:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - side
     - offset
   * - receive
     - rx(n) of MAC frame n is the decimator output of aligned frame
       n - 2 - f0, where f0 = (g0 + 9 - p) / 8 is the frame in which a[0]
       enters after the delay of 8 - p cycles
   * - transmit
     - with u_tx[n] = u(n) of MAC frame n, d[8n + j] is on the DAC port in
       conv cycle 8n + j + 16 + p

Each chain has a group delay of 49 clk_conv cycles (3 in HB1, 10 in HB2 and
36 in HB3). The newest input of rx[k] is a[8k + 7], so its centre is
a[8k - 42], and rx(n) is centred on the sample that was on the ADC port in
cycle 8n - 67 + p. On the transmit side u_tx[n] is centred on d[8n + 49],
which is on the DAC port in cycle 8n + 65 + p. With the canceller
transparent, u(n) = rx(n - D), so a sample reaches the DAC port 132 + 8D
cycles after it was on the ADC port.

The same offsets give the loop latency N0. A forward sample u(m) that
returns through an echo of L clk_conv cycles at the ports is centred on rx(n)
with n = m + (132 + L) / 8, so even the shortest echo comes back centred more
than 16.5 frames later. The two chains spread it over about two and a half
frames on either side of that centre. In the reference model an echo of one
cycle puts all but 0.05% of its energy into rx(m + 14) to rx(m + 19), so the
near window starts at N0 = 14.
