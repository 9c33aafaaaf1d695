Run 037: causes of the clock-spread misses, attempts on them, and the flow's timing against sign-off
=====================================================================================================

Part one measures, on the routed databases of run 035 and with timing only,
where the four clock-spread misses come from. Part two records every layout
attempt made on them, judged on the routed level by sign-off's timing group
(``--only timing``) at both levels and by the flat timing and clock-spread
checks in all three modes at both corners. Part three answers the review's
three questions on the flow's timing against sign-off's.

The figures of part one come from ``scripts/clock_cause.tcl`` (a flat
session on sign-off's netlists and SPEF, one mode and corner a session) and
``flow/scripts/clock_stage_figures.tcl`` (the tree step's own measures on
each stage database), both run at commit 87df1a2, whose stages still took
the platform's cut resistance (see part three).

Part one: causes (run 035's databases)
--------------------------------------

clk_test skew
~~~~~~~~~~~~~

Shift and capture give the same figures. The earliest sink is an SRAM
read clock at the top, on the clk_mac tree (``u_delay_line0`` B_CLK at
2.267 ns slow, ``u_delay_line1`` B_CLK at 0.917 ns fast). The latest is a top
register on the clk_bb tree (``u_interpolator2.stream[2][9]``, 3.305 /
1.519 ns). The skew comes apart exactly as follows (slow / fast, ns):

=============================================================  ======  ======
term                                                           slow    fast
=============================================================  ======  ======
SRAM read-clock lead as built (mean clk_mac register - B_CLK)  0.542   0.321
test-branch delay (three buffers on the clk_test inputs)       0.371   0.148
root rest (multiplexer delays)                                 -0.067  -0.023
clk_bb depth beyond clk_mac                                    0.192   0.156
skew                                                           1.038   0.602
=============================================================  ======  ======

The clk_bb root trails the clk_mac root by +0.304 / +0.125 ns in capture and
+0.296 / +0.120 ns in func: the test branch does copy the functional order.
The clk_bb depth is mostly the two root buffers of the related-clock balance
(0.324 / 0.125 ns). All 6,613 top clk_bb leaves lie past earliest + 0.8 ns
at the slow corner, and pulling every one in still leaves 0.893 ns, set by a
clk_conv leaf, so the latest clk_bb branches are no lever. By arithmetic on
the measured arrivals, no test-branch buffer gives 0.707 / 0.454 ns, and no
buffer with a read-clock lead of 0.4 ns gives 0.607 / 0.374 ns.

Top clk_ring leaves against their clk_bb partners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 23 pairs are ``u_ring_head.d_update``/``f_update`` and three
``u_ring_handshake`` registers on clk_ring against ``u_ring_handshake``'s
clk_bb registers. Run 035's tree step estimated -0.115 / -0.086 ns (means of
the trees); the +0.030 ns of the earlier records came from an attempt of run
034. The worst pair, slow / fast:

=========================================================  ======  ======
step                                                       slow    fast
=========================================================  ======  ======
tree step estimate (means of the trees)                    -0.115  -0.086
the pairs in place of the means                            -0.016  -0.014
repairs and routing, seen through the flow's extraction    -0.038  -0.014
sign-off's extraction in place of the flow's, same layout  -0.167  -0.143
flat check                                                 -0.337  -0.257
=========================================================  ======  ======

The mode correction is exact at every stage. The miss comes from the
extraction: over the clock nets sign-off's SPEF carries 3.2 (clk_ring) to
4.9 (clk_bb) times the flow's summed resistance, and the clk_bb tree (1,045
nets, 119 mm of wire) slows far more than the ring's (55 nets, 11.5 mm).
The flow's own view of the finished layout had the pairs inside 0.25 ns.
Part three names the cause of the difference.

Partition pins
~~~~~~~~~~~~~~

