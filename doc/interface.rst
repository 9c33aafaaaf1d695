=============================
giraffe-ics: block interface
=============================

``ics_top`` is seen from outside through four groups of ports. The north edge
carries the clocks, the two resets and the register ring, the west edge the
four ADC ports and their forwarded clock ``clk_adc``, the east edge the four
DAC ports and ``clk_dac``, and the south edge the scan ports. Inside, the
top places the partition ``ics_canceller`` four times (``u_canceller0`` to
``u_canceller3``, path 0 at the west). This document gives what can be
observed at those ports and at the partition pins, and the register ring
that configures the block. The frame, the clocks and the arithmetic are in
the specification (giraffe-ics: design specification).

The block is built in two memory configurations: the base, whose delay lines
use two-port SRAMs, and the single-port configuration of level
``ics_top_sp`` (giraffe-ics: design specification, Single-port
configuration (release 2.1)). Both behave alike at every port of the block
and at every partition pin, cycle for cycle. Everything below holds for both,
and the few places where the inside of the delay line differs say so.

Times are given in edges. "The edge of slot s" is the clk_mac edge that
starts slot s of the 16-cycle frame, and conv cycle c is the clk_conv cycle
that starts at the c-th clk_conv edge after a functional reset, counted from
0. Ring timing counts rising edges of clk_ring.

Top-level ports
===============

Every input is timed as driven by a ``sg13g2_buf_4`` and every output with a
20 fF load. Budgets are those of the functional mode unless the row says
shift. In the shift mode every data port is timed on clk_test with 10.0 ns
input and output delay, maximum, and 0.0 ns minimum.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 7 10 33 20

   * - port
     - width
     - dir
     - edge
     - clock
     - function
     - timing budget
   * - ``clk_mac``
     - 1
     - in
     - north, centre
     -
     - 122.88 MHz, source of clk_conv and clk_bb
     - insertion to registers at most 4.6 ns, to divided-clock registers
       at most 5.0 ns, skew 0.8 ns
   * - ``clk_ring``
     - 1
     - in
     - north
     -
     - 20 MHz ring clock, asynchronous to clk_mac
     - skew 0.8 ns
   * - ``clk_test``
     - 1
     - in
     - north
     -
     - 25 MHz scan shift clock, used only while ``test_mode`` is high
     - skew 0.8 ns
   * - ``rst_n``
     - 1
     - in
     - north
     - none
     - functional reset, active low, asynchronous assertion
     - at most 8.138 ns to its synchronizer, no hold check
   * - ``rst_ring_n``
     - 1
     - in
     - north
     - none
     - ring reset, active low, asynchronous assertion
     - at most 8.138 ns to its synchronizers, no hold check
   * - ``ring_in``
     - 8
     - in
     - north
     - clk_ring
     - ring data into position 0
     - input delay 20.0 ns max, 0.0 ns min
   * - ``ring_capture``, ``ring_shift``, ``ring_update``
     - 1 each
     - in
     - north
     - clk_ring
     - ring controls
     - input delay 20.0 ns max, 0.0 ns min
   * - ``ring_out``
     - 8
     - out
     - north
     - clk_ring, falling edge
     - ring data from position 21
     - output delay 10.0 ns max, 0.0 ns min
   * - ``adc0_data`` to ``adc3_data``
     - 12
     - in
     - west
     - clk_adc
     - ADC sample of path N, two's complement
     - input delay 7.0 ns max, 1.0 ns min
   * - ``adc0_valid`` to ``adc3_valid``
     - 1
     - in
     - west
     - clk_adc
     - the ADC word of the same cycle is valid
     - input delay 7.0 ns max, 1.0 ns min
   * - ``clk_adc``
     - 1
     - out
     - west
     -
     - clk_conv forwarded to the four ADCs, 61.44 MHz
     - reference of the ADC budgets
   * - ``dac0_data`` to ``dac3_data``
     - 12
     - out
     - east
     - clk_dac
     - DAC sample of path N, two's complement
     - output delay 7.0 ns max, 1.0 ns min
   * - ``dac0_valid`` to ``dac3_valid``
     - 1
     - out
     - east
     - clk_dac
     - the DAC word of the same cycle is valid
     - output delay 7.0 ns max, 1.0 ns min
   * - ``clk_dac``
     - 1
     - out
     - east
     -
     - clk_conv forwarded to the four DACs, 61.44 MHz
     - reference of the DAC budgets
   * - ``test_mode``
     - 1
     - in
     - south
     - static
     - selects clk_test at every clock root and holds the resets inactive
     - constant in each mode, low in the functional mode
   * - ``scan_en``
     - 1
     - in
     - south
     - static
     - selects the scan input of every scan flop and opens every clock gate
     - constant in each mode, low in the functional mode
   * - ``scan_in``
     - 8
     - in
     - south
     - clk_test
     - input of scan chain k on bit k
     - shift: input delay 10.0 ns max, 0.0 ns min
   * - ``scan_out``
     - 8
     - out
     - south
     - clk_test
     - output of scan chain k on bit k
     - shift: output delay 10.0 ns max, 0.0 ns min

