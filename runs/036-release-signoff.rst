Run 036: release sign-off and hand-off views of the 1.1 candidate
==================================================================

The release sign-off ran in the working checkout at commit bda8a83, where
the locked limits lie beside the project, on the routed databases of run 035
(copied unchanged, DEF checksums equal). It includes the bench of commit
7a34d81 with run ``reset_midtraffic``. The hand-off views were built from run
035's databases with ``make handoff HANDOFF_RUN=035`` in that run's checkout.

Release sign-off::

  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS ics_canceller: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 626 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  SIGNOFF PASS ics_top: 31 passed; not applicable: frozen, rebuilt, faults

The record item compares every figure with ``runs/signoff.csv`` of run 035
and passed at both levels (18 of 18 items). ``signoff lock`` in the same
checkout: LOCK PASS. The release runs left out the kit's extra DRC rules,
which the whole runs of run 035 ran.

Mutants
-------

The partition's mutation check drew the same 30 mutants and caught 28 of
them, with the new run in the bench (16 of 16 bench items):

- 11, ``canceller_sequencer.sv:45``: ``slot[1]`` stuck at 1 in
  ``slot == 4'd15`` for ``frame_live``. ``sample_live`` then rises in slots 14
  and 15 of frame 0, where ``output_window`` is low, so ``res_valid`` is
  unchanged. It differs at the ports only if ``frame_start`` is high in
  another slot than 15, which the interface does not allow and the top's
  frame counter, on the same reset, never does.
- 24, ``residual_unit.sv:97``: ``total_re_q`` is never reset. The drawn
  mutant leaves only the carry row of the two-row accumulator without reset.
  The sum row is still cleared, and each clk_mac edge moves the carry row
  into it and zero into the carry row, so any clk_mac edge in a functional
  reset of the specified length clears it.

Both are reasoning, not proofs. Run ``reset_midtraffic`` (a minimum-length
functional reset in full-scale traffic with every filter estimate beyond
2^22, then 64 frames against a fresh model and the sticky status) catches a
stronger form of 24, with both rows left without reset, in 15 of 16 reset
slots when applied to a copy of the RTL by hand, and passes on the RTL. The
control draw's survivors 101 and 108 were not examined. The top caught 29 of
30 (survivor 10) and 19 of 20 (survivor 108), as in run 035.

Hand-off
--------

36 files with ``manifest.csv``: GDS, LEF, Liberty (slow, typ, fast), routed
netlists and SPEF of both levels, and 18 standalone SDCs (two levels, three
modes, three corners). Read-back: ``handoff-check: 41 of 41 sessions
passed``. The top's timing from netlist, views, SPEF and standalone SDC
equals sign-off's in every mode and corner, for example::

  PASS handoff-check timing: ics_top capture fast hold worst 0.023707 ns, sign-off 0.023707 ns, difference -0.000 ps (at most 5)

The hand-off check's self-test (a changed budget, a LEF without a pin) was
not run again here; it last ran in run 032.