The pin of the partition's view and the first cell inside differ by 0.002 ns
at most, and the repairs move the pins by 0.01 ns at most. Routing and the
extraction move every pin earlier than the tree step's estimate: clk_bb by
-0.08 to -0.165 ns (slow) and -0.04 to -0.10 ns (fast), clk_ring by -0.11
to -0.205 ns and -0.08 to -0.14 ns, with sign-off's extraction taking -0.016
to -0.108 ns of that over the flow's. The two pins outside their windows
(u_canceller0 clk_bb -0.103 ns fast in func, u_canceller3 clk_ring -0.186 ns
fast in capture) are this drift on aims at the middle.

Part two: attempts
------------------

Every attempt below removes the three test-branch buffers (the parameter
``test_branch_buffers`` of the top's tree step is 0), aims the clk_ring pins
at their instance's clk_bb pin in the test modes, and uses the per-corner
test windows of the specification (clk_bb after clk_mac: slow -0.50 to
-0.10 ns, fast -0.35 to 0.00 ns; the partition repairs their union).
Figures are sign-off's (``--only timing``) and the project's checks on each
routed layout; func setup is at the slow corner (release 1.0: +1.764 ns
partition, +0.647 ns top, at most 0.05 ns below), hold at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 8 32 15 25 20

   * - attempt
     - change
     - func setup, hold (partition / top), ns
     - clock spread (slow / fast)
     - verdict
   * - 1
     - no test-branch buffer; clk_ring pins within +-0.10 ns of clk_bb; top
       ring leaves balanced on tree means (root buffers on either root)
     - +1.486, +0.100 / +0.260, +0.109
     - clk_test skew **0.859** / 0.399; top ring leaves 0.175 / 0.031; two
       clk_ring pins at +0.162 and +0.133 ns against +0.10 (slow)
     - rejected: skew, pins, func setup at both levels
   * - 2
     - top ring leaves balanced on the 23 exchanging pairs, with buffers
       behind the clk_ring root alone (partition of attempt 1)
     - (as 1) / +0.208, +0.101
     - skew **1.011** / 0.498; top ring leaves **0.578** / 0.212; three
       clk_ring pins outside; two partitions' ring-to-bb leaves 0.265 and
       0.273
     - rejected: the ring trails its partners and no root buffer can make
       it earlier
   * - 3
     - per leaf buffer of the ring registers: one level up the tree or one
       buffer more, until the pairs sit at the middle; read-clock lead
       0.4 ns; clk_ring pins aimed at -0.03 ns, window -0.10 to +0.20 ns;
       partition chains end on clk_mac; partition repairs keep 1.9 ns setup
       and hold repair keeps the setup margin at both levels
     - +2.081, +0.086 / +0.829, +0.127
     - skew 0.601 / 0.319; top ring leaves 0.220 / 0.056; clk_bb pins
       -0.362 to -0.259 / -0.165 to -0.083 (test), -0.019 to +0.084 /
       -0.026 to +0.056 (func); clk_ring -0.011 to +0.102 / -0.014 to
       +0.048 after clk_bb; 6 of 6 pass
     - all four figures inside; flat timing 6 of 6
   * - 4
     - attempt 3 with the technology LEF's cut resistance in every stage
       (part three)
     - +2.128, +0.087 / +0.896, +0.103
     - skew 0.670 / 0.422; top ring leaves 0.077 / 0.129; clk_bb pins
       -0.378 to -0.281 / -0.165 to -0.094 (test), -0.041 to +0.057 /
       -0.028 to +0.043 (func); clk_ring +0.058 to +0.189 / -0.038 to
       +0.062 after clk_bb; 6 of 6 pass
     - kept: closing run 038

Partition-only trials between attempts 1 and 3 (sign-off's timing group on
the partition):

- setup margin 1.9 ns in the partition's repairs: func setup +1.893 ns, but
  hold repair left ``scan_out[1]`` short in the flow's window view, since
  the chain ended on clk_ring registers and the test window's early end
  asks 0.6 ns of hold delay at scan_out; that delay had cost the top's
  functional scan_out paths 0.7 ns in attempt 1 (+0.260 ns against +0.97).
- chains ending on the clk_mac register nearest scan_out, behind a lockup
  latch (5 latches a partition, 2 more): the flow's ECO saw +2.105 ns with
  nothing to mend.

Cause of the rejections: attempt 1's means-based balance put three buffers
behind the clk_bb root to meet the ring pair, which made clk_bb the latest
tree and spent the skew; attempt 2 showed that with no test-branch delay the
ring leaves trail their clk_bb partners (0.43 ns at the tree step), which
only a move of the ring's own leaf buffers mends. The tie-break between
equal tries of the related balance, which the cause analysis found (a clk_bb
buffer kept over a clk_bb and clk_ring pair for a tie set by clk_conv), no
longer arises, since the ring pair is balanced on its own after the
functional pairs.

Attempt 3's checks on bad inputs: the clock-spread check with
``CLOCK_PIN_WINDOWS`` narrowed fails::

  FAIL capture slow u_canceller1 clk_bb pin -0.362 ns after clk_mac pin, window -0.30 to -0.10
  FAIL capture slow u_canceller2 clk_ring pin +0.059 ns after clk_bb pin, window -0.10 to +0.05
  FAIL capture slow u_canceller3 clk_ring pin +0.102 ns after clk_bb pin, window -0.10 to +0.05

and with a window for another corner only::

  FAIL clock-spread: no partition pin window for mode capture at corner slow

The partition's clk_ring window was widened from +0.10 to +0.20 ns after
attempt 1, where routing moved the ring pins 0.05 (fast) to 0.12 ns (slow)
later against the clk_bb pins than the estimate, and the partition was laid
out again for it. Not made: an ECO-stage correction of the pins and leaves
on the routed database, since attempts 3 and 4 met every figure without it.
Attempt 4's u_canceller2 clk_ring pin (+0.189 ns against +0.20, slow) is the
figure with least room.

Part three: the flow's timing against sign-off
----------------------------------------------

Top hold in sign-off and in the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 035's worst top hold in sign-off is +0.024 ns (fast, func), on
``u_canceller1/res_data[7]`` into ``u_delay_line1.u_sram_a.u_macro/A_DIN[7]``.
The ECO stage's own session read the same path at +0.187 ns (its worst
anywhere +0.117 ns; the +0.108 ns quoted before was another figure), so it
mended nothing. Changing one assumption at a time in the router's session:

