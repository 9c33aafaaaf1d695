Run 054: first closing run after the reset, hold and test-mode mends
=====================================================================

``make -k signoff`` from a clean clone of commit 00e97ad with the build
folder empty, after the mends of the saturated-residual hold, the settings
apply under a ring reset, the functional reset's asynchronous assertion and
the design assertions in the test modes. The clone sits beside the locked
limits, so the lock was compared. Started with ``--record --release``
together, the partition's sign-off was refused by the sign-off command (CI
and releases compare figures with the record, which a run of its own must
write), and both tops stopped at global placement, because ``rst_n`` now
reaches the data pin of ``frame_sync1`` and the placement check counted it as
an unconstrained endpoint without a launching clock. Commit 7c08872 gives
``rst_n`` a zero input delay on its capture clock and keeps its one-period
maximum delay. The run was started again at 7c08872 in the same clone and
build, with ``SIGNOFF_RECORD=--record``; ``make`` kept the partition, whose
inputs that commit did not change, and built both tops from synthesis.

.. code-block:: text

   SIGNOFF PASS ics_canceller: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   FAIL  goals        5 of 6 items passed, 0 s
           fail setup_slack_func_slow_1p08V_125C_ns: 0.39095 (at least 0.597)
   SIGNOFF FAIL ics_top (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record

The run was stopped by hand in the project checks, after flat timing of both
tops. ``make`` does not start ``signoff-top-sp`` once ``signoff-top`` has
failed, so the single-port top was not signed off in this run.

Partition
---------

The partition passed every check with the new RTL: functional setup +2.242 ns
at the slow corner (+2.109 ns in run 048), hold +0.080 ns (+0.074), capture
+8.112 / +0.085 ns, 11.39 mW on the workload (11.50), IR drop 0.045%, DRC 0,
18,997 placed cells (16,157 synthesized), lines 99.1% and branches 97.0%,
mutants 93.3% and 95.0%. The die is 733.92 x 763.56 um (0.560 mm2).

ics_top: the read clock of one SRAM
-----------------------------------

Every check of ``ics_top`` passed except the specification's floor on
functional setup at the slow corner, which the configuration holds as a
goal. The slowest path was the read of SRAM A in delay line 1:

.. code-block:: text

   u_delay_line1.u_sram_a.u_macro/B_CLK      2.659  (clock, slow)
   u_delay_line1.u_sram_a.u_macro/B_DOUT[0]  9.631  (6.972 ns read)
   u_delay_line1.read_word_a[0]/CLK         10.517  (8.138 + 2.379)
   slack                                     +0.391

The SRAM's read clock should lead its registers by 0.4 ns (the flow's SRAM
clock lead); here it lagged them by 0.28 ns. The tree had ended that pin, and
every other SRAM clock pin, in single-fanout buffers (for this one
``clkbuf_6_6_0``, ``clkbuf_7_12__f`` and ``clkbuf_leaf_39``, 0.39 ns), and one
of the buffers above it was a ``sg13g2_buf_2`` with 0.49 ns of delay. The
other seven SRAM read paths kept +0.66 to +0.97 ns in the flow's estimate.
The ECO stage could not mend the path, because its repairs do not move clock
pins; its estimate stayed at +0.352 ns.

Tried on run 054's routed database (the ECO stage alone, outside ``make``):

.. list-table::
   :header-rows: 1

   * - ECO rule for an SRAM clock pin whose paths miss the stage's margin
     - flow's estimate afterwards
     - router markers
   * - none (run 054)
     - worst setup +0.352 ns, delay line 1's SRAM A read
     - 0
   * - take out its single-fanout buffers
     - worst setup +0.508 ns; delay line 1's SRAM A read about +0.57 ns
     - 0
   * - move it up to the first net that leads the registers by 0.4 ns
       (commit 85bd67a)
     - slowest SRAM read +0.675 ns (delay line 3's SRAM A); scan input
       links from +0.459 ns
     - 0

The third rule moved the pin to the net of ``clkbuf_4_8__f`` (2.008 ns
against the registers' 2.504 ns at the slow corner) and left the other
fifteen SRAM clock pins where they were. It runs in run 055.

ics_top_sp: the partitions' clk_bb pins
---------------------------------------

Flat timing of ``ics_top_sp`` failed hold in three of its six sessions, on
the paths inside each partition from the clk_mac residual register to the
clk_bb output register ``res_data``:

.. code-block:: text

   FAIL func slow hold worst slack -0.021 ns, u_canceller2/u_residual.residual[12] -> res_data[12]
   FAIL func fast hold worst slack -0.190 ns, u_canceller0/u_residual.residual[12] -> res_data[12]
   FAIL shift fast hold worst slack -0.040 ns, u_canceller0/u_residual.residual[12] -> res_data[12]

At the routed top the partitions' clk_bb pins arrive 0.28 to 0.33 ns after
their clk_mac pins at the fast corner (0.42 to 0.47 ns slow), against a
window of -0.10 to +0.20 ns that the partition's own hold repair assumes. The
tree stage had balanced them to +0.05 to +0.10 ns. Its estimate uses the
extraction rules on placement, and for this top's clk_bb tree that estimate
is 0.3 to 0.4 ns early: on the tree stage's own database, the same estimate
without the rules and the routed wires both give the late pins. In
``ics_top`` the two agree (0.02 to 0.08 ns routed). Flat timing of
``ics_top`` passed all six sessions.

A move of each clk_bb pin up its tree at the ECO stage was tried on run
054's database. It brought the pins into their window, but the hold repair
that followed reached 2,366 nets and left the scan input paths at -0.21 ns
(flow's estimate), so it was not kept.

Not run
-------

Sign-off of ``ics_top_sp``, the clock-spread, four-state, outline and
reset-crossing checks on the routed tops, the scan shift of the routed
netlists, the bench at FAR_TAPS 8 and 24 and the antenna deck, since the run
was stopped after flat timing.