``scan_out`` is tied to zero in the RTL, because the chains are stitched in
the layout. The four ADC ports and the four DAC ports are alike, so a name
with N stands for each of them.

Converter ports
===============

The converters take their sample clock from the block. clk_conv leaves the
clock tree through a clock buffer beside ``clk_adc`` on the west edge and
another beside ``clk_dac`` on the east edge, and the port budgets count from
these two outputs. Both clocks stop low during a functional reset and
restart at the same phase against the frame, so a converter sees the same
timing after every reset. In the shift mode they carry clk_test.

ADC side
--------

The ADC launches a word on a rising edge of ``clk_adc``. At the block's
ports ``adcN_data`` and ``adcN_valid`` must not change earlier than 1.0 ns
and must be settled no later than 7.0 ns after that edge at the ``clk_adc``
port. The block captures the word on the next rising edge, 16.276 ns later.
These figures include the converter's clock-to-output delay and the board
delay.

The word that is on the port during conv cycle g is captured at the edge
that starts cycle g + 1. Its frame phase is therefore (g + 1) mod 8, which is
the conv_cycle of the capture register while it holds the word. The first
word with valid high after a functional reset sets the path's phase p in this
way, and the path's latency from ADC to DAC does not depend on p.

DAC side
--------

The block launches ``dacN_data`` and ``dacN_valid`` on a rising edge of
clk_conv, and the DAC samples them on the next rising edge of ``clk_dac``.
The budget is an output delay of 7.0 ns maximum and 1.0 ns minimum against
``clk_dac`` at its port. So a word is at the port at least 7.0 ns before the
rising edge that samples it, and the DAC's hold time, less the minimum board
delay, must not exceed -1.0 ns. The latency from the ADC port to the DAC
port is the same for every path and phase, and its figures are in the
integration notes (giraffe-ics: integration notes, Pipeline latencies).

``dacN_valid`` rises in conv cycle g0 + 17, where g0 is the cycle in which
the path's first valid word is on the ADC port, for every p. It stays high in
every cycle until the next functional reset, and a valid gap at the ADC does
not lower it. ``dacN_data`` is zero while ``dacN_valid`` is low.

Ring ports
----------

The ring inputs are sampled on the rising edge of clk_ring and must be
settled within 20 ns after the preceding rising edge. ``ring_out`` changes on the falling edge and is at the port at least 10 ns
before the rising edge on which the host samples it.

Partition ports
===============

