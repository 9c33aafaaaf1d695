=====================================
giraffe-ics: design specification
=====================================

giraffe-ics is the interference-cancellation block of the tunnel repeater.
It carries four independent paths (two bands, two directions). Each path
takes 12-bit real IF samples from its ADC port at 61.44 MS/s, mixes them by
fs/4 to complex baseband, decimates them to 7.68 MS/s, cancels the echoes of
its own transmitted signal, delays the residual in a 1,024-sample delay line
and sends it back up the mirrored chain to its DAC port. The canceller of one
path is the hardened partition ``ics_canceller``, placed four times in the
top level ``ics_top``.

This document is the specification that the RTL, the reference model in
``model/`` and the testbench are written from. The port and register tables
are in the interface description.

Frame and clocks
================

The block runs in a 16-cycle frame of clk_mac. One frame is 16 clk_mac
cycles, 8 clk_conv cycles, 4 clk_bb cycles and exactly one complex sample of
every path. Every domain keeps its own copy of the frame position, and the
three copies agree at every edge but the first divided edge after a
functional reset (see Divider stop and restart):

============  ==============  ===========  ======================
domain        counter         range        relation
============  ==============  ===========  ======================
clk_mac       ``slot``        0 to 15      reference
clk_conv      ``conv_cycle``  0 to 7       equals ``slot / 2``
clk_bb        ``bb_cycle``    0 to 3       equals ``slot / 4``
============  ==============  ===========  ======================

The dividers are registers on clk_mac. clk_conv is high in even slots and
clk_bb is high in slots 4k and 4k + 1, so a clk_conv edge starts every even
slot and a clk_bb edge starts slots 0, 4, 8 and 12. In the text below
"the edge of slot s" is the clk_mac edge that starts slot s.

=========  ==================  ===========  ==============  ===============
clock      source              frequency    SDC period, ns  uncertainty, ns
=========  ==================  ===========  ==============  ===============
clk_mac    port                122.88 MHz   8.138           0.25 / 0.05
clk_conv   clk_mac / 2         61.44 MHz    16.276          0.5 / 0.05
clk_bb     clk_mac / 4         30.72 MHz    32.552          1.0 / 0.05
clk_ring   port                20 MHz       50.0            1.5 / 0.05
clk_test   port (test modes)   25 MHz       40.0            1.0 / 0.05
=========  ==================  ===========  ==============  ===============

The clock generator (``clock_generator``) sits in the north channel at
mid-width. It holds the two dividers (``clock_divider``) and one
``clock_mux`` per clock, which selects clk_test in the test modes (shift and
capture). clk_mac passes through a multiplexer of the same cell as the divided
clocks. Generated clocks are declared on the multiplexer outputs.

In the functional mode the divided roots start one divider clock-to-output
(about 0.3 ns slow, 0.12 ns fast) after clk_mac, and the trees are balanced
with that in them. clk_test reaches all four multiplexers at once, so in
shift and capture the divided trees come that much earlier against clk_mac
than in func. The top's clock tree step may delay the clk_test input of the
clk_conv, clk_bb and clk_ring multiplexers by a number of buffers, which
moves the divided trees later in the test modes only. Each buffer adds about
0.1 ns (slow) of clk_test skew, which the SRAM read clocks, built ahead of
the registers, already spend, so the layout uses none: clk_test skew is then
near clk_mac's own, and every crossing between the clk_mac, clk_conv and
clk_bb trees holds in capture with the earlier divided trees (run 037). The
partitions' test windows below are derived for this.

The top's tree builds the SRAM clock pins ahead of the registers of their
tree: the read ports (B_CLK, on clk_mac) by 0.4 ns and the write ports
(A_CLK, on clk_bb) by 0.25 ns. The read lead buys setup on the read data
paths; in the test modes it is most of clk_test skew, so it went from 0.5 to
0.4 ns in run 037, and the read data paths still set the top's worst func
setup slack (+0.896 ns at the slow corner, run 038). A deeper write lead
puts A_CLK over the skew limit against the partitions' last clk_bb
registers (0.832 ns with 0.5 ns, run 030).

Divider stop and restart
------------------------

A functional reset must never cut a clock pulse short, because the settings
registers on clk_bb keep their values through it. The dividers stop on
``frame_reset_n``, a copy of rst_n taken through two clk_mac registers
without an asynchronous clear (see Resets), so no signal that changes between
clk_mac edges reaches their next state. While it is asserted, clk_conv falls
at the next edge and clk_bb once it has been high for two edges, and both then
stay low (the state of slot 3). Any state, an unknown one at power-up too,
reaches this stop state within two edges. The frame counter holds slot 15
during reset, so both restart together: the first edge after the reset ends
starts slot 0 with rising edges of clk_conv and clk_bb. Every pulse of a
divided clock is therefore at least one clk_mac period long.

``conv_cycle`` and ``bb_cycle`` are registers on the divided clocks without
a reset, each loaded from a clk_mac register that holds its value for the
coming edge (``conv_next``, ``bb_next``). That value is steady on both sides
of the divided edge, so the divided registers take it whatever the order of
the two trees. While the divided clocks are stopped the counters keep the
values of their last edge before the stop, so at the first edge after the
reset they do not hold slot / 2 and slot / 4 yet; they load slot 0 there. A
clk_mac register ``restart`` marks that edge. It rises at the edge at which
the frame reset stops the dividers and falls at the edge after the one that
restarts them, so it is high on both sides of that edge and low on both
sides of every other divided edge. A register outside the functional reset
that reads the frame position takes the phase of slot 15 from ``restart``
at that edge: the settings handshake's clk_bb registers are the only ones
(see Settings handshake). Every other register that reads ``conv_cycle`` or
``bb_cycle``, in the chains' interfaces, converters and filters and behind
their clock gates, is cleared by ``rst_conv_n`` or ``rst_bb_n``. These are
released at that same edge, so those registers first load at the next edge
of their clock, when the counters hold the frame position.

The stop comes two edges after rst_n falls, through the two registers. So
clk_conv is low from the third clk_mac edge after the fall at the latest, and
clk_bb from the fourth, which is the case for a fall in the cycle before a
clk_bb rising edge: that edge still leaves, and the pulse is kept whole. A fall
inside the setup window of the first edge can add one edge to both.

Converter clocks
----------------

The converters take their sample clock from the block. clk_conv is forwarded
to two output ports, ``clk_adc`` on the west edge and ``clk_dac`` on the east
edge, each from the clock tree through a clock buffer beside the port. The ADC
port budgets and the DAC port budgets refer to these forwarded clocks, so the
converters see the same phase after every reset. The testbench clocks its ADC
models and samples the DAC ports on these outputs.

Resets
======

