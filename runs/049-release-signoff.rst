Run 049: release sign-off and hand-off of release 2.0
=====================================================

Both configurations were run with ``signoff run --release`` on run 048's
databases, from the project folder so that the lock is compared, each with
an ``--out`` of its own:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ics_canceller: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ics_top: 31 passed; not applicable: frozen, rebuilt, faults

``signoff/pending`` was empty, and the recorded figures in
``runs/signoff.csv`` are run 048's.

``make handoff`` in the clone of run 048 (commit 79998f7) built the top's
LEF and timing views, collected GDS, LEF, Liberty, netlists, SPEF and SDC of
both levels and read them back: 41 of 41 read-back sessions passed, among
them the views' timing against sign-off's within 5 ps in every mode and
corner. The manifest names release 2.0 and commit 79998f7. Its first
writing saw the tree dirty in one path, the figures that the closing run had
recorded in ``runs/signoff.csv``; the manifest was written again on a clean
tree with the run named.
