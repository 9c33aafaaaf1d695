Run 042: release sign-off and hand-off views of release 1.2
============================================================

The release sign-off ran in the working checkout at commit 6def161, where
the locked limits lie beside the project, on the build of run 041 (its build
folder copied unchanged). Commits 7cd1767 and 6def161 differ only in run
records, figures, pictures and documents, none of which the build reads.

Release sign-off (``signoff run signoff/NAME_eco1.toml --release -j 8``, one
level at a time)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ics_canceller_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
  PASS  lock         1 of 1 items passed, 0 s
  PASS  drc          3 of 3 items passed, 722 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ics_top_eco1: 32 passed; not applicable: rebuilt, faults

The partition took about 7 minutes and the top about 15. The record item
compares every figure with the ECO configurations' rows of
``runs/signoff.csv``, written by run 041. ``signoff lock`` in the same
checkout: ``LOCK PASS`` (0 of 2 locked files missing or changed). The
release runs left out the kit's extra DRC rules, which the whole runs of run
041 ran. A release run empties its level's sign-off folder, so run 041's
reports there were replaced by these, on the same DEF and GDS.

Hand-off
--------

``make eco1-handoff HANDOFF_RUN=041`` first built the top's abstract of its
ECO layout (one corner a session) and collected 36 files with
``manifest.csv`` into ``build/handoff-eco1``: GDS, LEF, Liberty (slow, typ,
fast), routed netlists and SPEF of both ECO levels, and 18 standalone SDCs.
That manifest named commit 6def161 with the README changed in the working
tree, and the read-back passed 41 of 41 sessions. ``make handoff`` was then
made to hand off the ECO layouts (commit 5d59941), and the hand-off was
built again with it from a clean tree at commit 7c54962, replacing the
first (a start of it on the uncommitted change was stopped)::

  handoff-manifest: 36 views, commit 7c54962ae290, tree clean, run 041
  handoff-check: 41 of 41 sessions passed

For example::

  PASS handoff-check timing: ics_top func slow setup worst 0.895681 ns, sign-off 0.895681 ns, difference -0.000 ps (at most 5)
  PASS handoff-check timing: ics_canceller func slow setup worst 2.127460 ns, sign-off 2.127460 ns, difference +0.000 ps (at most 5)
  PASS handoff-check timing: ics_top capture fast hold worst 0.102622 ns, sign-off 0.102622 ns, difference -0.000 ps (at most 5)

The ECO LEFs of both levels hold the same lines as release 1.1's, in another
order (the supply pins come first, since the ECO database was read from a
DEF). ``make handoff-check-selftest`` fails the check on a changed
``ring_out[3]`` budget and on the top's LEF without ``ring_out[3]``::

  PASS handoff-check-selftest: the SDC check fails on the changed ring_out[3] budget
  PASS handoff-check-selftest: the views check fails on the LEF without ring_out[3]

The read-back uses the same timer as sign-off, so it shows that the views
are complete and consistent, not an independent analysis.