Every input of ``ics_canceller`` goes straight into a register of its own
clock, and every output leaves from one. Words are 32 bits wide, with I in
bits 31 to 16 and Q in bits 15 to 0, each 16-bit two's complement. The
budgets are split between the top and the partition. At a clk_mac input the
top takes at most 4.0 ns and the partition the rest of the period. At a
clk_bb or clk_ring port timed between rising edges each side takes half the
period. A ring data path runs from the falling-edge register of one segment
to the rising-edge register of the next, and each side takes half of that
half period.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 7 10 33 20

   * - pin
     - width
     - dir
     - edge
     - clock
     - function
     - timing budget
   * - ``clk_mac``
     - 1
     - in
     - north
     -
     - clk_mac from the top's tree
     - pin to register at most 1.8 ns
   * - ``clk_bb``
     - 1
     - in
     - north
     -
     - clk_bb from the top's tree
     - pin to register at most 1.8 ns, 0 to 0.25 ns after clk_mac at the pins
   * - ``clk_ring``
     - 1
     - in
     - north
     -
     - clk_ring from the top's tree
     - pin to register at most 1.8 ns
   * - ``rst_mac_n``
     - 1
     - in
     - north
     - clk_mac
     - synchronized functional reset
     - input 4.0 ns
   * - ``rst_bb_n``
     - 1
     - in
     - north
     - clk_bb
     - functional reset of the clk_bb domain
     - input 16.276 ns
   * - ``rst_ring_n``
     - 1
     - in
     - north
     - clk_ring
     - ring reset synchronized in clk_ring
     - input 25.0 ns
   * - ``rst_ring_bb_n``
     - 1
     - in
     - north
     - clk_bb
     - ring reset synchronized in clk_bb
     - input 16.276 ns
   * - ``frame_start``
     - 1
     - in
     - north
     - clk_mac
     - high during slot 15 of every frame, and while the top is in reset
     - input 4.0 ns
   * - ``ref_parity``
     - 2
     - in
     - north
     - clk_mac
     - parities of the read frame (see below)
     - input 4.0 ns
   * - ``ref_a_data``
     - 32
     - in
     - north
     - clk_mac
     - SRAM A read word, registered beside the SRAM
     - input 4.0 ns
   * - ``ref_b_data``
     - 32
     - in
     - south
     - clk_mac
     - SRAM B read word, registered beside the SRAM
     - input 4.0 ns
   * - ``rx_data``, ``rx_valid``
     - 32, 1
     - in
     - north
     - clk_bb
     - rx(n), valid during bb_cycle 0 of frame n
     - input 16.276 ns
   * - ``res_data``, ``res_valid``
     - 32, 1
     - out
     - north
     - clk_bb
     - e(n), valid during bb_cycle 2 of frame n + 1
     - output 16.276 ns
   * - ``fwd_data``, ``fwd_valid``
     - 32, 1
     - out
     - south
     - clk_bb
     - u(n) = e(n - D), valid during bb_cycle 2 of frame n
     - output 16.276 ns
   * - ``ring_apply``
     - 1
     - in
     - north
     - clk_bb
     - copy the update registers into the shadows, bb_cycle 0 of the
       applying frame
     - input 16.276 ns
   * - ``ring_capture``, ``ring_shift``, ``ring_update``
     - 1 each
     - in
     - north
     - clk_ring
     - ring controls registered once by the top, ``ring_update`` only when
       the top accepted the update
     - input 25.0 ns
   * - ``ring_in``
     - 8
     - in
     - west
     - clk_ring
     - ring data from the previous segment's falling-edge register
     - arrives at most 12.5 ns after the falling edge
   * - ``ring_out``
     - 8
     - out
     - east
     - clk_ring, falling edge
     - last byte of the segment (C3)
     - at the pin at most 12.5 ns after the falling edge
   * - ``test_mode``, ``scan_en``
     - 1 each
     - in
     - south
     - static
     - as at the top
     - constant in each mode
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     - south
     - clk_test
     - two scan chains
     - shift: 10.0 ns in and out

Frame exchange
--------------

The top's decimator output register is the rx register. It loads rx(n) at the
slot-0 edge of frame n and raises ``rx_valid`` for bb_cycle 0 of that frame.
``rx_valid`` stays low until the path's receive pipeline holds data. The
partition loads e(n) into ``res_data`` at the slot-8 edge of frame n + 1, and
the top writes it into the delay line at the slot-12 edge of that frame. In
the single-port configuration the top takes ``res_data`` and ``res_valid``
into a write register on clk_mac at the slot-9 edge and writes the word at
the slot-11 edge when D + F + S is odd and at the slot-12 edge when it is
even, with S = min(FAR_TAPS, 16) - 1 and the D and F that the delay line
copied at the slot-5 edge of that frame (see Delay-line reads).
``fwd_data`` carries u(n) from the slot-8 edge of frame n. Each data word is
held until the next load, and each valid bit is high for one clk_bb cycle a
frame.