``rst_n`` is asynchronous and active low. In clk_mac it is sampled by two
registers without a reset (``frame_sync1``, ``frame_sync2``), which give
``frame_reset_n``, asserted and released synchronously. Only the frame
counter and the dividers take it. ``rst_mac_n`` is cleared by rst_n at once
and released by a register that loads ``frame_sync1``, so both signals rise
at the second clk_mac edge after rst_n rises. The clk_conv and clk_bb resets
(``rst_conv_n``, ``rst_bb_n``) are made from ``rst_mac_n`` by registers in
their own domains, so every domain leaves reset on a fixed clk_mac cycle.
``rst_ring_n`` is synchronized in clk_ring (``rst_ring_sync_n``) and,
separately, in clk_bb (``rst_ring_bb_n``). The partitions receive
``rst_mac_n``, ``rst_bb_n``, ``rst_ring_n`` and ``rst_ring_bb_n`` as ports, so
all four leave reset on the same cycle. In the test modes (``test_mode`` high)
the synchronizers are bypassed and the resets are held inactive.

==================  ===================================================
reset               clears
==================  ===================================================
functional (rst_n)  datapath, filters, alignment, delay-line pointers and
                    written-sample count, coefficients, datapath status
ring (rst_ring_n)   ring shift registers, handshake, ring-side status;
                    update registers at the first clk_ring edge after the
                    release; functional shadow registers and ``ring_apply``
                    only when the functional reset is also asserted
==================  ===================================================

A register that an asynchronous reset clears is read by a register outside
that reset only where the reset-crossing check lists the path with its
reason (``tests/cases/reset_crossings.toml``). In particular ``conv_cycle``
and ``bb_cycle`` have no reset. The divided clocks are stopped during a
functional reset, and their first edge after it loads the values of slot 0.
So the handshake's clk_bb registers, which the ring reset alone clears, read
a frame phase that changes only at their own clock edge, and at that first
edge they take it from ``restart``, a clk_mac register that the frame reset
sets (see Divider stop and restart).

A functional reset alone leaves every setting as it was. A ring reset alone
returns the update registers to their defaults and applies them through the
normal handshake at a frame boundary, so a sample never mixes old and new
settings. An apply that the handshake has already issued completes first, in
the top and in all four partitions, and a handshake that has not reached its
decision is abandoned (see Settings handshake). While rst_n is low the clocks clk_conv and clk_bb are stopped, and a
ring reset alone then takes effect when they run again.

Minimum reset lengths: rst_n must be held low for at least 8 clk_mac cycles
(two for the registers that give ``frame_reset_n``, up to two for the
dividers to reach their stop state, one more for a fall inside the setup
window, and margin). With 8 cycles the divided clocks stay stopped for at
least three clk_mac edges before the edge that restarts them. rst_ring_n must
be held low for at least 3 clk_ring cycles (two for the synchronizer and one for the ring
registers) and, when clk_bb is running, for at least 3 clk_bb cycles. With the
slower of the two clocks, 150 ns covers both; the testbench uses exactly these
lengths.

Receive chain
=============

All arithmetic is two's complement. ``round(x / 2^s)`` means
``(x + 2^(s-1)) >>> s`` (arithmetic shift), ``sat_b(x)`` clamps to the
``b``-bit signed range, and indexes before the first sample of a sequence
read as zero.

Alignment
---------

The converters may start at any clk_conv cycle. ``adc_interface`` captures
``adcN_data`` and ``adcN_valid`` on clk_conv. The first cycle with valid high
after a functional reset gives the path its frame phase p (the conv_cycle of
that sample, 0 to 7). The path delays its input by 8 - p cycles, so the first
valid sample becomes sample a[0] of aligned frame 0, and every later conv
cycle gives the next sample a[c], valid or not. A cycle with valid low (after
the first) enters a[c] = 0 and sets the path's sticky valid-gap status bit.
The transmit side delays its output by p cycles, so the latency from ADC port
to DAC port in clk_conv cycles is the same for every p.

Mixer and half-band stages
--------------------------

The fs/4 mix gives xm[c] = a[c] (-j)^c:

=========  ===========  ===========
c mod 4    real         imaginary
=========  ===========  ===========
0          a[c]         0
1          0            -a[c]
2          -a[c]        0
3          0            a[c]
=========  ===========  ===========

Three half-band decimate-by-2 stages follow, each applied to the real and
imaginary parts alike:

=====  ==================  ======  =====================================================  =========
stage  rate in to out      taps    coefficients (symmetric, listed in full)               sum
=====  ==================  ======  =====================================================  =========
HB1    61.44 to 30.72      7       -1 0 9 16 9 0 -1                                       32
HB2    30.72 to 15.36      11      1 0 -11 0 74 128 74 0 -11 0 1                          256
HB3    15.36 to 7.68       19      3 0 -31 0 114 0 -328 0 1266 2048 1266 0 -328 0 114     4096
                                   0 -31 0 3
=====  ==================  ======  =====================================================  =========

- y1[m] = sat16(sum over i of h1[i] xm[2m + 1 - i]), with no shift. HB1 has a
  gain of 32, which takes the 12-bit input to the top of 16 bits after the
  mixer's factor of one half.
- y2[q] = sat16(round(sum over i of h2[i] y1[2q + 1 - i] / 2^8)).
- rx[n] = sat16(round(sum over i of h3[i] y2[2n + 1 - i] / 2^12)).

So rx[n] is the decimator output of aligned frame n. Its newest input is
a[8n + 7], the last sample of that frame. In the passband the gain from the
ADC amplitude A (real) to the complex amplitude of rx is 16A.

Transmit chain
--------------

The transmit chain mirrors the receive chain with the same coefficients.
Interpolation by two inserts a zero after every sample and filters with twice
the coefficients:

- z1[t] = sat16(round(sum over i of h3[i] v1[t - i] / 2^11)), with
  v1[2n] = u_tx[n] and v1[2n + 1] = 0 (15.36 MS/s).
- z2[t] = sat16(round(sum over i of h2[i] v2[t - i] / 2^7)), with v2 the
  zero-stuffed z1 (30.72 MS/s).
- z3[t] = sat16(round(sum over i of h1[i] v3[t - i] / 2^4)), with v3 the
  zero-stuffed z2 (61.44 MS/s).
- r[c] = Re(z3[c] j^c): I, -Q, -I, Q for c mod 4 = 0, 1, 2, 3.
- d[c] = sat12(round(r[c] / 2^4)), driven on ``dacN_data``.

u_tx[n] is the forward sample of aligned transmit frame n. The passband gain
from the complex amplitude of u_tx to the real DAC amplitude is 1/16, so the
whole chain from ADC to DAC has unity gain when the canceller is transparent.
``dacN_valid`` is low until the path is aligned and the transmit pipeline
holds data, then high in every cycle.

Latencies
---------

The chains are frame-synchronous pipelines. Their exact latencies in frames
and clk_conv cycles are fixed by the RTL and given in the integration notes
(section "Pipeline latencies"), with the loop latency N0 derived from them.
The reference model takes the same figures.

Canceller
=========

