==================================================
Run 032: hand-off views and the release sign-off
==================================================

Both steps ran in the clone of run 031 (commit 1440b98), on its databases:
``make handoff HANDOFF_RUN=031`` (4 min 52 s), ``make handoff-check-selftest``
and ``make antenna-check-selftest``, and ``signoff run signoff/LEVEL.toml -j 8
--release`` at both levels, each into its own folder.

Hand-off views
==============

``build/handoff/`` holds 30 files, listed in ``manifest.csv`` with level,
corner, mode, checksum, size, source, commit and run. The manifest marks the
clone as dirty by one path, ``runs/signoff.csv``, which run 031 had just
recorded.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - source
   * - GDS
     - ``ics_top`` (partitions and SRAMs merged), ``ics_canceller``
     - the flow's merge
   * - LEF
     - ``ics_top``, ``ics_canceller``
     - the flow's abstracts
   * - Liberty
     - both levels at slow, typ and fast
     - the flow, one corner a session
   * - netlist
     - both levels, routed
     - the flow's final netlists
   * - SPEF
     - both levels at slow, typ and fast
     - sign-off's extraction of run 031
   * - SDC
     - both levels, func and shift, one file a corner (12)
     - written from the constraints on the routed layout, standing alone

The SDCs are one a corner because the constraints' port budgets count from
the register nearest the mean clock arrival, which differs between corners.

Read-back, ``handoff-check: 29 of 29 sessions passed``:

::

    PASS handoff-check timing: ics_top func slow setup worst 0.646857 ns, sign-off 0.646857 ns, difference -0.000 ps (at most 5)
    PASS handoff-check timing: ics_top func fast hold worst 0.101687 ns, sign-off 0.101687 ns, difference +0.000 ps (at most 5)
    PASS handoff-check timing: ics_top shift fast hold worst 0.078799 ns, sign-off 0.078799 ns, difference -0.000 ps (at most 5)
    PASS handoff-check sdc: ics_top func slow setup endpoints 28369 of 28369, path ends 28390 of 28390
    PASS handoff-check gds: ics_canceller bounding box (0,0;738.72,767.34) against the die area (0,0;738.72,767.34) of build/ics_canceller/layout/final.def
    PASS handoff-check views: ics_top 148 signal pins in build/handoff/lef/ics_top.lef, 148 ports in the netlist

The timing sessions read the top's netlist with the partition's LEF and
Liberty, the top's SPEF and the standalone SDC, in both modes at every
corner, and gave sign-off's worst setup and hold to within 0.001 ps. They run
in the same timer as sign-off on the same data, so the agreement shows a
complete and consistent set, not an independent analysis. The check did not
read the timing inside each level's own Liberty beyond pins and arc counts,
the LEF obstructions and pin shapes, or DRC and LVS of the GDS.

The self-tests failed the check as intended:

::

    PASS handoff-check-selftest: the SDC check fails on the changed ring_out[3] budget
      FAIL handoff-check sdc: ics_top func slow setup every endpoint, 1 moved, 0 missing, 0 new: ring_out[3] (output setup) 12.4102 ns for 12.9102
    PASS handoff-check-selftest: the views check fails on the LEF without ring_out[3]
    removed 841 instances of sg13g2_antennanp from ics_top, written to build/checks/antenna/bad/ics_top_no_antennas.gds
    FAIL antenna-check ics_top: 34 markers on 8 gates, worst ratio 300.27 (Ant.b_Metal4 at 2357.15,1350.49); 8 above 220, on 2 gates: Ant.b_Metal4 300.27 at 2357.15,1350.49; Ant.b_Metal4 300.27 at 2357.15,1352.22 (build/checks/antenna/bad/ics_top_no_antennas.gds sha256 893871493bb8, 691 s)
    PASS antenna-check-selftest: the check fails on the copy without antenna cells

Release sign-off
================

::

    SIGNOFF PASS ics_canceller: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS ics_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The release runs left out the kit's extra DRC rules, as the command does for
a release of over 10,000 cells ("the kit's extra rules were not run"); the
whole runs of run 031 ran them with no marker. ``lock`` is not applicable in
the clone, which has no locked limits beside it.
