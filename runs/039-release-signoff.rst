Run 039: release sign-off and hand-off views of release 1.1
===========================================================

The release sign-off ran in the working checkout at commit 1c039e8, where
the locked limits lie beside the project, on the build of run 038 (its
build folder copied unchanged). The hand-off views were built from the same
databases with ``make handoff HANDOFF_RUN=038``. Commits 1c039e8 and 65b1547
differ only in run records, figures, pictures, documents and an analysis
script, none of which the build reads.

Release sign-off (``signoff run signoff/NAME.toml --release -j 8``, one level
at a time)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ics_canceller: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 441 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ics_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition took 321 s and the top 643 s. The record item compares every
figure with ``runs/signoff.csv`` of run 038. ``signoff lock`` in the same
checkout: ``LOCK PASS`` (0 of 2 locked files missing or changed). The release
runs left out the kit's extra DRC rules, which the whole runs of run 038 ran.

Hand-off
--------

36 files with ``manifest.csv``: GDS, LEF, Liberty (slow, typ, fast), routed
netlists and SPEF of both levels, and 18 standalone SDCs (two levels, three
modes, three corners). The manifest names commit 1c039e8 with one path
changed in the working tree (the README's CI time, committed after).
Read-back: ``handoff-check: 41 of 41 sessions passed``. The top's timing
from netlist, views, SPEF and standalone SDC equals sign-off's in every mode
and corner, for example::

  PASS handoff-check timing: ics_top func slow setup worst 0.895668 ns, sign-off 0.895668 ns, difference -0.000 ps (at most 5)
  PASS handoff-check timing: ics_top func fast hold worst 0.129077 ns, sign-off 0.129077 ns, difference +0.000 ps (at most 5)
  PASS handoff-check timing: ics_top capture fast hold worst 0.102622 ns, sign-off 0.102622 ns, difference +0.000 ps (at most 5)

The read-back uses the same timer as sign-off, so it shows that the views
are complete and consistent, not an independent analysis.

Hand-off check on bad inputs
----------------------------

``make handoff-check-selftest`` changes one budget (``ring_out[3]``, func,
slow) in a copy of the standalone SDCs and removes the ``ring_out[3]`` pin
from a copy of the top's LEF, and requires the check to fail on each::

  PASS handoff-check-selftest: the SDC check fails on the changed ring_out[3] budget
    FAIL handoff-check sdc: ics_top func slow setup every endpoint, 1 moved, 0 missing, 0 new: ring_out[3] (output setup) 12.3845 ns for 12.8845
    FAIL handoff-check sdc: ics_top func slow build/handoff/logs/selftest/sdc/ics_top.func.slow.sdc differs from the constraints in 1 figures
  PASS handoff-check-selftest: the views check fails on the LEF without ring_out[3]
    FAIL handoff-check views: ics_top 147 signal pins in build/handoff/logs/selftest/lef/ics_top.lef, 148 ports in the netlist, not in build/handoff/logs/selftest/lef/ics_top.lef: ring_out[3] (output)
    FAIL handoff-check views: ics_top views disagree with the netlist in 1 checks

The same self-test on a capture SDC (``make handoff-check-selftest
handoff_selftest_sdc=ics_top.capture.fast``) fails as it should::

  PASS handoff-check-selftest: the SDC check fails on the changed ring_out[3] budget
    FAIL handoff-check sdc: ics_top capture fast setup every endpoint, 1 moved, 0 missing, 0 new: ring_out[3] (output setup) 8.3169 ns for 8.8169
    FAIL handoff-check sdc: ics_top capture fast build/handoff/logs/selftest/sdc/ics_top.capture.fast.sdc differs from the constraints in 1 figures

Continuous integration
----------------------

``.ci/run`` from a clean clone of commit 1c039e8 with an empty HOME:
``10 passed, 0 failed`` in 414 s.