Samples are indexed by MAC frame. In frame n the canceller computes the
residual of sample n:

    e(n) = sat16(rx(n) - round((acc_near(n) + acc_far(n)) / 2^6))

    acc_near(n) = sum for k = 0 to 15 of w_near(k) x10(u(n - N0 - k))

    acc_far(n) = sum for k = 0 to T - 1 of w_far(k) x10(u(n - F - k))

where the products are complex, T is FAR_TAPS, the coefficients are 14-bit
complex (Q1.12, so 4096 is a gain of one), and the forward sample is
u(m) = e(m - D), read from the delay line. A near or far filter whose enable
bit is clear contributes zero to the sum. rx(n) is the receive sample that the
top presents for frame n.

Canceller settings (enables, adapt bits, mu and leak) that are applied in frame
t govern sample t + 1 and every later one, and every update made from frame
t + 1 on.

The MAC operands are rounded and saturated to 10 bits, symmetric:

    x10(v) = min(511, max(-511, round(v / 2^6)))

applied to the real and imaginary parts. Saturation to -511 rather than -512
keeps the range symmetric, and rounding +32,767 gives +511, never a wrapped
-512.

LMS update
----------

The update is a delayed, partial-update LMS with update delay UD = 2 samples.
An update of tap k of a filter in frame t uses the residual e(t - UD) and the
reference that the filter used for that sample:

    p = e10 conj(x)            with e10 = x10(e(t - UD)), x = x10(reference)

    w(k) = sat14(w(k) + round(p / 2^(mu + 8)))

computed for the real and imaginary parts (re = e_re x_re + e_im x_im,
im = e_im x_re - e_re x_im). mu is the filter's step setting (0 to 15). The
near reference of tap k is u(t - UD - N0 - k), the far one u(t - UD - F - k).
Both are taken from the streams that the filters read in frame t, with the D
and F in force in frame t: the near shift register is UD entries deeper than
the filter needs, and the far window is read UD words longer. Right after a
change of D or F the far reference therefore comes from the new window.

Leakage. A filter whose leak setting L is not zero pulls each updated tap one
LSB toward zero (real and imaginary parts separately, after the update and
its saturation) in every update that falls in a leak rotation. Rotation r
(r = 0, 1, ... counted from the functional reset) is a leak rotation when
r mod 2^L = 0. A part that is zero is left at zero.

Partial-update schedule. Every frame makes 16 update slots. The taps are
listed near 0 to 15, then far 0 to T - 1, and cut into groups of 16; frame t
updates group (t mod R), with R = ceil((16 + T) / 16), and the last group may
leave slots idle. Rotation r is the set of frames rR to rR + R - 1.

=========  ========  ===========================================
FAR_TAPS   R         groups
=========  ========  ===========================================
8          2         near 0-15; far 0-7 (8 slots idle)
16         2         near 0-15; far 0-15
24         3         near 0-15; far 0-15; far 16-23 (8 idle)
=========  ========  ===========================================

A filter whose adapt bit is clear skips its updates (its taps keep their
values, no leakage). Each tap is written at a fixed slot of its frame, after
the filter has read it for the current sample, so an update made in frame t
is first used by sample t + 1 for every tap. The coefficients are cleared by
the functional reset.

Saturated residual. A residual clipped by sat16 has the wrong size, so its
gradient is wrong too, and a burst of strong interference would walk the
coefficients away within a few frames if the filters adapted on it. Each
canceller therefore keeps a hold count from 0 to HOLD_LIMIT = 16 and a release
mode bit, both cleared by the functional reset. In frame t the count rises by
one if either part of e(t - UD) was clipped (the event that sets
``residual_saturated``) and falls by one otherwise, and it stops at 0 and at
16. The mode is set when the count reaches 16 and cleared when it returns
to 0. A frame whose e(t - UD) was clipped is treated according to the mode as
it stood before the frame's own count step:

* Mode clear: the frame is held. It behaves exactly as a frame with both adapt
  bits clear, so no tap of either filter is written, neither a step nor a leak
  is applied, and it sets no coefficient-saturation status bit.
* Mode set: the frame adapts on the clipped residual with the reduced step
  mu' = min(mu + 3, max(mu, 11)) in place of each filter's own mu (mu 2 of
  C1 = 0x22 becomes 5, mu 9 becomes 11, mu 13 stays 13).

A frame whose e(t - UD) was not clipped adapts with mu in either mode. The
count runs whatever the adapt bits, and the group order, the leak rotation
count, the residual sent to the delay line and ``residual_saturated`` are never
affected. A burst of up to 16 clipped frames after clean traffic (about
2.1 us) is held throughout, so it moves no coefficient. Once the filters' own
estimate is what keeps the residual clipped, only an update can change that
estimate, so the mode lets the path adapt it away. The step is reduced there
because the delayed update runs in a loop through the delay line that is
stable only with a small step, and clipped operands give the largest
products. It is never made smaller than that of mu 11, at which a full-scale
product still moves a tap.

The frame's adapt settings and e(t - UD) are both taken on the edge that ends
slot 10 of frame t - 1, and the count and the mode are updated on the same
edge. The residual register then holds e(t - UD), loaded on the edge that ends
slot 4, and its saturation condition is still on the residual unit's nets
until the next slot 3, so the hold needs no register of its own beyond the
count and the mode.

Delay line
==========

The delay line of each path holds 1,024 complex samples in two SRAMs (SRAM A
even indexes, SRAM B odd indexes, address = index / 2 mod 512). A word holds
I in bits 31 to 16 and Q in bits 15 to 0. The residual e(n) is written at
index n on clk_bb, or on clk_mac in the single-port configuration (see
Single-port configuration (release 2.1)). Reads are on clk_mac: in the
reads for frame n the forward word (index n - D) and the far words (index
n - D - F - k for k = 0 to T + UD - 1) are read, at most one read per SRAM
in a cycle.

After a functional reset the write index restarts at 0 and the delay line
counts the samples written, saturating at 1,024. A read of an index that was
not written since the reset (a negative index) returns zero in its read
register, so neither stale nor unwritten words reach the canceller.

Settings and their range
------------------------

========  ==========  ========  =============================================
setting   bits        default   accepted range
========  ==========  ========  =============================================
D         10          32        2 <= D
F         10          48        N0 + 16 <= F
D and F                         D + F + T + UD <= 1,023
========  ==========  ========  =============================================

An apply whose D or F is out of range is refused whole. The previous D and F
(and every other setting of that update) stay in force, and the sticky
refused bit is set in the status. New settings govern every read issued for
the first frame after the apply and every later one, so one sample never
mixes old and new addresses.

Register ring
=============

The ring is eight bits wide and runs ``ring_in``, the top's head segment,
canceller 0, 1, 2, 3, the top's tail segment, ``ring_out``. Each segment is a
chain of byte registers in the IEEE 1149.1 discipline (IEEE Std 1149.1,
data-register capture, shift and update). The controls ``ring_capture``,
``ring_shift`` and ``ring_update`` and the data ``ring_in`` are sampled on
the rising edge of clk_ring, and ring outputs change on the falling edge.
The register map, the control timing and the status bits are given in the
interface description.

