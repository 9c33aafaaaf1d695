Run 048: closing run of release 2.0
===================================

``make -k signoff SIGNOFF_RECORD=--record`` from a clean clone of commit
79998f7, build folder empty, 97 minutes. It built both levels from the RTL
to GDS, ran both whole sign-offs and every project check.

.. code-block:: text

   SIGNOFF PASS ics_canceller: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS ics_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   flat-timing: routed netlists, 0 of 6 mode and corner runs failed
   clock-spread: routed netlists, 0 of 6 mode and corner runs failed
   four-state: 0 of 2 simulations failed
   outline-check: 0 failures
   PASS scan-check ics_top: 8 chains shifted in 2 s
   FAR_TAPS 8: 12 passed, 0 failed
   FAR_TAPS 24: 12 passed, 0 failed
   antenna-check: 0 of 2 levels failed

The lock item is not applicable in a clone outside the project folder; the
release runs (049) compared it.

Figures
-------

=====================================  ===============  ===============
figure                                 release 1.2      release 2.0
                                       (run 041)        (run 048)
=====================================  ===============  ===============
power, block (mW)                      88.79            72.76
power, partition (mW)                  13.26            11.50
setup, func, slow, top / partition     +0.896 / +2.127  +0.795 / +2.109
hold, worst, top / partition           +0.103 / +0.087  +0.119 / +0.074
flat setup / hold                      +0.871 / +0.099  +0.881 / +0.092
clk_test skew, slow / fast             0.670 / 0.422    0.773 / 0.444
clk_mac skew, slow                     0.601            0.551
related spread, slow / fast            0.492 / 0.287    0.448 / 0.228
top ring leaves, slow / fast           0.077 / 0.129    0.130 / 0.076
IR drop, top / partition               0.084% / 0.035%  0.078% / 0.033%
top cells synthesized / placed         34,382 / 45,755  35,672 / 52,426
partition cells synthesized / placed   16,750 / 19,541  16,099 / 18,848
=====================================  ===============  ===============

Power of the top's own cells is 26.78 mW: registers 10.08, clock tree 9.41,
logic 5.69, SRAMs 1.60 (release 1.2: 22.03, 8.03, 4.07, 1.62). The clock
spread figures are the project check's on sign-off's exported netlists and
parasitics. Each gated branch of the routed top lies within +0.216 ns of
its clock's free leaves (``final.gated.rpt``), and the partition's within
0.063 ns.

The top's clock-balance steps at the tree stage (``cts.top_clocks.rpt``,
slow/fast): clk_conv and clk_bb 0.262/0.148 and 0.335/0.189 ns after clk_mac,
the ring head's update gate and three leaf buffers holding the ring's 23
pairs within -0.059 to +0.025 ns of their clk_bb partners, the partition
clk_bb pins 0.045 to 0.088 ns after their clk_mac pins, clk_adc and clk_dac
within 0.034 ns of their registers. The SRAM read clocks lead the registers
that take their data by 0.35 to 0.42 ns at the slow corner (aim 0.4 ns); on
the routed top the SRAM reads remain the worst flat setup paths (+0.881 ns).

Crossings and structure with the gates. The top's enable gates are held open
while their reset is asserted. Sign-off's crossings group passed 11 of 11
items at the top (0 unclocked registers and 0 unlisted crossings in func and
capture) and its structure group 7 of 7 (no unlisted latch, loop, constant
output, unread input, undriven net or fighting driver), with no new entry in
either configuration; the partition passed 6 of 6 and 7 of 7. The four-state
check passed on the RTL and the netlists.

Mutant survivors are those of the new RTL's draw: top 23, 36 and 101,
partition 11, 27, 101 and 110. Top 23 and 101 are caught by the unit
testbenches in CI; top 36 and partition 110 are kept by reasoning.

Pictures: ``runs/top-2.0-final.png`` and ``runs/canceller-2.0-final.png``.