Delay-line reads
----------------

The top reads the delay line on clk_mac and registers each word beside its
SRAM. A read issued in slot x is clocked into the SRAM at the edge that
starts slot x + 1, is on ``ref_a_data`` or ``ref_b_data`` during slot
x + 2, and is in the partition's input register in slot x + 3. The reads for
frame n are listed below, in slots of frame n (a negative slot lies in frame
n - 1), with S = min(FAR_TAPS, 16) - 1 and m(j) = n - D - F - j.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - words
     - indexes
     - issued
   * - low far words
     - m(j), j = S + 2 down to 0
     - slots -8 to S - 6, one a slot, oldest first (m(1) and m(0)
       swapped after a change of the parity of D + F, see below)
   * - high far words (FAR_TAPS above 16 only)
     - m(16 + j), j = 0 to FAR_TAPS - 15
     - slots -2 to FAR_TAPS - 17
   * - forward word
     - n - D
     - slot -4 when F + S is odd, otherwise slot -3

No SRAM gets two reads in one cycle, and in the single-port configuration no
SRAM is read at the edge that writes it. A word whose index is even is in SRAM A
and an odd one in SRAM B, at address (index / 2) mod 512. ``ref_parity[0]``
is the parity of n - D and ``ref_parity[1]`` that of n - D - F, where 1 means
SRAM B. The top presents them for read frame n from slot 7 of frame n - 1 to
slot 6 of frame n. A word with a negative index, or one not written since the
last functional reset, reads as zero on ``ref_a_data`` or ``ref_b_data``. The
SRAM output goes straight into its read register and the zero is applied after
it, so the SRAM's clock-to-output has the whole period.

In slots 8 and 9 the last two low words of one read frame (m(1), m(0)) meet the
first two of the next. While D + F keeps its parity they fall on different
SRAMs. In the frame after an apply that changes the parity of D + F they would
fall on one SRAM, so the delay line then reads m(0) in slot S - 7 and m(1) in
slot S - 6. The partition sees the change on ``ref_parity`` and takes the two
words in that order, so the filter still uses each word for its own tap.

The top's D and F shadows change at the slot-4 edge of the applying frame a.
The delay line copies them at the slot-5 edge of every frame for the reads of
the next frame, before the first of those is issued in slot 8. Every read of
one frame therefore uses one setting, and frame a + 1 is the first to use the
new one. Reads for frame a that are still issued after the slot-4 edge (slots
4 to S - 6) keep the old values.

Register ring
=============

The register ring is an 8-bit shift path of 22 byte positions from ``ring_in``
to ``ring_out``. Position 0 is the first byte after ``ring_in``. The top's head
segment holds positions 0 to 3, each canceller holds four positions, and the
top's tail segment holds positions 20 and 21. Every position is a shift
register that follows the data-register discipline of IEEE Std 1149.1, IEEE
Standard for Test Access Port and Boundary-Scan Architecture (capture, shift
and update of a data register). A settings position has an update register
behind it, and the update registers are copied into the functional shadow
registers by the settings handshake. Status positions are read only.

Register map
------------

Canceller k (0 to 3) holds positions 4 + 4k to 7 + 4k, so canceller 2 holds
positions 12 to 15. The reset column gives what a capture returns after both
resets, once the default settings have been applied. Reserved bits read 0 and
ignore what is written.