Settings handshake
------------------

An update that the ring accepts copies the shift registers into the update
registers and toggles a request, which the top synchronizes into clk_bb once.
At the next frame boundary the top pulses ``ring_apply`` (one clk_bb cycle,
bb_cycle 0) to its own settings and to all four partitions, which copy their
update registers into the functional shadow registers. The acknowledge returns
to clk_ring after the shadow registers and the range check have settled.
Between the update and the acknowledge the handshake is busy.

The handshake decides at an edge that starts slot 0 and acknowledges at an
edge that starts slot 12. It reads the frame position of each edge from
``bb_cycle``, and at the first clk_bb edge after a functional reset, where
``bb_cycle`` still holds its value from before the stop, from ``restart``,
which gives slot 15. So a request that waits across a functional reset is
decided at that first edge, which starts slot 0 of frame 0, and an apply
that the reset interrupted acknowledges at the slot-12 edge of frame 0.

A ring reset abandons a handshake only up to its decision. Once
``ring_apply`` has risen, the apply completes, because ``ring_apply`` and
each partition's registered copy of it are cleared only by the settings
reset (both resets together), like the shadows they load. The update
registers have no reset. They hold through a ring reset, so the partitions
copy a stable source at the slot-8 edge, and they load the defaults at the
first clk_ring edge after the release, the edge at which the handshake
raises the request that applies them. That edge comes at least 250 ns after
the assertion (the reset's minimum of 150 ns and two clk_ring cycles of the
synchronizer), and the slot-8 edge of an issued apply at most two clk_bb
cycles (65.1 ns) after ``ring_apply`` rises, while clk_bb runs. If a functional reset has stopped clk_bb,
the two resets overlap and the settings reset returns the shadows to their
defaults anyway. The pending copy of D and F has no reset either, because
every request reloads it before its decision.

A ring reset that clears ``pending`` close to the decision edge can leave
``ring_apply`` metastable. It is a single register that drives every
shadow load, and its first use is a clk_bb cycle later at the slot-4 edge,
so it settles to one value and the update is applied whole or not at all.

An update that arrives while the handshake is busy is refused: the update
registers keep the pending values and a sticky refused-while-busy bit is set.
The host must read the busy bit and repeat the update. The busy bit is read
live in clk_ring.

Status
------

Status bits are sticky single bits. Each is carried into clk_ring by its own
two-register synchronizer, and capture loads the synchronized bits, so a
capture always returns status no older than three clk_ring cycles, with or
without a settings update. The refused bit of a range check is the result of
a handshake and is loaded into clk_ring with its acknowledge.

Bits 7:4 of status position T1 hold the revision, a constant that capture
loads like the status bits. Its value in each release and in this tree, and
what it does not tell apart, are given in the interface description,
Register map.

Sizing
======

The sizing parameter is ``FAR_TAPS`` in the package ``ics_pkg`` (accepted 8 to
24, planned 16). The partition is instantiated with no parameter override.

Cell counts
-----------

The planned counts were 18,000 cells for the partition and 15,000 for the top
level, 2,500 of them for the chains of each path. The first synthesis (run 001)
gave 16,415 for the partition and 34,734 for the top, each path's chains
taking 7,560. The chains are bound by their storage, not their arithmetic: the
half-band histories (7, 11 and 19 taps on 16-bit I and Q words, in both
directions) and the pipeline registers between the shared adders come to
about 2,000 registers a path, which alone fill the planned 2,500 cells. The
plan for the top level is therefore 35,000 cells after synthesis. The whole
block then synthesizes to about 100,000 cells, and placed and routed, with
scan flops, clock trees, repair buffers, antenna and spare cells, to about
120,000 against the first estimate of about 87,000.

Floorplan and outline
=====================

The die is a row of four vertical slices, one a path with path 0 at the west,
between two strips for the converter interfaces. Each slice holds its path's
SRAM A on the north core edge (pins facing south), its partition in the
middle and its SRAM B on the south core edge (mirrored, pins facing north).
The channels between the SRAM rows and the partitions hold the top's logic of
each path next to the SRAM pins: the receive chains, the A delay lines and the
clock generator in the north channel, the B delay lines and the transmit
chains in the south one.

The die should be about twice as wide as it is tall. Its height is two SRAM
rows, the partition and both channels, and its width is four slices, so the
partition's shape sets the ratio. With the partition of the first outline
(697.44 by 812.7 um) the die came to 1.72 to 1. The partition is now nearly
square, which widens every slice and shortens the die by the same area. The
SRAMs do not widen with the slices, and the top's cells use the rows that are
left between them.

The sizes follow from the measured areas:

- Partition. Its core is sized from the synthesized cell area (scan flops
  counted at their own size) at 58% utilization, at a height of 1.03 times its
  width, which gives a die of 738.72 by 767.34 um (566,850 um2).
- Slice width. The partition plus its 30 um channel, rounded down to whole
  sites so that no gap between partitions can exceed 30 um: 768.48 um, gaps of
  29.76 um. The SRAM and its two 10 um halos need only 705.49 um.
- Channels. The top's cells at global placement on this outline (scan flops,
  repair buffers and spare cells included) need 434,000 um2 in the north channel
  and 337,000 um2 in the south one. Each um of channel gives about 3,070 um2 of
  rows outside the halos, so at 68%, which leaves room for the clock tree and
  hold buffers under the floorplan check's 70%, the channels are 220 um and
  172 um high.
- Core. 2 x 75 um of edge strips plus four slices, 3,223.68 um, and
  2 x 219.77 um of SRAM rows plus both channels plus the partition,
  1,598.88 um, each rounded up to whole sites and rows (3,224.16 by
  1,598.94 um).
- Die. The core plus a margin of about 10 um on every side, rounded to sites
  and rows: 3,244.32 by 1,621.62 um, an area of 5,261,000 um2 (5.26 mm2), 2.0
  times as wide as it is tall.

The first outline of this section kept the partition's shape and put the
clk_conv-rate stages of every chain (converter interfaces, mixers and the
first half-bands) into 195 um edge strips, to shorten the channels. At global
placement that outline was 3,318.72 by 1,659.42 um (5.51 mm2) with channels at
67% and 66%, strips at about 30%, and twice the long-wire buffers (1,370
against 672), so the squarer partition was chosen (run 030).

Partition clock pins
--------------------

Each partition has its own clk_mac, clk_bb and clk_ring trees, and the top
drives all three pins. Hold between the clocks inside a partition depends on
when the top brings the pins, so their arrival after a reference pin of the
same instance is a budget of the boundary:

