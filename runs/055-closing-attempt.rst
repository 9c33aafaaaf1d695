Run 055: second closing run after the reset, hold and test-mode mends
======================================================================

``make -k signoff SIGNOFF_RECORD=--record`` in the clone of run 054, pulled to
commit 85bd67a, whose only change to the build's inputs is the ECO stage's
move of a late SRAM clock pin (run 054). ``make`` would have rebuilt the
partition from its ECO stage, since the stage's script is an input of every
level; the partition's databases and views of run 054 were marked current
instead (the move acts at the tops only, and the partition takes the same
path through the stage), and both tops were redone from their ECO stage. The
project's checks ran beside the sign-off runs in a ``make`` of their own.

.. code-block:: text

   SIGNOFF PASS ics_canceller: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   FAIL  goals        5 of 6 items passed, 0 s
           fail setup_slack_func_slow_1p08V_125C_ns: 0.5719 (at least 0.597)
   SIGNOFF FAIL ics_top (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record

The partition's figures are run 054's. ``runs/signoff.csv`` holds this run's
figures of the partition and ``ics_top``.

ics_top
-------

The ECO stage moved the read clock of SRAM A in delay line 1 to the net of
``clkbuf_4_8__f`` and took its three single-fanout buffers out. Its read
path went from +0.391 to better than +0.706 ns, the slowest SRAM read path
now (delay line 3's SRAM A). The floor is now bound by the scan input links,
which lost about 0.14 ns in the stage's reroute:

.. code-block:: text

   0.5719 scan_in[6] -> u_upconverter2.pair_even[9]/SCD
   0.6062 scan_in[7] -> u_upconverter3.history_i[1][2]/SCD
   0.7063 u_delay_line3.u_sram_a.u_macro -> u_delay_line3.read_word_a[0]

The moved pin also leads too far. The clock-spread check failed three of its
six sessions on it:

.. code-block:: text

   FAIL slow clk_mac skew 0.865 ns, limit 0.8, u_delay_line1.u_sram_a.u_macro/B_CLK at 2.073 to u_delay_line2.read_word_b[5]/CLK at 2.938
   FAIL shift slow clk_test skew 0.865 ns, limit 0.8, (the same pins)
   FAIL capture slow clk_test skew 0.865 ns, limit 0.8, (the same pins)

The pin would need to stay above 2.138 ns for the skew, and below 2.104 ns
for the full lead of 0.4 ns against its registers' 2.504 ns: on this tree
the two cannot both be met. Commit 71ed723 stops the move at the clock's
latest register less 0.75 ns; on this run's routed database (ECO stage
alone) the pin then stays on the net of ``clkbuf_6_6_0`` at 2.332 ns and the
flow's worst setup is +0.508 ns. It was not laid out further.

Other figures: hold +0.116 ns, capture setup +2.204 ns, 72.22 mW on the
workload, IR drop 0.087%, DRC 0 and LVS clean, lines 99.6% and branches
98.7%, mutants 90.0% and 95.0%, 53,490 placed cells, die 5.217 mm2. Flat
timing passed all six sessions (func slow setup +0.682 ns, SRAM A of delay
line 3). Four-state reset and the outline check passed.

ics_top_sp
----------

The top was redone from its ECO stage with no pin to move; the stage's
repair came out differently from run 054's (the flow's worst setup +0.218 ns
on the scan input links, +0.415 ns in run 054). Flat timing failed four of
six sessions and the clock-spread check all six, both from the partitions'
clk_bb pins (run 054):

.. code-block:: text

   FAIL func fast hold worst slack -0.190 ns, u_canceller0/u_residual.residual[12] -> res_data[12]
   FAIL func slow u_canceller0 clk_bb pin +0.392 ns after clk_mac pin, window -0.10 to +0.20
   FAIL slow clk_mac skew 0.849 ns, limit 0.8, u_delay_line1.u_sram_a.u_macro/A_CLK at 2.211 to u_delay_line1.read_word_b[26]/CLK at 3.060
   FAIL slow related spread in u_canceller2 0.831 ns, limit 0.8

Four-state reset passed.

Its sign-off ran after the others, on its own:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 1027 s
           fail synth/test=ring: fails from seed3: BENCH FAIL, after: ERROR at 2446.7 ns:
           after power-up, canceller 0 status: status reads 04, expected 00 under mask ff
   FAIL  goals        5 of 6 items passed, 0 s
           fail setup_slack_func_slow_1p08V_125C_ns: 0.23334 (at least 0.597)
           fail setup_slack_ns: 0.23334, recorded as 1.0028 (within 0.163)
   SIGNOFF FAIL ics_top_sp (not signed off): 28 passed; failed: gatesim, goals, record; not applicable: frozen, rebuilt, faults

With the third random power-up state, the synthesized netlist of the ring
run reads residual_saturated set in all four cancellers after power-up. The
other seeds, the RTL and every other netlist run pass, and ``ics_top``'s 24
netlist runs pass. Rerun by hand from sign-off's compiled netlist bench, the
ring run failed with 2 of 14 power-up states (seeds 3 to 16: 3 and 11, in
three or four cancellers) and ``ics_top``'s with none of seeds 10 to 16. The registers that the mends left without a reset (the
frame phase counters, the synchronous reset chain, the pending copy of D and
F, the update registers and their startup registers) are the first
suspects; the cause was not found in this session. Its setup floor fails on
a scan input link (+0.233 ns), which its ECO stage's repair left at +0.218 ns
in the flow's estimate, and its record item compares with run 052's figures,
since this run did not record. DRC 0 and LVS clean, the strict antenna deck
found no marker on any of the three GDS, and the scan shift passed on the
three routed netlists, as did the bench at FAR_TAPS 8 and 24 in both
configurations.

The routed tops of this run are pictured in ``runs/top-run055.png`` and
``runs/top-sp-run055.png``.

.. image:: top-run055.png
   :width: 600
   :alt: ics_top routed in run 055: SRAM rows on the north and south edges, the four partitions between them

What follows
------------

Both tops need their clock trees built again for the new RTL, rather than
more moves on the routed databases: the SRAM read clocks' lead against the
skew at the tree stage (``ics_top``), the partitions' clk_bb pins balanced
on an estimate that routing keeps (``ics_top_sp``), and the scan input links'
margin at both.