.. list-table::
   :header-rows: 1
   :widths: 12 8 46 10 14

   * - position
     - byte
     - bits
     - reset
     - access
   * - 0
     - H0
     - 7:0 D[7:0]
     - 0x20
     - read/write
   * - 1
     - H1
     - 1:0 D[9:8], 7:2 reserved
     - 0x00
     - read/write
   * - 2
     - H2
     - 7:0 F[7:0]
     - 0x30
     - read/write
   * - 3
     - H3
     - 1:0 F[9:8], 7:2 reserved
     - 0x00
     - read/write
   * - 4 + 4k
     - C0
     - 0 near_adapt, 1 far_adapt, 2 near_enable, 3 far_enable, 7:4 reserved
     - 0x0F
     - read/write
   * - 5 + 4k
     - C1
     - 3:0 mu_near, 7:4 mu_far
     - 0x44
     - read/write
   * - 6 + 4k
     - C2
     - 3:0 leak_near, 7:4 leak_far
     - 0xCC
     - read/write
   * - 7 + 4k
     - C3
     - 0 near_coef_saturated, 1 far_coef_saturated, 2 residual_saturated,
       7:3 reserved
     - 0x00
     - read only
   * - 20
     - T0
     - 0 busy, 1 refused_range, 2 refused_busy, 3 reserved,
       7:4 valid_gap[3:0]
     - 0x00
     - read only
   * - 21
     - T1
     - 3:0 aligned[3:0], 7:4 revision
     - 0x10
     - read only

D and F are the top's delay-line settings and apply to all four paths. The
other settings belong to the canceller that holds them. The shift registers
themselves clear to zero on a ring reset, so ``ring_out`` reads 0x00 until the
first capture or shift.

The revision in T1 is a constant that capture loads: 0x1 from release 1.2
on, this tree included; it does not tell the hold's release mode apart (the
hand-off manifest names the release and the commit). T1 reads 0x10 after
reset. In releases 1.0 and 1.1 bits 7:4 of T1 are reserved and read 0, and
T1's reset value is 0x00.

Control timing
--------------

``ring_in``, ``ring_capture``, ``ring_shift`` and ``ring_update`` are sampled
on the rising edge of clk_ring. We call the edge that samples them edge t.
The top registers them at edge t, and every segment registers the controls a
second time at edge t + 1, so each segment acts at edge t + 2. Every segment
drives its ``ring_out`` from a register on the falling edge of clk_ring, and
the port ``ring_out`` is the falling-edge register of position 21.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - control sampled at edge t
     - effect
   * - ``ring_capture``
     - At edge t + 2 every settings position loads its update register and
       every status position loads its status. ``ring_out`` shows position
       21 from the falling edge that follows.
   * - ``ring_shift``
     - At edge t + 2 every byte moves one position toward ``ring_out`` and
       the ``ring_in`` byte sampled at edge t enters position 0.
       ``ring_out`` changes on the falling edge that follows.
   * - ``ring_update``
     - Accepted or refused at once (see below). An accepted update loads
       every update register from its position at edge t + 2.

When several controls are high on one edge, capture acts, else shift, else
update. The controls that lose are ignored, so an update that is sampled
together with a capture or a shift is neither accepted nor refused.

The host changes its inputs after a rising edge and samples ``ring_out`` on
the rising edge. An access that reads the whole ring
and writes new settings takes 24 sampling edges and one more to read the
last byte:

- capture sampled at edge t;
- shift sampled at edges t + 1 to t + 22, with the byte for position 21 first
  and the byte for position 0 last (the byte sampled at edge t + j ends in
  position 22 - j);
- update sampled at edge t + 23;
- the host samples position 21 - k of the captured image on ``ring_out`` at
  edge t + 3 + k, for k = 0 to 21, so position 0 is read at edge t + 24.

For example, the first byte that the host reads is T1, at edge t + 3, and
D[7:0] is the last, at edge t + 24.

Settings handshake
------------------

One handshake carries an update from clk_ring to the shadow registers of the
top and of all four cancellers, which drive the datapath on clk_bb.

#. An update sampled at edge t is accepted if the handshake is idle. The
   handshake is busy from edge t + 1 on. At edge t + 2 the update registers
   load and a request toggles.
#. The request passes a two-register synchronizer into clk_bb. On the clk_bb
   edge after it emerges, the top copies D and F into clk_bb registers and
   range-checks them there.