========  ========  =========  ======================  ====================
mode      pin       reference  slow corner, ns         fast corner, ns
========  ========  =========  ======================  ====================
func      clk_bb    clk_mac    -0.10 to +0.20          -0.10 to +0.20
shift     clk_bb    clk_mac    -0.50 to -0.10          -0.35 to 0.00
shift     clk_ring  clk_bb     -0.10 to +0.20          -0.10 to +0.20
capture   clk_bb    clk_mac    -0.50 to -0.10          -0.35 to 0.00
capture   clk_ring  clk_bb     -0.10 to +0.20          -0.10 to +0.20
========  ========  =========  ======================  ====================

In shift and capture clk_test drives every pin, and with no delay on its
branch at the top's roots the clk_bb pin comes about 0.3 ns (slow) and
0.12 ns (fast) earlier against the clk_mac pin than in func, so the test
windows of clk_bb are the functional one moved by that much at each corner,
with about 0.15 ns of room on either side for what routing moves the pins
from the tree step's estimate. clk_ring, which is asynchronous in the
functional mode, is timed against clk_mac and clk_bb in the test modes. The
ring's registers exchange only with clk_bb registers (update to shadow,
request, snapshot and acknowledge), so the clk_ring pin is held to the clk_bb
pin of the same instance rather than to clk_mac. Inside the partition the
clk_bb and clk_ring leaves trail their pins alike to within about 0.03 ns,
so the partition's clk_ring leaves stay within 0.25 ns of its clk_bb leaves.
The clk_ring window reaches 0.20 ns after the clk_bb pin because routing has
moved the clk_ring pins up to 0.12 ns later against the clk_bb pins than the
tree step estimated.

The partition's layout repairs setup and hold with source latencies on its
clk_bb and clk_ring pins, in its own flow only, in all three modes at once.
Its constraints give one latency to a pin in each mode for both corners, so
the repairs take the union of the corners: clk_bb from -0.50 to 0.00 ns and
clk_ring from -0.60 to +0.20 ns in the test modes. Each pin takes both of its
ends in every check, so the pairs (clk_ring early with clk_bb late, and
clk_bb early with clk_ring late) are covered, with more margin than the
relative window needs. The partition's sign-off and its timing views use the
constraints without them. The top's clock tree aims each instance's clk_bb
pin at +0.05 ns after the clk_mac pin in func and its clk_ring pin at
-0.03 ns after the clk_bb pin in capture, estimated at the tree step, and
holds the top's own clk_ring leaves within 0.25 ns of the clk_bb leaves that
they exchange data with, judged on those registers, first by buffers behind
the clk_ring root and then leaf buffer by leaf buffer. The project's
clock-spread check reports every instance's three pins against the windows
in all modes at both corners.

Each partition scan chain ends on a clk_mac register, behind a lockup latch,
so that scan_out leaves from the tree that the windows count from and takes
no hold delay for a window at the partition's edge; that delay would sit on
the top's functional scan_out path.

Scan capture mode
-----------------

A stuck-at pattern loads the chains in shift, applies one capture cycle and
unloads them in shift. The capture cycle is its own mode, ``capture``:

- ``test_mode`` is high and ``scan_en`` low, so every register takes its
  functional D input.
- clk_test (40.0 ns, uncertainty 1.0 ns setup and 0.05 ns hold) passes every
  root multiplexer and reaches every register and SRAM clock pin along the
  shift trees. The tester holds clk_mac and clk_ring low, so the dividers
  stand still, and the resets are held inactive behind their synchronizers.
- Every functional path between registers and macros is then timed on
  clk_test. The clk_ring crossings, the settings handshake and the qualified
  settings copy are single-clock paths here and get no exception.
- The ports are timed like shift, with 10 ns of the period outside, on
  clk_test.
- ``scan_en`` is a timed input on clk_test with the same budget, so that its
  tree to every scan flop and lockup latch is timed to both edges. The tester
  changes ``scan_en`` only in a cycle without a clock pulse, because the
  ring's output registers act on the falling edge and no single change point
  suits both edges.

Capture at functional speed is not supported. A hold buffer that the capture
mode needs sits on a functional path, so the functional setup slack at the
slow corner may fall by at most 0.05 ns at either level from release 1.0
(+1.764 ns partition, +0.647 ns top), and every repaired path keeps positive
setup slack in every mode at both corners.

RTL freeze
==========

The RTL is frozen at commit 9cd426a. The outline above is derived from the
synthesis and placement of that RTL. A later change to the RTL needs its
reason from a report, a review or a failing test, and the outline is derived
again from its synthesis.

Metal-only change (release 1.2)
===============================

Release 1.2 was release 1.1 (commit 65b1547) with the saturated-residual hold
of the LMS update and the revision in T1, made in metal and via masks alone
with the spare cells of both levels, on each level's routed 1.1 database.
Its patches and layout scripts were folded into the sources for release 2.0;
commit 7cd1767 still builds it.

The partition mapped the hold onto four spare gates. The residual unit's
saturation condition of the real part and of the imaginary part are each on
one net, so a ``sg13g2_nor2_1`` and a ``sg13g2_inv_2`` formed ``clipped``, and
two more ``sg13g2_nor2_1`` gated the shadows' adapt bits into the muxes that
load the frame's adapt registers. The top mapped the revision onto one
``sg13g2_nand2_1``, which makes bit 4 of T1 load 1 on capture. No cell was
added, removed, moved or resized, and only the nets whose pins changed were
routed again.

Six masks differ at the partition (Via1, Metal2, Via2, Metal3, Via3 and
Metal4) and four in the top's own wiring (Via1, Metal2, Via2 and Metal3). The
router drew Metal1 enclosures for the new Via1 cuts, but each lies inside
Metal1 that was already there, so the merged Metal1 of both levels is
unchanged by the GDS XOR (runs 040 and 041) and needs no new mask. The masks
from Via4 up, TopMetal1 and TopMetal2 among them, are the released ones.

Power recovery (release 2.0)
============================

Release 2.0 has exactly the function of release 1.2 and spends less power on
the same workload. Every port of the block and of the partition carries the
same words and valid bits on the same edges as in release 1.2, so every
latency stays as the integration notes give it (giraffe-ics: integration
notes, Pipeline latencies), in every path and after every reset. Bits 7:4 of
T1 still read 0x1 (interface description, Register map).
The testbench and its vectors are release 1.2's, unchanged. Release 2.0 is
not a metal-only change. Its RTL changes, both levels are laid out again,
and the outline is derived again from the new synthesis (RTL freeze).

On release 1.2's layouts sign-off's power figure on the workload is
88.79 mW for the block and 13.26 mW for each partition (run 041). Registers
take about 60% of it and the clock trees about 20% (run 043), so release 2.0
stops the clocks of register groups in the cycles in which they need no
edge. An internal register may then hold another value than in release 1.2,
but only in cycles in which nothing reads it.

Clock gates
-----------

Every gate is the ``clock_gate`` wrapper of the kit's integrated clock gate
with a test enable (``sg13g2_slgcp_1``), and its test enable is ``scan_en``
at both levels. In shift ``scan_en`` is high, so every gate is open and every
register in the chains shifts. In capture ``scan_en`` is low and each gate
follows its functional enable, as in the functional mode, so a capture pulse
clocks a gated register only when the enable decoded from the loaded state
is high. A gate whose enable is high in a cycle passes the clock edge that
ends that cycle. The enable must reach the gate within the gate's own setup
check, which sign-off times in func, shift and capture at both corners.

