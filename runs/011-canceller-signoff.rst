=====================================
Run 011: partition signed off
=====================================

The partition ``ics_canceller`` rebuilt from synthesis to GDS after the
constraint fixes of commit 79e9f52 (``make gds-ics_canceller
abstract-ics_canceller``, 53 s), then the whole sign-off
``signoff run signoff/ics_canceller.toml -j 8 --record`` (8 minutes). The
verdict is SIGNOFF PASS.

Run 010 had left the partition open on three items, none of them in the
layout. The functional constraints gave ``scan_in`` and ``scan_out`` no
delay, although the stitched chains reach them in that mode too. The
configuration named the ring's update registers under a wrong instance, so
20 crossings from them into the shadow registers were unlisted, and its reset
entry judged the four reset ports, which arrive synchronized from the top, as
raw resets. The scan ports now take the top's 4.0 ns share of a clk_mac
period, the reset entry is gone (the ports are timed inputs of their own
clocks), the shadows' loads are listed as held data with their reason, and
``test_mode``, which the partition carries for its scan interface but does not
read, is allowed as an unread input with its reason.

Excerpt of the report::

    PASS  placement    3 of 3 items passed, 6 s
    PASS  crossings    5 of 5 items passed, 24 s
    PASS  slack        42 of 42 items passed, 43 s
    PASS  clocks       16 of 16 items passed, 91 s
    PASS  constrained  19 of 19 items passed, 91 s
    PASS  power        5 of 5 items passed, 237 s
    PASS  lvs          9 of 9 items passed, 284 s
    PASS  ir           2 of 2 items passed, 354 s
    PASS  routing      6 of 6 items passed, 355 s
    PASS  gatesim      20 of 20 items passed, 379 s
    PASS  drc          3 of 3 items passed, 382 s
    PASS  mutants      2 of 2 items passed, 474 s
    figures: synth_cells=16701 die_area_um2=5.6681e+05 core_area_um2=5.4784e+05
      cell_area_um2=3.3477e+05 power_mw=13.026 period_ns=8.138 setup_slack_ns=2.0143
      hold_slack_ns=0.034605
    SIGNOFF PASS ics_canceller: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - run 011
   * - verdict
     - open (crossings, structure, constrained)
     - pass
   * - setup slack (ns)
     - +2.134
     - +2.014
   * - hold slack (ns)
     - +0.064
     - +0.035
   * - static IR drop
     - 0.037%
     - 0.045% (limit 1.5%)
   * - power (mW)
     - 13.13
     - 13.03

The drop is computed with the partition fed at its own TopMetal1 supply pins,
which is where the top joins it. The DRC deck ran 862 KLayout rules with no
marker. Density was not checked, and the stricter antenna deck that the
sign-off notes give for block edges was not run.
