================================
giraffe-ics: integration notes
================================

giraffe-ics is delivered as one hard block, ``ics_top``, with the four
cancellers (``ics_canceller``) and eight SRAMs placed inside it. The chip
supplies two functional clocks, a scan clock, two resets and one supply, and
connects four ADCs on the west edge, four DACs on the east edge, the register
ring host on the north edge and the scan controller on the south edge. The
ports and their timing are specified in the interface description
(giraffe-ics: block interface).

Outline and pin sides
=====================

The block is 3,244.32 um wide and 1,621.62 um tall (5.26 mm2), twice as wide
as it is tall. The outline follows from the partition, sized at 58%
utilization to 738.72 by 767.34 um and nearly square, four slices of
768.48 um, 75 um strips at the west and east edges for the converter
interfaces, and channels of 220 um (north) and 172 um (south) for the top's
logic. The gaps between partitions are 29.76 um. The derivation is in the
specification (giraffe-ics: design specification, Floorplan and outline).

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

Each path is a vertical slice, path 0 at the west. The ADC capture registers
sit in a strip along the west edge and the DAC registers in a strip along
the east edge, so the converters should be placed on those sides.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - edge
     - ports
     - pin layer
   * - north
     - ``clk_mac`` (at the centre), ``clk_ring``, ``clk_test``, ``rst_n``,
       ``rst_ring_n``, ``ring_in``, ``ring_capture``, ``ring_shift``,
       ``ring_update``, ``ring_out``
     - Metal4
   * - west
     - ``adc0_*`` to ``adc3_*``, ``clk_adc``
     - Metal3
   * - east
     - ``dac0_*`` to ``dac3_*``, ``clk_dac``
     - Metal3
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Metal4

Signals are routed on Metal1 to Metal5 inside the block. TopMetal1 and
TopMetal2 carry its power grid.

Spare cells
===========

Both levels carry spare cells for a later metal-only change, about 1% of
their cells, placed after global placement on an even grid over the rows:
36 groups in each partition (123 um apart) and 102 in the top's channels and
strips (126 um apart). A group is a ``sg13g2_nand2_1``, a ``sg13g2_nor2_1``, a
``sg13g2_inv_2`` and a ``sg13g2_dfrbpq_1``, all inputs held by the group's own
``sg13g2_tielo``, outputs open. The gates are marked do-not-touch, so repair
leaves them in place. The spare flop is clocked by its tie cell, so it is
never part of a clock tree or a scan chain. The instances are named
``spareN_0`` to ``spareN_3`` and ``spareN_tie``.

An engineering change on the routed database uses the nearest group: the
change disconnects the spare's inputs from the tie net, connects them and its
output to the nets of the change, removes the wires of every net whose pins
changed, and routes those nets again incrementally, so that only the metal
and via masks change. The flow's ECO stage, which runs on each level's routed
database between detailed routing and fill, is the place for such a script.
As built, it repairs setup and hold on extracted wires in both modes where
they still miss and routes only the touched nets.

Hand-off views
==============

The Makefile builds every view from a clean checkout. The views below are
the ones that the chip integration takes. Where the table names no target,
the Makefile does not define one yet.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - view
     - content
     - make target
   * - GDS
     - the block with both partitions' layouts merged, and the SRAMs
     - not defined yet
   * - LEF
     - abstract of ``ics_top`` with its pins, obstructions and supply pins
     - not defined yet
   * - Liberty
     - timing view of ``ics_top``, one file per corner (slow, fast and
       typical)
     - not defined yet
   * - netlist
     - routed Verilog netlist of ``ics_top``, with the partitions as
       instances of ``ics_canceller`` and its own netlist beside it
     - not defined yet (``make synth`` gives the synthesized netlists)
   * - SPEF
     - parasitics of the routed block, one file per corner
     - not defined yet
   * - SDC
     - constraints of the functional and the shift modes
       (``constraints/ics_top.sdc``, ``constraints/ics_top_shift.sdc``)
     - committed sources, no build step

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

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
     - Scan shift only. It runs while ``test_mode`` is high.