Every gate takes its clock from the root net of one of the block's clocks,
or from a clock pin of the partition, and no gate drives another. A gated
clock is therefore the same clock as its source, and a gate adds no
clock-domain crossing.

Streams clocked by phase
------------------------

In release 1.2 each half-band stage of the decimator and the interpolator
kept its history as one stream of 16-bit words, I before Q, which moved
every word through every register at every clk_bb edge. Each stage reads its
taps at fixed positions of one word phase, every fourth word in the third
stages and every second word in the second stages, so most of those moves
are not needed. Release 2.0 splits each stream by the bb_cycle in which its
words are written into short shift registers, one for each write phase. Each
shift register sits behind one gate that opens only in its phase, once in
four cycles (once in two in the decimator's second stage). A word then moves
only when a new word of its own phase is written, and every tap is a fixed
register behind at most a 4:1 select by bb_cycle. Word order, arithmetic,
rounding, saturation and every latency are those of release 1.2.

For example, the decimator's third stage writes the I words of y2 in
bb_cycles 1 and 3 and the Q words in bb_cycles 2 and 0. It computes I of
rx(n) in bb_cycle 2 from the ten words of phase 1 (outer taps) and the fifth
word of phase 3 (centre tap), and Q in bb_cycle 3 from phases 2 and 0. Each
of these registers moves once a frame, where the stream of release 1.2
moved four times.

The shift registers of one path, each behind a gate of its own:

============  =====  ========  ==================================================
unit          bits   bb_cycle  shift register
============  =====  ========  ==================================================
decimator     112    0 and 2   second stage, y1 words written in even cycles
                               (five of odd y1 and two of even y1)
decimator     112    1 and 3   second stage, y1 words written in odd cycles
decimator     80     0         third stage, phase 0 (Q centre taps, five words)
decimator     160    1         third stage, phase 1 (I outer taps, ten words)
decimator     176    2         third stage, phase 2 (Q outer taps, ten words)
                               and the I half of rx(n) held for rx_data
decimator     113    3         third stage, phase 3 (I centre taps, five words),
                               rx_data and its frame flag
interpolator  320    2         u(n) to u(n - 9), I and Q
interpolator  48     3         I of z1(2n), three words
interpolator  48     0         Q of z1(2n), three words
============  =====  ========  ==================================================

That is six gates a path in the decimator and three in the interpolator.
Each of the two units keeps 18 bits of a path free-running. In the
decimator they are a register that delays the even y1 word by one cycle
ahead of its two words of each parity and two flags, and in the
interpolator the z2 word register and two flags.

A register file written at a rotating pointer would also stop the moves, but
every tap would then need a 37:1 select, about 25,000 cells and 0.5 mm2 more
over the four paths, past the top's limit of 45,000 synthesized cells, its
channels and the die.

Enable groups
-------------

Outside the streams, every register group of eight bits or more that loads
only on some edges is clocked by a gate on its load condition instead of
holding its value through a multiplexer. Some of these groups loaded at
every edge in release 1.2, although only some of their loads are read. They
are the read registers beside the SRAMs, the delay line's stream addresses,
the converter interfaces' delay stages beyond the tap and the
downconverter's word pair, and in the partition the two stream input
registers and the LMS engine's stage-1 frame operands. These now load only
when a later read needs the value. The ADC and DAC port registers, the
ring's falling-edge output registers and the control registers of every ring
segment run free, and so do the MACs, the rest of the LMS pipeline, the
residual accumulator and the upconverters.

The tables count bits from the register declarations of the RTL at
FAR_TAPS = 16. Synthesis may merge or remove a few, so the netlists' counts
can differ. Slots are those of the unit's own counter, which follows the
frame.

Top level, for each path:

=============  =====  ========  =====  ==============================================
unit           bits   clock     gates  group, and the edges on which it loads
=============  =====  ========  =====  ==============================================
delay_line     10     clk_bb    1      write index, the slot-12 edge with res_valid
delay_line     11     clk_mac   1      frame count and filled flag, every slot-0
                                       edge from frame 1 on
delay_line     20     clk_mac   1      D and F of the next read frame, the slot-5
                                       edge
delay_line     36     clk_mac   1      index bases of the next read frame, the
                                       slot-6 edge
delay_line     24     clk_mac   1      index bases of the issue frame, the slot-14
                                       edge
delay_line     30     clk_mac   3      SRAM flag and address of each read stream,
                                       the edge after a request of that stream
                                       (five streams and 50 bits above 16 far taps)
delay_line     64     clk_mac   2      read registers beside SRAM A and SRAM B, the
                                       edge that takes a read of that SRAM
downconverter  48     clk_conv  1      previous Q and the word pair for clk_bb, the
                                       edge that ends each even conv cycle
adc_interface  91     clk_conv  7      phase delay stages 1 to 7, every edge until
                                       the phase locks, then stage i only while
                                       p <= 7 - i
dac_interface  91     clk_conv  7      phase delay stages 1 to 7, every edge until
                                       the phase locks, then stage i only while
                                       p >= i
=============  =====  ========  =====  ==============================================

Top level, once for the ring:

==============  =====  ========  =====  =============================================
unit            bits   clock     gates  group, and the edges on which it loads
==============  =====  ========  =====  =============================================
ring_head       32     clk_ring  1      shift registers H0 to H3, the edges that act
                                        on a capture or a shift
ring_head       20     clk_ring  1      D and F update registers, the edge that acts
                                        on an accepted update and the first edge
                                        after a ring reset
ring_tail       16     clk_ring  1      shift registers T0 and T1, capture or shift
ring_handshake  20     clk_bb    1      pending copy of D and F, the clk_bb edge
                                        after a new request
ring_handshake  20     clk_bb    1      D and F shadows, the slot-4 edge of the
                                        applying frame
==============  =====  ========  =====  =============================================

Each path thus has 425 bits behind 25 gates and the ring 108 bits behind 5,
105 gates in all. With the streams the top has 141 gates in front of 6,484
bits.

Partition:

================  =====  ========  =====  ===========================================
unit              bits   clock     gates  group, and the edges on which it loads
================  =====  ========  =====  ===========================================
coefficient_bank  896    clk_mac   32     I and Q of each near and far tap, one gate
                                          a tap (16 + FAR_TAPS), the edge on which
                                          the LMS engine writes it, since release 1.0
reference_path    620    clk_mac   1      near shift register, 31 entries, the
                                          slot-0 edge, since release 1.0
reference_path    64     clk_mac   2      input registers of the two delay-line
                                          streams, the edge that starts each slot
                                          whose selects read the stream
reference_path    32     clk_mac   1      forward word, the slot-0 or slot-1 edge
                                          on which it arrives
reference_path    32     clk_bb    1      ``fwd_data``, the slot-8 edge
residual_unit     32     clk_mac   1      rx(n) held for the residual, the slot-6
                                          edge
residual_unit     92     clk_mac   1      lower half of the difference and the
                                          upper rows, the slot-3 edge
residual_unit     48     clk_mac   1      upper half and shift, the slot-4 edge
residual_unit     33     clk_mac   1      residual and ``residual_saturated``, the
                                          slot-5 edge
residual_unit     32     clk_bb    1      ``res_data``, the slot-8 edge
lms_engine        49     clk_mac   1      frame settings, group, rotation and
                                          e(t - UD), the slot-11 edge
lms_engine        26     clk_mac   1      stage-1 frame operands, the slot-12 edge
canceller_ring    32     clk_ring  1      shift registers C0 to C3, capture or shift
canceller_ring    20     clk_ring  1      update registers, an accepted update and
                                          the first edge after a ring reset
canceller_ring    20     clk_bb    1      shadow registers, the slot-8 edge of the
                                          applying frame
================  =====  ========  =====  ===========================================

A partition thus has 47 gates in front of 2,028 bits, and 14 gates and 512
bits of them are new in release 2.0.

Gates during reset
------------------

The gated registers keep their asynchronous resets, which clear them at the
assertion as before. A simulation that starts with a reset already asserted
sees no falling edge on it, however, and then gives a register its reset
value only at a clock edge while the reset is asserted. The enable registers
of release 1.2 were clocked at every edge and so took it. The enable of every
gate of the top's enable groups and of every gate of the partition is
therefore also high while the reset of that gate's own registers is
asserted. For the partition's shadows this is the settings reset (both
resets together), so a reset of one domain alone opens no gate of another.
The top's stream gates take no reset term, and their registers reset to
zero.

