Run 047: first closing run of release 2.0
=========================================

``make -k signoff SIGNOFF_RECORD=--record`` from a clean clone of commit
7d0fdb3 (97 minutes). The partition gave SIGNOFF PASS. The top failed one
group, electrical, on three items, every one the same net in a different
mode:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 197 s
   rebuffer587/A            2.507400    3.242593   -0.735193 (VIOLATED)
   u_canceller2/test_mode   2.507140    3.137150   -0.630010 (VIOLATED)
   input12210/X             2.507400    3.127758   -0.620357 (VIOLATED)

Cause. ``test_mode`` is held by case analysis in every mode, so no stage of
the flow times its net and its limit reports stayed empty. The repair stage's
port buffering put an ``sg13g2_buf_1`` behind the port, and the later port
buffer step, which leaves a port with a single buffer alone, kept it. In
release 1.2 that step gave the port an ``sg13g2_buf_2`` for the same loads.
Fix (commit 79998f7): the top names ``test_mode`` as a constant port, and
its buffer takes the port buffer cell. Every other group and every project
check of this run passed (flat timing 6 of 6, clock spread 6 of 6,
four-state 2 of 2, outline, scan shift, FAR_TAPS 8 and 24, the strict antenna
deck at both levels), so the second closing run 048 followed with only that
change.