#. On the next clk_bb edge that starts slot 0 (bb_cycle 3 to 0), the top
   raises ``ring_apply`` for bb_cycle 0 of that frame, the applying frame, if
   D and F are in range. D and F change at the slot-4 edge of the applying
   frame. Each canceller registers ``ring_apply`` at the slot-4 edge, and its
   shadows change at the slot-8 edge.
#. The acknowledge toggles at the slot-12 edge of the applying frame, whether
   the update was applied or refused. It passes a two-register synchronizer
   into clk_ring and one more register, and on that register's edge busy
   falls and refused_range loads the result of the range check.

With clk_ring at 50 ns and clk_bb at 32.552 ns, an update sampled at edge t
leaves the handshake idle after edge t + L, where L is 8 to 11 without
metastability. The bound follows from the path. From the request toggle at
edge t + 2 it takes at most 2 clk_bb cycles through the synchronizer, 1 cycle
to the range check, 4 cycles to the frame boundary and 3 cycles to the
acknowledge (325.5 ns), and then at most 3 clk_ring cycles back. A
synchronizer that goes metastable can add one cycle of its own clock on each
side, which gives L = 13 in the worst case.

The minimum spacing between updates is therefore 13 clk_ring cycles. An
update sampled at edge t + 13 or later is always accepted. A host that sends
updates closer than that must check refused_busy or read busy before it
repeats one.

Range check. D and F are accepted when all of these hold, with N0 the loop
latency (``NEAR_OFFSET``) and T the far-tap count (``FAR_TAPS``):

- 2 <= D;
- N0 + 16 <= F;
- D + F + T + 2 <= 1,023.

With N0 = 14 and T = 16, F must be at least 30 and D + F at most 1,005. An
update that fails the check is refused whole. No ``ring_apply`` is raised, so
every shadow register of the top and of the cancellers keeps its value, and
refused_range reads 1 from the acknowledge on. The update registers keep the
refused values, so a capture reads back what was written.

Busy and refusals
-----------------

Busy is the live state of the handshake in clk_ring. It is set from the edge
after an accepted update until the acknowledge returns, and from a ring reset
until the default settings have been applied. A capture sampled at edge s
loads busy, refused_busy and refused_range as they stand after edge s + 1.

An update that is sampled while busy is refused. The update registers keep
the values being applied, nothing is sent to clk_bb, and refused_busy is set
at the next edge. Refused_busy stays set until a ring reset or the next
accepted update. The shift registers still hold the refused image, so the
host can repeat a bare update once busy has fallen. A capture in between
replaces the image with the update registers, and the host must then shift
it in again.

Status
------

The datapath status bits (C3, valid_gap and aligned) are sticky single bits,
set in their own clock domain and cleared by a functional reset. Each comes
into clk_ring through a two-register synchronizer of its own. A capture
sampled at edge t returns every such bit that was set at least one clk_ring
cycle before edge t. The datapath sets aligned 8 - p clk_conv cycles after
the edge that captures the path's first valid word, and valid_gap one cycle
after the edge that captures a later word with valid low. It sets a saturation bit
at most two frames after the start of the frame that computes the saturated
residual or update. Busy, refused_busy and refused_range belong to the
handshake in clk_ring and are captured at the edge given in Busy and
refusals.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bit
     - meaning
   * - near_coef_saturated
     - a near-filter coefficient update saturated since the last functional
       reset
   * - far_coef_saturated
     - a far-filter coefficient update saturated since the last functional
       reset
   * - residual_saturated
     - a residual e(n) saturated since the last functional reset. The frame
       that would adapt on that residual is held, or adapts with a reduced
       step after a long run of saturated residuals (specification, LMS
       update)
   * - busy
     - the settings handshake is in progress (live)
   * - refused_range
     - the last completed handshake refused D or F
   * - refused_busy
     - an update was refused because the handshake was busy
   * - valid_gap[p]
     - path p saw valid low after its alignment, since the last functional
       reset
   * - aligned[p]
     - path p has found its frame phase since the last functional reset

Resets
======