The top's release register may start at 0, so the partition's resets can be
low from time zero. Every gated register of the partition, the sticky
residual_saturated among them, then takes its reset value at the latest at
the first clock edge of its domain while the reset is asserted, in a
simulation too, whatever slot its gate serves. The unit testbench of the partition's power-up (tests/unit) starts
its gated registers at nonzero values under resets that never fall and
checks that each reads zero at the release.

The ring update registers and the pending copy of D and F have no reset and
no such term. The update gates open at the first clk_ring edge after a ring
reset's release, which loads the defaults in a simulation that starts in
reset as well, and the pending gate opens on each request, the first of
which follows that edge. A register ``startup`` beside each group of update
registers marks the edge. It samples the synchronized ring reset on every
clk_ring edge instead of being set by it, so that it changes only on a clock
edge and the reset's assertion never opens the gate.

Gated branches in the clock trees
---------------------------------

Each gate is placed near the root of the registers that it drives, so the
whole gated subtree, its buffers included, stops with the gate. The tree
builder balances every gated branch against the free leaves of its own tree
within the tree step's skew setting of 0.3 ns, not merely within a clock's
0.8 ns, because the figures that a late branch adds to had little room in
release 1.2 (clk_test skew 0.670 ns, related spread 0.492 ns, the top's ring
leaves 0.129 ns from the clk_bb leaves at the fast corner, run 041). Every
skew, insertion, related-spread and partition pin-window figure counts the
gated registers like the free ones, in all three modes at both corners.
Where the registers of a related pair sit behind gates, as the delay line's
setting registers and the downconverter's word pair do, the pair is judged
on the registers that exchange data. Each top scan chain starts and ends on
a free register of its tree.

Power targets
-------------

Release 2.0 is judged on sign-off's power figure from the bench's workload
run (``+test=workload``), the sustained traffic in all four paths that also
gives cycles_per_sample. The run is release 1.2's, unchanged, and the figure
is taken over the whole run in the functional mode at the typical corner, on
the final netlists with extracted parasitics. The run's activity covers the
clock pins, so stopped clocks count. The block's figure is the top's own
cells plus each partition's own figure.

=========  =====================  =================================
level      release 1.2 (run 041)  release 2.0
=========  =====================  =================================
block      88.79 mW               at most 75.4 mW (15% below 1.2)
partition  13.26 mW               at most 12.2 mW (8% below 1.2)
=========  =====================  =================================

Every other target that release 1.2 meets holds:

- setup and hold in func, shift and capture at both corners, with the
  functional setup floor of Scan capture mode at the slow corner (+1.714 ns
  at the partition, +0.597 ns at the top), and flat timing of the whole
  design
- the clock targets (insertion, skew, the related spread and the ring
  leaves) and the windows of Partition clock pins
- static IR drop, DRC, LVS and the strict antenna deck
- the outline, with the partition at 58% utilization at the floorplan and
  channels of at most 30 um between partitions
- 16 clk_mac cycles per sample and the latencies above
- coverage and the mutant bars

If the partition's cells shrink, its outline shrinks with them to stay at
58%, and the top's floorplan follows, as in Floorplan and outline.

Single-port configuration (release 2.1)
=======================================

Release 2.1 builds one design in two memory configurations. The base is the
delay line described above, with two-port SRAMs written on clk_bb, and it
stays the default. The single-port configuration is a build option for a
smaller die. The define ``ICS_SINGLE_PORT`` selects it, and the level
``ics_top_sp`` builds it with the same top module ``ics_top`` and the same
partition. Each delay-line SRAM is then a single-port
``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.64 by 191.34 um, 79,720 um2) behind
the wrapper ``sram_sp_512x32``, where the base places a two-port
``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 by 219.77 um, 150,650 um2). The
eight macros take 0.64 mm2 instead of 1.21 mm2.

Both configurations behave alike at every port and partition pin, cycle for
cycle (giraffe-ics: block interface). Storage, addressing and the read
schedule are the base's, and every read is issued in the same slot and
registered beside its SRAM as before, so ``ref_a_data``, ``ref_b_data`` and
``ref_parity`` are the same. Only the write changes. A single-port SRAM reads
or writes at one edge, never both, so the write must take an edge at which
its SRAM has no read. The read enable is never high in a write cycle, so the
macro's write-through is not used.

Write on clk_mac
----------------

The partition holds e(n) on ``res_data`` from the slot-8 edge of frame
n + 1, with ``res_valid`` high in bb_cycle 2. The top takes both into a write
register on clk_mac at the slot-9 edge of that frame. This is a related
crossing from clk_bb, and timing checks it from the slot-8 edge to the
slot-9 edge, one clk_mac period, whatever slot the RTL captures in, because
no multicycle path is set between ratios. A later capture would buy no time
and would only leave fewer edges to write in, so we capture at the first
edge.

The SRAM clocks the write at the slot-11 edge when D + F + S is odd and at
the slot-12 edge when it is even, with S = min(FAR_TAPS, 16) - 1. D and F
are the copy that the delay line takes at the slot-5 edge of the frame for
the reads of the next read frame. The reads clocked at those two edges are
the low words m(S) and m(S - 1) of that next read frame, issued in slots 10
and 11. Their indexes differ from n by D + F + S and D + F + S - 1, so
exactly one of them is on the other SRAM, and the write takes that edge.
Because the write and these reads use the same copy, an apply that changes
the parity moves both together.

