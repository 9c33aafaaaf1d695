Run 052: closing run of release 2.1
===================================

``make -k signoff SIGNOFF_RECORD=--record`` from a clean clone of commit
b276196 with the build folder empty (154 minutes; make exited 2 on the one
failed check below). It built the partition, then both tops
side by side, to GDS, and ran the three whole sign-offs one after another,
then the project's checks on both tops, the scan shift check on three
levels, the bench at FAR_TAPS 8 and 24 in both configurations and the
strict antenna deck on the three GDS.

.. code-block:: text

   SIGNOFF PASS ics_canceller: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS ics_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS ics_top_sp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   ics_top_sp figures: setup_slack_func_slow 1.003 ns, hold_slack 0.117 ns, power_mw 73.121,
                       die_area_um2 4.7553e+06, ir_drop_pct 0.072, drc_violations 0,
                       lines 99.6%, branches 98.7%, mutants 28 of 30 and 19 of 20

The clone holds no copy of the locked limits beside it, so the lock item was
not applicable in these runs (the release sign-off compares it).

The partition and ``ics_top`` recorded the same figures as release 2.0's
run 048: ``runs/signoff.csv`` came out unchanged for both (block 72.764 mW,
top setup +0.795 ns, hold +0.119 ns, partition 11.495 mW, +2.109 and
+0.074 ns). The rows of ``ics_top_sp`` are new.

Single-port layout
------------------

With the SRAMs as near the middle of their slices as the partition's ``ref``
pins allow (commit 16be030), global routing finished with no overflow
(``Total ... 0 / 0 / 0``), detailed routing with no marker, and the flow's
final timing read +0.985 ns setup (slow) and +0.101 ns hold (fast). Every
gated branch ended within 0.195 ns of its clock's free leaves (the delay
lines' write gates on clk_mac are the farthest), against 0.216 ns in the
base.

=====================================  ==============  ==================
figure (sign-off)                      ``ics_top``     ``ics_top_sp``
=====================================  ==============  ==================
die                                    5.193 mm2       4.755 mm2
setup, func, slow                      +0.795 ns       +1.003 ns
hold, worst                            +0.119 ns       +0.117 ns
capture setup, slow                    +4.714 ns       +3.450 ns
block power on the workload            72.76 mW        73.12 mW
top's own cells: registers, clock      10.08, 9.41,    10.37, 9.29,
tree, logic, SRAMs (mW)                5.69, 1.60      5.59, 1.89
static IR drop (top)                   0.078%          0.072%
cells placed and routed (top)          52,426          51,087
=====================================  ==============  ==================

Project checks
--------------

=======================  ==========================  ==========================
check                    ``ics_top``                 ``ics_top_sp``
=======================  ==========================  ==========================
flat timing              0 of 6 runs failed          1 of 6 failed, see below
clock spread             0 of 6 failed               0 of 6 failed
four-state reset         0 of 2 failed               0 of 2 failed
outline                  0 failures                  0 failures
scan shift (routed)      8 chains, 0 wrong           8 chains, 0 wrong
bench at FAR_TAPS 8, 24  12 and 12 of 12             12 and 12 of 12
strict antenna deck      0 markers                   0 markers
=======================  ==========================  ==========================

The partition's scan shift passed with its 2 chains, and its antenna deck
found no marker either.

Flat timing of ``ics_top_sp`` failed in its functional session at the slow
corner on the check's own rule, not on a slack:

.. code-block:: text

   FAIL flat-timing: setup: worst register path 0.973 ns, u_delay_line2.u_sram_a.u_macro/A_DOUT[0]
        -> u_delay_line2.read_word_a[0]$_DFF_PN0_/D disagrees with the worst path 0.944 ns,
        u_reset_control.u_mac_sync.stage2$_DFF_PN0_/Q -> u_delay_line0.u_read_gate_b.u_cell/GATE

The check requires the worst path to be a port path or its worst path between
registers and macros, and a clock gate's enable was neither. In the base the
worst path never ended on a gate. Commit 9d61c35 counts the gates' enables
among the ends of register paths. The check at that commit, run on run 052's
netlists and sign-off's parasitics (run 053, nothing rebuilt), passed all six
sessions:

.. code-block:: text

   PASS func slow setup worst slack 0.944 ns, u_reset_control.u_mac_sync.stage2$_DFF_PN0_/Q -> u_delay_line0.u_read_gate_b.u_cell/GATE
   PASS func slow hold worst slack 0.293 ns, u_delay_line3.write_word[1]$_DFF_PN0_/Q -> u_delay_line3.u_sram_a.u_macro/A_DIN[1]
   PASS func fast hold worst slack 0.092 ns, u_canceller0/u_far_mac_0.product_re[59]$_DFF_PN0_/Q -> u_canceller0/u_lms.error_frame[1]$_DFF_PN0_/SCD
   flat-timing ics_top_sp: routed netlists, 0 of 6 mode and corner runs failed

The changed rule was not seen to fail on a bad input of its own; the check's
other rules are unchanged.

Clock spread of ``ics_top_sp`` at the slow corner: clk_mac skew 0.667 ns
(from an SRAM clock pin, which leads by the read lead, to a write register),
clk_test skew 0.779 ns against the limit of 0.8 ns, related spread 0.441 ns,
top clk_ring leaves 0.183 ns after their clk_bb partners in capture.

Not run in this run: the release sign-off and the hand-off.