==========================================================  =========
router's session after the ECO stage                        slack, ns
==========================================================  =========
as run (its extraction, 2 ohm cuts, wire capacitance x1)     +0.187
the technology LEF's cut resistance (20 ohm on Via1-4)      -0.029
fast wire capacitance x0.88, as sign-off                    -0.005
sign-off's cell library copy                                +0.013
sign-off's SPEF in place of the router's extraction         +0.024
sign-off                                                    +0.024
==========================================================  =========

The platform's RC settings, which every stage sources, store 2 ohm a cut
where the technology LEF gives 20 ohm (Via1 to Via4), 4.0 (TopVia1) and 2.2
(TopVia2), and the router's extraction reads the database. The write clock
of SRAM A hangs seven buffer levels below the clk_bb root and the partition's
pin one level down, so A_CLK came 0.16 ns later in sign-off while the launch
moved 0.019 ns. The SRAM clock latencies set before the tree, the partition's
view, the derates and the hold margin play no part. Fix: every stage sets the
LEF's cut resistance back after the platform's settings (commit 8f991f7).
On run 035's routed top, the ECO stage with the LEF's cuts gave hold +0.120 ns
and func setup +0.987 ns in a one-corner session timed as sign-off; in
attempt 4 the ECO stage read hold +0.100 ns after its repair, and sign-off
+0.103 ns.