The block's insertion delay from the port is at most 4.6 ns for clk_mac and
at most 5.0 ns for the divided clocks, and its skew within one clock at most
0.8 ns. The block is timed with a setup uncertainty of 0.25 ns on clk_mac,
1.5 ns on clk_ring and 1.0 ns on clk_test, and 0.05 ns for hold, so the
jitter of the chip's clocks must stay within these figures.

The block returns clk_conv on ``clk_adc`` and ``clk_dac``. The converters
must take their sample clock from these outputs, because their port budgets
count from them. Both stop low while the functional reset holds the block,
and the converters must tolerate a stopped clock.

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

``test_mode`` and ``scan_en`` must be held low in the functional mode. In the
shift mode both are high, clk_test runs, clk_mac and clk_ring are held low,
and the resets are held inactive inside the block. The block is timed in
these two modes only, so capture cycles are not timed.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, with its supply pins on the
TopMetal2 straps that cross the whole die. The partitions' TopMetal1 pins are
joined from these straps, and the SRAMs' ``VDD``, ``VDDARRAY`` and ``VSS``
pins are joined by Metal5 straps. The block is timed at 1.08 V in the slow
corner.

The 3% static drop allowed per rail is shared between the levels, because
their drops add. The partition may drop 1.5% from its own pins and the top
1.5% from the block's pins. The 3% counts from the block's TopMetal2 pins, so
any drop in the chip's grid up to those pins comes on top of it.

Scan
====

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``,
balanced within 10% of each other. Each chain is a segment of top-level flops
followed by one of the partitions' chains, so chains 2k and 2k + 1 pass
through canceller k (``u_canceller0`` to ``u_canceller3``). A chain that
passes from one clock tree to another does so through a lockup latch, and
none ends on the first stage of a synchronizer. The SRAMs and the clock
dividers are not in the chains. The chains are stitched in the layout, so
``scan_out`` is tied to zero in the RTL and only the routed netlist carries
them. Chain lengths are to be measured once the chains are stitched.

Pipeline latencies
==================

Every path has the same latency, in clk_conv cycles, whatever phase its
converter started in and over any number of resets. The table lists the
stages in the order a sample passes them. The design column is the figure
that the RTL contract or the reference model sets, and the measured column
is filled from the testbench's latency run.

.. list-table::
   :header-rows: 1
   :widths: 24 36 22 18

   * - stage
     - from, to
     - design
     - measured
   * - ADC capture
     - word on the port in conv cycle g, to the capture register
     - 1 clk_conv cycle
     - to be measured
   * - alignment
     - capture register, to the aligned stream
     - 8 - p clk_conv cycles
     - to be measured
   * - receive chain
     - aligned frame, to rx(n) at the partition
     - 2 frames
     - to be measured
   * - canceller
     - rx(n) at the slot-0 edge of frame n, to e(n) at the slot-8 edge of
       frame n + 1
     - 24 clk_mac cycles (195.3 ns)
     - to be measured
   * - delay line
     - e(n) on ``res_data``, to u(n + D) on ``fwd_data``
     - D - 1 frames
     - to be measured
   * - transmit chain
     - u(m) on ``fwd_data``, to transmit frame m + 1
     - 1 frame
     - to be measured
   * - phase restore and DAC
     - transmit sample c, to the DAC port in conv cycle c + p + 1
     - p + 1 clk_conv cycles
     - to be measured
   * - loop latency N0
     - forward read of u(m), to its return at rx
     - 14 samples (provisional)
     - to be measured
   * - ADC port to DAC port, less D
     - worst path
     - at most 2,500 ns
     - to be measured
   * - D and F apply
     - ``ring_apply`` in frame a, to the first sample governed
     - sample a + 1
     - to be measured
   * - canceller settings apply
     - ``ring_apply`` in frame a, to the first sample and the first update
       governed
     - not yet specified
     - to be measured
   * - settings handshake
     - update sampled at edge t, to busy low
     - 8 to 11 clk_ring cycles, 13 at worst
     - to be measured