Both resets are asserted asynchronously and released through synchronizers,
so a port does not accept a transfer while the logic behind it is in reset.
With ``test_mode`` high both are held inactive inside the block. After the
test modes, both resets must be asserted, each for its minimum length, before
the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - functional reset alone (``rst_n`` low for at least 8 clk_mac cycles)
     - The datapath, the filters, the alignment, the delay-line pointers and
       written-sample count, the coefficients and the datapath status bits
       (C3, valid_gap, aligned) clear at the assertion. ``dacN_data`` and
       ``dacN_valid`` go to zero at once. clk_conv, ``clk_adc`` and
       ``clk_dac`` stop low by the third clk_mac edge after ``rst_n`` falls
       and clk_bb by the fourth, one edge later if the fall is inside the
       setup window of the first. No pulse is cut shorter than one clk_mac
       period. The ring keeps running. Shift, update
       and shadow registers and the handshake keep their state. A handshake
       in progress waits with busy set and completes after the reset.
   * - ring reset alone (``rst_ring_n`` low for at least 3 clk_ring cycles,
       and for at least 3 clk_bb cycles when clk_bb runs)
     - Shift registers clear to zero, and the handshake, busy and the
       refused bits clear. Busy reads 1 from the assertion. An update whose
       ``ring_apply`` has been raised is still applied whole, in the top and
       in every canceller. A handshake that has not reached that decision is
       abandoned. The update registers keep their values through the reset
       and load the defaults at the first rising clk_ring edge after the ring
       logic leaves reset, where the handshake raises a request of its own.
       The defaults are thus applied through the handshake at a frame
       boundary, as an update sampled at the first rising clk_ring edge after
       ``rst_ring_n`` rises would be, and the shadows keep their values until
       then. With clk_bb running, busy falls at most 15 clk_ring cycles after
       ``rst_ring_n`` rises (12 without metastability). The datapath runs on
       undisturbed.
   * - both resets (each for its own minimum length, 150 ns covers the
       ring reset)
     - The shadows return to their defaults, and an apply in progress is
       dropped, while ``rst_bb_n`` and ``rst_ring_bb_n`` are both asserted.
       ``rst_bb_n`` is released at the first clk_bb edge after the release
       of rst_n's synchronizer, the third clk_mac edge after ``rst_n``
       rises. ``rst_ring_bb_n`` is released at the second clk_bb edge after
       ``rst_ring_n`` rises. The ring behaves as after a ring reset alone.
       The default apply that follows leaves the shadows unchanged. The
       datapath behaves as after a functional reset alone.

A ring reset whose release finds clk_bb stopped by a functional reset applies
the defaults when clk_bb runs again. A functional reset that stops clk_bb
while ``ring_apply`` is high finishes that apply at the first clk_bb edges
after the reset, so the whole update governs every sample from the first
after the reset. The acknowledge then toggles at the slot-12 edge of frame 0.

After the functional reset
--------------------------

When ``rst_n`` rises before a clk_mac edge with its setup time met, the
synchronizer releases at the second clk_mac edge, and the third edge starts
slot 0 with the first rising edges of clk_conv, clk_bb, ``clk_adc`` and
``clk_dac``. If ``rst_n`` rises inside the setup window, every one of these
comes one clk_mac edge later. The word on an ADC port during conv cycle 0 is
the first that the block captures, and a word present at the first
``clk_adc`` edge is ignored. The delay line starts writing at index 0, and
reads of unwritten words return zero.

After the ring reset
--------------------