For example, at FAR_TAPS 16 with D = 2 and F = 30, D + F + S = 47 is odd. In
frame 102 the write of e(101) goes to SRAM B at the slot-11 edge, where only
SRAM A is read. The slot-12 edge reads SRAM B, and the slot-13 edge clocks
the forward read of e(101) from SRAM B for frame 103.

At D = 2 the forward read of frame n + 2 takes e(n) in the frame in which it
is written. It is issued in slot 12 when F + S is odd and in slot 13 when it
is even, and clocked one edge later. With D even, D + F + S and F + S have
the same parity, so the read always comes two edges after the write and
returns the new word. In the example above a capture at the slot-11 edge
would have left only the slot-12 edge, which reads SRAM B, or the slot-13
edge and later, at or after the forward read of the same word.

==================  ====  =======  ==================================================
register            bits  clock    loads
==================  ====  =======  ==================================================
``write_word``      32    clk_mac  ``res_data``, the slot-9 edge (gated)
``write_pending``   1     clk_mac  ``res_valid``, the slot-9 edge (gated)
``write_a``,        1, 1  clk_mac  every edge, high in the slot before the write edge,
``write_b``                        for the SRAM of the write index's parity
``write_index``     10    clk_mac  the write edge, plus one
==================  ====  =======  ==================================================

The SRAM takes the write index as its address (index / 2), ``write_word`` as
its data and the enable of its own ``write_a`` or ``write_b``. The enable
registers sit beside their SRAMs. Because every frame from frame 1 on writes
exactly one word, the write index keeps the parity of n, which is what the
choice of edge assumes.

A functional reset clears the write register, ``write_pending``, both
enables and the write index. No stale word is written after a reset, the
write index restarts at 0, and unwritten words read as zero, as in the base.

SRAM occupancy
--------------

The reads of a frame do not split evenly between the two SRAMs, and several
slots read both. In the forward slot the forward word and a low word of the
next read frame read both SRAMs, at every FAR_TAPS. Slot 8 reads both SRAMs from FAR_TAPS 15 on and slot 9
from 16, where the low words of two read frames meet. At FAR_TAPS 24 a
frame issues 18 low, 10 high and 1 forward word, 29 reads, and the fuller
SRAM has 15 of them.

Which SRAM has a free edge depends on the parities of D + F + S and of
F + S, not on D + F alone. D = 2 with F = 31 and D = 3 with F = 30 have the
same parity of D + F, but at FAR_TAPS 16 the first reads the forward word at
the slot-14 edge from the SRAM that the frame writes, and the second at the
slot-13 edge from the other SRAM.

=========  ========================  ============================  ==============================
FAR_TAPS   reads a frame             edges without a read,         edges left free in the
           (low, high, forward)      per SRAM and frame            written SRAM
=========  ========================  ============================  ==============================
8          10, 0, 1                  9 to 12                       8 to 11
16         18, 0, 1                  5 to 8                        4 to 7
24         18, 10, 1                 1 or 2                        0 or 1
=========  ========================  ============================  ==============================

At FAR_TAPS 24 with an even D, D = 2 among them, the forward word lies in
the SRAM that the frame writes, and that SRAM uses all 16 edges of the
frame. The access of both SRAMs at every edge, by the two parities, at
FAR_TAPS 8, 16 and 24 with D = 2 shown apart, and the free edges at every
FAR_TAPS from 8 to 24 are in giraffe-ics: single-port delay-line access
table. A model of the read schedule and the write rule generates it, and
its sweep over FAR_TAPS 8 to 24, D from 2 to 40, F from 30 to 200 and the
frames after every change of parity finds no write at a read edge, no word
written twice or never, and no read before its write. The delay line's unit
testbench observes the same counts at the SRAM pins at FAR_TAPS 8, 16 and
24.

Floorplan of the single-port configuration
------------------------------------------

The slices, the partitions with their 29.76 um gaps, the edge strips and the
pin sides are the base's, so the die keeps the base's width of 3,217.44 um
and only loses height. Each SRAM stays on its core edge with its pins facing
the partition (SRAM A north in R0, SRAM B south in MX). The single-port
macro's outputs span 10.8 to 405.9 um of its width, and the partition takes
its words on ``ref_a_data`` and ``ref_b_data`` between 147 and 206 um from
its west edge. The floorplan reads both spans from the abstracts and places
each SRAM as near the middle of its slice as keeps those partition pins
under its ``A_DOUT`` pins. That puts SRAM A 160.3 um and SRAM B 150.7 um east
of the slice's west edge, with rows of about 150 um west and 175 um east of
it outside the halos, so each path's wires between the north and south
bands use both gaps of its slice. With every SRAM at the west end of its
slice, each path's cells sat east of it, and the gap between partitions 1
and 2 took paths 1 and 2 together with the clock roots, where global routing
overflowed (runs 050 and 051).

The outline check allows a die from 1.8 to 2.2 times as wide as it is tall,
which puts the height between 1,462.5 and 1,787.5 um, and the die area is at
most 4.80 mm2, so the height is at most 1,491.9 um. The height is two SRAM
rows of 191.34 um, the partition's 759.78 um and both channels, so the
channels together must come to between about 297 and 327 um once the core
margins and the row grid are counted.

The first layout of this configuration (run 050), with channels of 178 um
north and 132 um south, placed 454,770 um2 of the top's cells in the north
band and 355,425 um2 in the south one (scan flops, repair buffers and spare
cells included), with the bands counted from the partition to the core edge
so that the rows beside the SRAMs count. Those rows give 279,546 um2 in each
band, and the channels give about 2,840 um2 of rows per um of height outside
the halos. At the floorplan check's 70% the north channel needs 131 um and
the south one 83 um, 214 um together. That is less than the outline's lower
bound, so the outline ratio sets the height, not the cells. We keep 178 and
132 um, which share the room above those needs about equally and put both
bands near the same density at placement (57.3% and 54.8%), leaving the
clock tree and hold buffers room under 70%.

========================  ====================  =========================
figure                    base (release 2.0)    single-port (release 2.1)
========================  ====================  =========================
SRAM rows                 2 x 219.77 um         2 x 191.34 um
channels, north / south   220 / 172 um          178 / 132 um (180.84 /
                                                132 on the row grid)
core                      3,197.28 x 1,591.38   3,197.28 x 1,455.30 um
die                       3,217.44 x 1,614.06   3,217.44 x 1,477.98 um
die area                  5.19 mm2              4.755 mm2
aspect                    1.99 to 1             2.18 to 1
========================  ====================  =========================

The clk_mac pin stays at mid-width on the north edge. Were an SRAM of the
north row to span that point, the pin would move to the nearer end of its
halo.
