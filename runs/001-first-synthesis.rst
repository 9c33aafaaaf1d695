================================
Run 001: first synthesis, sizing
================================

The first synthesis of the whole RTL at commit 9013709 (``make synth``, slow
corner, 10% late derate, FAR_TAPS = 16). It counts the cells of every unit,
sets FAR_TAPS and checks the chains against their planned size (review row
R10).

Partition
=========

=====================  =======  ====================================
unit                   cells    note
=====================  =======  ====================================
``u_lms``              3,411    two Booth products, rounding
``u_residual``         2,919    carry-save accumulation of all lanes
``u_near_mac``         2,535
``u_far_mac_0``        2,515
``u_reference``        1,879    near shift register, stream select
``u_far_bank``         1,378    16 taps, one clock gate each
``u_near_bank``        1,373
``u_ring``             287
sequencer and glue     118
total                  16,415   2,868 registers, +0.22 ns at clk_mac
=====================  =======  ====================================

FAR_TAPS was then built at the three sizes that the specification accepts,
with the same script and constraints:

==========  =======  ==========  =========
FAR_TAPS    cells    registers   WNS (ns)
==========  =======  ==========  =========
8           15,706   2,671       +0.02
16          16,415   2,868       +0.22
24          20,648   3,298       +0.06
==========  =======  ==========  =========

The second far lane that FAR_TAPS above 16 needs costs about 4,000 cells, so
16 is nearest the planned 18,000 (1,585 short) and stays. Scan, the clock tree
and repair add 15 to 20% on this kit, which takes the placed partition close
to 18,000 (run 002).

Top level
=========

Per path the receive and transmit chains take 7,560 cells against the planned
2,500, and the whole top level 34,734 against 15,000.

=====================  ============  ====================================
unit (one path)        cells         note
=====================  ============  ====================================
``u_decimatorN``       3,127-3,146   HB2 and HB3, histories of 11 and 19
``u_interpolatorN``    2,795-2,806   HB3 and HB2 interpolation
``u_downconverterN``   598-602       mixer and HB1
``u_upconverterN``     559-569       HB1 interpolation and mixer
``u_adc_interfaceN``   245-248       capture and alignment
``u_dac_interfaceN``   201           phase restore
``u_delay_lineN``      941-947       two SRAMs, pointers, read registers
=====================  ============  ====================================

The chains are bound by storage, not arithmetic. The filter histories of one
path hold about 1,700 bits (HB2 and HB3 on the receive side, their mirrors on
the transmit side), and every register of this kit carries a reset, so the
2,000 registers of a path alone come close to the planned 2,500 cells. Sharing
the adders of the last stage over its four clk_bb cycles would save about 70
cells, because a multiplexer bit costs about as much as the adder bit it
saves. The planned size is therefore not reachable with the specified filters,
and the top level is entered in the pending list with these figures. The
sign-off bound on the synthesized top (1.5 times the limit of 30,000 cells)
still holds.

Timing
======

The partition met clk_mac by +0.22 ns in synthesis. The top missed it by
-0.92 ns (TNS -18.6 ns) on paths from the frame counter's slot register to
the read address and enable registers of all four delay lines, which lie up
to 2.5 mm apart. The fix (a registered copy of the frame position in each
delay line) followed in the RTL.