``ring_out`` reads 0x00 from the assertion. The ring logic leaves reset at the
second rising clk_ring edge after ``rst_ring_n`` rises (the third if the rise
meets the synchronizer's setup window), and controls sampled at those first
two edges are ignored. The third edge is the first that samples them. A
capture or shift sampled there acts as usual, and an update sampled there is
refused, because busy is set until the defaults are applied.

Where requests meet
===================

Each row gives a case in which two requests meet on one register, address or
port, and its outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - update while busy, including the applying frame
     - Refused. Refused_busy is set, and the update registers and shadows
       are unchanged by it.
   * - update in two consecutive cycles
     - The first is accepted, the second refused.
   * - update with capture or shift sampled on the same edge
     - The update is ignored, with no refusal.
   * - capture and shift sampled on the same edge
     - The capture acts and the shift is ignored.
   * - capture while busy
     - Allowed. Settings positions read the values being applied, and T0
       reads busy = 1.
   * - shift while busy
     - Allowed. Only the shift registers move.
   * - D or F out of range
     - The handshake completes without ``ring_apply``, refused_range = 1, all
       shadows unchanged.
   * - a reserved bit written
     - Ignored. It reads 0 at the next capture.
   * - a status bit set while a capture loads it
     - A bit set at least one clk_ring cycle before the capture's sampling
       edge is returned. A later one is returned by the next capture, because
       the bit is sticky.
   * - update in the first sampling cycle after a ring reset
     - Refused, because busy is set until the defaults are applied.
   * - ring reset during a handshake
     - Before ``ring_apply`` rises the update is abandoned, and every shadow
       keeps its value until the default apply. From the slot-0 edge at
       which ``ring_apply`` rises, the update is applied whole at the
       slot-4 and slot-8 edges as usual. The defaults follow through the
       handshake after the release in both cases, so a sample never mixes
       two sets of settings.
   * - ring access during a functional reset, or in the first cycle after it
     - Served as usual. An accepted update waits with busy set while clk_bb
       is stopped and completes after the reset.
   * - write of e(n) and reads of the same delay-line word
     - Only the forward word can meet the write, and only at D = 2. e(n - 2)
       is written through port A at the slot-12 edge of frame n - 1, and the
       forward read for frame n clocks the same word from port B at the
       slot-13 or slot-14 edge of that frame. The write comes first, one or
       two clk_mac periods ahead. In the single-port configuration e(n - 2)
       is written at the slot-11 edge of frame n - 1 when F + S is odd and
       at the slot-12 edge when it is even, and the forward read clocks it
       at the slot-13 or slot-14 edge, two edges later in both cases, and
       returns the new word. With D >= 3 the word was written at least
       one frame earlier. The oldest far word read is never the one being
       overwritten, because D + F + T + 2 <= 1,023.
   * - single-port write and a read of the same SRAM at one edge
     - Never issued. The reads clocked at the slot-11 and slot-12 edges are
       the low words m(S) and m(S - 1) of the next read frame, and the
       write takes the edge whose read goes to the other SRAM: slot 11 when
       D + F + S is odd, slot 12 when it is even. Both use the D and F of the
       slot-5 copy, so a change of parity by an apply moves the write and
       those reads together. The edges of both SRAMs are listed in
       giraffe-ics: single-port delay-line access table.
   * - two reads of one SRAM in one cycle
     - Never issued. The read schedule gives each SRAM at most one read a
       cycle.
   * - new D and F while reads of the applying frame are in flight
     - Reads for the applying frame use the old D and F, and reads for every
       later frame the new ones, so a sample never mixes them. The reads of
       two frames that meet in slots 8 and 9 go to different SRAMs.
   * - ADC valid low after the path is aligned (a gap)
     - A zero sample enters in that cycle, the alignment is kept, and the
       path's sticky valid_gap bit is set. ``dacN_valid`` stays high.
   * - ADC valid low in the first cycles after a functional reset
     - The words are ignored, and the path waits for its first valid word.
       No gap is flagged, aligned stays 0 and ``dacN_valid`` stays low.
   * - converters starting at any phase
     - Each path takes its phase p from its first valid word. Every path has
       the same ADC-to-DAC latency in clk_conv cycles for every p and after
       every reset.
   * - a converter that stops and restarts without a functional reset
     - The missing words are gaps, and the path keeps its phase. Only a
       functional reset lets a path align again.
   * - each reset alone and both together
     - See Resets above.
   * - clocks stopping during a functional reset
     - clk_conv, clk_bb and the forwarded clocks stop low as given under
       Resets and restart together at slot 0. clk_mac and clk_ring are never
       stopped by the block.
