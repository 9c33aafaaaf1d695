====
Runs
====

One row a run that decided something. Slack is at the slow corner with 5%
derates, hold at the fast corner where a tree exists. Records are in the
files named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - 001 (first synthesis)
     - 9013709
     - ics_canceller
     - synthesis
     - +0.22
     - 0
     - not timed
     - none
     - none
     - 16,415 cells
   * - 001
     - 9013709
     - ics_top
     - synthesis
     - -0.92
     - -18.6
     - not timed
     - none
     - none
     - 34,734 cells
   * - 002 (trial placement)
     - 1f2f1ea, 72b2625
     - ics_canceller
     - detailed placement
     - +1.907
     - 0
     - +0.158 (ideal clocks)
     - 0.0996 (placement)
     - not routed
     - 324,611 um2 cells, 59.3%
   * - 002
     - 1f2f1ea, 72b2625
     - ics_top
     - detailed placement
     - +0.635
     - 0
     - -0.427 (ideal clocks)
     - 0.0928 (placement)
     - not routed
     - 898,981 um2 cells, die 3,080 x 1,788 um
   * - 003 (function checks)
     - 7e27fcd
     - both
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 010 (partition routed)
     - ad62fe2
     - ics_canceller
     - sign-off, open on crossings, structure and constraints
     - +2.134
     - 0
     - +0.064 (shift, fast)
     - none (global route)
     - 0 router markers, 0 DRC
     - 336,379 um2 cells, 61.4%
   * - 020 (top routed)
     - 849fb04
     - ics_top
     - sign-off, open on equiv, rtl, crossings and levels
     - +0.907
     - 0
     - +0.064 (sign-off, worst mode and corner)
     - none (global route)
     - 0 router markers, 0 DRC
     - 918,874 um2 cells, 81.3% with macros
   * - 011 (partition signed off)
     - c7deaf0
     - ics_canceller
     - sign-off, SIGNOFF PASS
     - +2.014
     - 0
     - +0.035
     - none (global route)
     - 0
     - 334,770 um2 cells
   * - 021 (project checks)
     - 4425001
     - both, flat
     - routed, flat timing and clock spread
     - +0.956
     - 0
     - -0.028 (func, fast, inside the partition)
     - n/a
     - n/a
     - die 3,080.16 x 1,787.94 um
   * - 022 (top signed off)
     - ee614d2
     - ics_top
     - sign-off, SIGNOFF PASS
     - +0.907
     - 0
     - +0.064
     - none (global route)
     - 0
     - 918,870 um2 cells, 5.51 mm2 die
   * - 030 (outline, clock windows)
     - 4bad53c to e7fb363
     - both, flat
     - routed, flat timing, clock spread, outline; top sign-off (second
       window set)
     - +0.647 (top, sign-off timing groups)
     - 0
     - +0.079 (top), +0.090 (flat, fast)
     - none (global route)
     - 0 router markers
     - die 3,244.32 x 1,621.62 um, 5.26 mm2
   * - 031 (closing sign-off)
     - 1440b98
     - both, clean checkout
     - ``make signoff``: SIGNOFF PASS at both levels, every project check
       passing
     - +0.647 (top), +1.764 (partition), +0.888 (flat)
     - 0
     - +0.079 (top), +0.078 (partition), +0.075 (flat)
     - none (global route)
     - 0 at both levels, strict antenna deck 0
     - die 3,244.32 x 1,621.62 um, 5.26 mm2
   * - 032 (hand-off, release)
     - 1440b98
     - both
     - hand-off views read back (29 of 29 sessions), ``--release`` SIGNOFF
       PASS at both levels
     - +0.647 (top, reproduced from the views within 0.001 ps)
     - 0
     - +0.079 (top)
     - n/a
     - 0 (extra rules left out by the release runs)
     - 30 hand-off files
   * - 033 (1.0 timed in capture)
     - cec4bfe
     - both, flat
     - timing only, run 031's databases
     - -2.686 (top, capture, scan_en); +0.647 (top, func)
     - -4.094 (top, capture)
     - +0.079 (top), +0.075 (flat, capture)
     - n/a
     - n/a
     - unchanged
   * - 034 (capture in the repairs)
     - fc8f5d9 to d5cebbc
     - both
     - routed, timing group of sign-off per attempt
     - +1.870 (partition), +0.907 (top 4)
     - 0
     - +0.100 (partition), +0.083 (top 4)
     - none (global route)
     - 0 router markers
     - unchanged outline
   * - 035 (closing sign-off, 1.1)
     - 7244438
     - both, clean checkout
     - ``make signoff``: SIGNOFF PASS at both levels; clock-spread fails
       (skew and three offsets, pending)
     - +1.870 (partition), +0.871 (top), +0.820 (flat)
     - 0
     - +0.100 (partition), +0.024 (top), +0.011 (flat)
     - none (global route)
     - 0 at both levels, strict antenna deck 0
     - die 3,244.32 x 1,621.62 um, 5.26 mm2
   * - 036 (release sign-off, hand-off)
     - bda8a83 on run 035's databases
     - both
     - ``--release`` SIGNOFF PASS at both levels with the lock compared;
       hand-off read back (41 of 41 sessions)
     - +0.871 (top, reproduced from the views)
     - 0
     - +0.024 (top)
     - n/a
     - 0 (extra rules left out by the release runs)
     - 36 hand-off files
   * - 037 (clock causes, attempts)
     - 87df1a2, 8f991f7
     - both
     - run 035's databases timed; four routed attempts, timing group of
       sign-off, flat timing and clock spread each
     - +2.128 (partition), +0.896 (top), attempt 4
     - 0
     - +0.087 (partition), +0.103 (top), attempt 4
     - none (global route)
     - 0 router markers
     - unchanged outline
   * - 038 (closing sign-off, 1.1)
     - 65b1547
     - both, clean checkout
     - ``make signoff``: SIGNOFF PASS at both levels, every project check
       passing (clock spread 6 of 6)
     - +2.127 (partition), +0.896 (top), +0.871 (flat)
     - 0
     - +0.087 (partition), +0.103 (top), +0.099 (flat)
     - none (global route)
     - 0 at both levels, strict antenna deck 0
     - die 3,244.32 x 1,621.62 um, 5.26 mm2
   * - 039 (release sign-off, hand-off, 1.1)
     - 1c039e8 on run 038's databases
     - both
     - ``--release`` SIGNOFF PASS at both levels with the lock compared;
       hand-off read back (41 of 41 sessions), its self-test failing on a
       changed budget and a LEF without a pin
     - +0.896 (top, reproduced from the views)
     - 0
     - +0.103 (top)
     - n/a
     - 0 (extra rules left out by the release runs)
     - 36 hand-off files
   * - 040 (eco1 on run 038's databases, rehearsal)
     - 6dc9e8b to 02ce3eb
     - both
     - the change routed with every untouched net held; logic, timing and
       routing groups passing; base rebuilt in the 1.2 tree equal to 1.1
     - +2.127 (partition), +0.896 (top)
     - 0
     - +0.087 (partition), +0.103 (top)
     - n/a (13 and 5 nets routed)
     - 0 router markers
     - 0 cells added, removed, moved or resized
   * - 041 (closing sign-off, 1.2)
     - 7cd1767
     - both, clean checkout
     - ``make signoff``: SIGNOFF PASS at both ECO levels, every project
       check passing on the ECO layouts (clock spread 6 of 6)
     - +2.127 (partition), +0.896 (top), +0.871 (flat)
     - 0
     - +0.087 (partition), +0.103 (top), +0.099 (flat)
     - n/a (13 and 5 nets routed)
     - 0 at both levels, strict antenna deck 0
     - die as 1.1; 0 cells changed
   * - 042 (release sign-off, hand-off, 1.2)
     - 6def161 on run 041's databases
     - both
     - ``--release`` SIGNOFF PASS at both ECO levels with the lock compared;
       ECO hand-off read back (41 of 41 sessions), its self-test failing on
       a changed budget and a LEF without a pin
     - +0.896 (top, reproduced from the views)
     - 0
     - +0.103 (top)
     - n/a
     - 0 (extra rules left out by the release runs)
     - 36 hand-off files
   * - 043 (power tables of 1.2, release 1.2 folded in)
     - 0e91a85
     - both, run 041's sign-off folders
     - power by unit, register kind, clock and load rate; the flow's power
       report within 0.2% of sign-off's on run 041's final databases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13.26 and 88.79 mW (run 041)
   * - 044 (budget helper and setup margin)
     - 620d9a5
     - ics_top, from run 041's tree
     - routed; sign-off slack group only
     - +0.402 (margin 0.7), +0.394 (margin 1.0), scan_in[0]
     - 0
     - +0.132
     - none
     - not run
     - as 1.2
   * - 045 (first gated layouts, 2.0)
     - e21bd0e and 7053f0c
     - both
     - routed; sign-off power, slack and clocks groups only; clocks fail at
       the top (gated branches not balanced)
     - +2.239 (partition), +0.857 (top)
     - 0
     - +0.070 (partition), +0.115 (top)
     - none
     - not run
     - 16,099 and 35,672 synthesized cells; 11.49 and 25.29 mW (partial)
   * - 046 (gated branches balanced, 2.0)
     - 7d0fdb3
     - ics_top, on run 045's partition
     - routed; sign-off power, slack and clocks groups only; clock-spread
       check on the flow's extraction
     - +0.790
     - 0
     - +0.117
     - none
     - not run
     - 26.78 mW in the top's own cells (partial), clock tree 9.41 mW
   * - 047 (first closing, 2.0)
     - 7d0fdb3
     - both
     - GDS; partition SIGNOFF PASS, top failed electrical (test_mode slew);
       every project check passed
     - +2.109 (partition), +0.790 (top)
     - 0
     - +0.074 (partition), +0.117 (top)
     - none
     - 0
     - 72.76 mW block
   * - 048 (closing, 2.0)
     - 79998f7
     - both
     - GDS; SIGNOFF PASS at both levels, every project check passed
     - +2.109 (partition), +0.795 (top), flat +0.881
     - 0
     - +0.074 (partition), +0.119 (top), flat +0.092
     - none
     - 0
     - 16,099 and 35,672 synthesized, 18,848 and 52,426 placed; 11.50 and
       72.76 mW
   * - 049 (release sign-off and hand-off, 2.0)
     - 79998f7
     - both, run 048's databases
     - release sign-off PASS at both levels, lock compared; hand-off read
       back, 41 of 41 sessions
     - as 048
     - 0
     - as 048
     - none
     - 0
     - as 048
   * - 050 (first layouts, single-port)
     - 3c9a423 to e2bc645
     - ``ics_top_sp``; ``ics_top`` and the partition against 79998f7
     - GDS three times; partial sign-off: all but electrical (fanout 9 at
       two ring inverters) passed, then parasitics (two unrouted latch
       clock nets); the third layout stopped in global routing; ``ics_top``
       GDS XOR against 79998f7 empty
     - +0.955 (first layout, sign-off)
     - 0
     - +0.088
     - 794 (third layout)
     - 0 (first two)
     - 4.755 mm2 die, 27.28 mW in the top's own cells
   * - 051 (first closing, 2.1)
     - e2bc645
     - all three
     - ``ics_top_sp`` stopped in global routing (the gap between
       partitions 1 and 2); stopped by hand during the partition's sign-off
     - not reached
     - not reached
     - not reached
     - 794
     - not reached
     - not reached
   * - 052 (closing, 2.1)
     - b276196
     - all three
     - GDS; SIGNOFF PASS at all three levels; every project check passed
       but the single-port top's flat timing at func slow (the check's rule
       on a clock gate's enable)
     - +2.109 (partition), +0.795 (``ics_top``), +1.003 (``ics_top_sp``);
       flat +0.881 and +0.944
     - 0
     - +0.074, +0.119, +0.117; flat +0.092 and +0.092
     - none
     - 0
     - ``ics_top_sp``: 4.755 mm2 die, 51,087 placed, 73.12 mW block
   * - 053 (flat timing, 2.1)
     - 9d61c35
     - ``ics_top_sp``, run 052's netlists
     - flat timing 0 of 6 runs failed
     - +0.944
     - 0
     - +0.092
     - as 052
     - as 052
     - as 052
   * - 054 (closing, after the mends)
     - 7c08872
     - all three
     - GDS; SIGNOFF PASS partition; ``ics_top`` failed the setup floor
       (SRAM A read clock of delay line 1 late); ``ics_top_sp`` not signed
       off, flat hold failed (partitions' clk_bb pins late); stopped in the
       project checks
     - +2.242 (partition), +0.391 (``ics_top``)
     - 0
     - +0.080, +0.113; flat ``ics_top_sp`` -0.190
     - none
     - 0
     - partition 18,997 placed, 0.560 mm2 die; ``ics_top`` 5.217 mm2
   * - 055 (closing, after the mends)
     - 85bd67a
     - all three, tops from their ECO stage
     - GDS; SIGNOFF PASS partition; ``ics_top`` failed the setup floor on a
       scan input link and the clock-spread check (moved SRAM clock);
       ``ics_top_sp`` SIGNOFF FAIL (one netlist run with a random power-up
       state, the setup floor on a scan input link), flat timing and clock
       spread failed
     - +2.242, +0.572, +0.233
     - 0
     - +0.080, +0.116; flat ``ics_top_sp`` -0.190
     - none
     - 0
     - ``ics_top`` 53,490 placed, 72.22 mW block
   * - 056 (closing, after the power-up mend)
     - c4ed0a5 to 9c443e0
     - all three from the RTL
     - GDS; SIGNOFF PASS at all three levels; project checks pass but for
       ``ics_top_sp``'s clock spread (clk_ring tree late in the test modes,
       clk_mac skew 0.868 ns)
     - +2.061, +0.714, +0.952
     - 0
     - +0.097, +0.122, +0.118; flat +0.080 and +0.077
     - none (``ics_top_sp`` global route accepted with 471 short edges)
     - 0
     - ``ics_top`` 52,065 placed, 73.55 mW block; ``ics_top_sp`` 53,221
       placed, 74.69 mW
   * - 057 (single-port top's test-mode clocks, taken back)
     - 899709b
     - ``ics_top_sp`` from its floorplan
     - GDS; sign-off failed electrical (a repair buffer's slew 2.726 ns);
       clk_mac skew mended (0.705 ns) but the test-mode clk_ring pins worse
       (+0.60 to +0.80 ns); commit 250e582 returns to run 056's flow
     - +1.109
     - 0
     - +0.112; flat +0.080
     - none
     - 0
     - 74.52 mW; not recorded
   * - 058 (single-port top's clk_ring tree and test_mode net)
     - 4582b3d to 09a988b
     - ``ics_top_sp`` from its tree stage
     - GDS; SIGNOFF PASS (its first sign-off failed electrical on the
       test_mode net, mended by the ECO stage's driver check); clock spread
       3 of 6 sessions failing (clk_test skew 0.878 ns, one clk_bb pin
       0.002 ns below its window), every clk_ring pair passing
     - +0.923
     - 0
     - +0.119; flat +0.080
     - none (global route accepted with 507 short edges)
     - 0
     - 52,788 placed, 74.63 mW
   * - 059 (single-port top's partition latency and SRAM clock floor)
     - 08b129f
     - ``ics_top_sp`` from its tree stage
     - GDS; SIGNOFF PASS; every project check passing (clk_conv and
       clk_test skew 0.799 ns against 0.8 ns)
     - +0.890
     - 0
     - +0.073; flat +0.050
     - none (global route accepted with 3,587 short edges)
     - 0
     - 52,121 placed, 74.89 mW
   * - 060 (closing, frame-phase mend; the ECO stage's hold cells, clock
       branches across the partitions' row and SRAM test floor)
     - 6e2542d to 4d6c57f
     - all three levels (the partition's databases from run 056)
     - GDS; SIGNOFF PASS at all three levels; every project check passing
       (``ics_top``'s first layout failed clock spread 5 of 6 before the
       ECO stage's clock steps)
     - +2.061 / +0.690 / +0.699
     - 0
     - +0.097 / +0.091 / +0.119; flat +0.078 / +0.069
     - none (``ics_top_sp``'s global route ended one gcell edge short)
     - 0
     - 19,127 / 53,960 / 51,841 placed; 11.69 / 74.47 / 74.10 mW