Port budgets of the top's scan_in links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow launched ``scan_in[3]`` at 6.773 ns (func, slow) where sign-off
launches it at 7.036 ns, 0.262 ns earlier: 0.147 ns from the cut resistance,
0.117 ns from sign-off's 1.12 scale on the slow corner's wire capacitance,
0.041 ns from the reference register, and -0.044 ns from the cell library and
the extractor. The budget helper picks its reference register when the
constraints are read, before any wire is known, and for both corners at once;
sign-off picks it in one corner with its SPEF read. So the reference pick is
the smallest share, not the whole, as the top's settings said before. The
cut resistance is mended; the capacitance scale and the pick are not, and the
top's repairs keep 1.0 ns of setup for them. A trial with a scaled SPEF per
scene and the constraints read again (on run 035's top) cost 0.435 ns of
capture setup through the scan_en tree and was not taken.

scan_en hold in flat timing and in sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing read -0.004 ns (capture, fast) on ``scan_en`` into
``u_interpolator2.stream[5][3]/SCE``, where sign-off reads +0.140 ns. Input
delay, driver, load, parasitics and the capture clock arrival agree. The
flat session counts the budget from the mean clk_test arrival over the
partitions' registers and the SRAM clock pins too (1.312 ns); sign-off and the
hand-off constraints count it over the top's own registers (1.411 ns). That
reference takes 0.092 ns, and the cell library copy 0.050 ns. Sign-off's
figure is the one the chip is timed against (its reference pin is fixed in
the hand-off SDC), so the port path stays judged by sign-off, and the
check's capture note now says why. The check fails on an SDC that holds
scan_en at 0 ("no scan_en endpoint is timed") and on a hold uncertainty of
0.07 ns (register hold -0.009 ns).

The kit's cell library and the copy that sign-off reads differ by 0.018 to
0.050 ns of fast hold, the kit's being the more pessimistic; which is right
was not settled.

Mutants
-------

The mutation checks were run again on the unchanged draws. The partition's
control survivor 108 (``lms_engine.sv:94``, the slot-10 load of
``mu_far_frame`` inverted) gives the updates of slots 9 and 10 of an
applying frame the new mu_far; every apply of the bench fell in a frame that
updates near taps. Run ``settings_midtraffic`` now has 192 frames with two
more applies (frames 155 and 173) in frames that update far taps at every
size, with mu_far changed; the first 152 frames are unchanged. A copy of the
RTL with the mutant fails from frame 162, and the check catches it:

============================  ================  ================
level, draw                   before            after
============================  ================  ================
partition, all / control      28/30, 18/20      28/30, 19/20
top, all / control            29/30, 19/20      29/30, 19/20
============================  ================  ================

Survivors left, each by reasoning, not by proof:

- partition 101, ``residual_unit.sv:204``, ``res_valid`` without its
  ``rst_bb_n`` reset. After a functional reset asserted in bb_cycle 2 of a
  live frame, ``res_valid`` stays high at the partition pin through the
  reset, against the specification. Its only reader, the top's delay line,
  holds its write counter in reset at the one clk_bb edge that sees it and
  writes a zero to SRAM A word 0, which e(0) overwrites before any read. A
  probe on an RTL copy saw the stale bit after 13 mid-traffic resets, and
  every run passed. The bench tests the partition in place, at the top's
  ports, so it cannot catch this: a weakness of testing in place.
- top 10, ``downconverter.sv:37``, one history register of path 3 without
  its reset. Every register that reads it is still held by ``rst_conv_n``
  at the first clk_conv edge after the release, when it loads a zero. A copy
  with all seven registers of the array unreset is caught by run ``resets``.
- top 108, ``delay_line.sv:165``, the enable of ``low_base_next`` stuck at
  1 (run 003's 109; the control draw's numbers moved down by one since). The
  register differs only in slots 1 to 5 and is read only in slots 6 to 13;
  a probe counted no read of a differing value in any run.
- partition 11 and 24, as in run 036.

The bench passes 16 of 16 items at both levels; ``settings_midtraffic``
grows from 25 to 30 us of simulated time. ``make vectors-check`` and
``make bench-far-taps`` (11 and 11 runs) pass.
