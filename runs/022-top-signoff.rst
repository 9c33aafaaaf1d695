================================
Run 022: the top level signs off
================================

The whole sign-off of ``ics_top`` on the routed top of run 020 and the
partition of run 011, after the configuration fixes of commit ee614d2
(``signoff run signoff/ics_top.toml -j 8 --record``, 39 minutes, most of it
the DRC deck). The verdict is SIGNOFF PASS, 30 checks passed.

Run 020 had ended open on equiv, rtl, crossings and levels. The partitions'
scan_in pins, which layout drives from the top's chain segments, differed from
the synthesized netlist and the RTL, so they are now held like scan_en in the
functional comparison, since with scan_en low no partition reads them. The
three settings paths from clk_ring into clk_bb are listed as held data
qualified by the request and acknowledge synchronizers, and the stitched scan
links into and out of the partitions as shift-only. Levels passes since the
partition signed off again on the frozen RTL. The gate-level runs, which had
failed on a design assertion before the first reset, pass since commit
4425001.

Excerpt of the report::

    PASS  bench        15 of 15 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  crossings    10 of 10 items passed, 112 s
    PASS  slack        45 of 45 items passed, 119 s
    PASS  clocks       16 of 16 items passed, 260 s
    PASS  ir           2 of 2 items passed, 370 s
    PASS  gatesim      20 of 20 items passed, 396 s
    PASS  lvs          11 of 11 items passed, 468 s
    PASS  rtl          7 of 7 items passed, 517 s
    PASS  mutants      2 of 2 items passed, 722 s
    figures: synth_cells=34477 die_area_um2=5.5071e+06 cell_area_um2=9.1887e+05
      power_mw=88.005 period_ns=8.138 setup_slack_ns=0.90678 hold_slack_ns=0.064456
    SIGNOFF PASS ics_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The design as a whole is still not signed off, because the project's flat
timing misses hold by 0.028 ns at the fast corner inside the partitions and
its outline check misses the aspect and one channel width (run 021). The DRC
density rules and the stricter antenna deck were not run.
