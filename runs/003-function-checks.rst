=====================================================
Run 003: bench, coverage and mutants under sign-off
=====================================================

The sign-off command's function checks on the RTL at commit 7e27fcd:
``signoff run signoff/ics_top.toml --only lock,design,bench`` and then
``--only coverage,mutants`` (8 cores), and the partition's
``--only lock,design,bench`` (tested in place as ``dut.u_canceller0``).

Excerpt of the reports::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 33 s
    figures: bench_cycles_per_sample=16 bench_fixed_latency_ns=2116 bench_latency_spread_cycles=0
    lines     99.552 % (at least 90), 1112 of 1117 covered
    branches  98.416 % (at least 90), 435 of 442 covered
    all       86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control   75 % (at least 70), 15 of 20 caught (4 others proved equivalent, 1 set aside)

All ten bench runs match the reference model word for word at every DAC
cycle. The figures meet the specification: 16 clk_mac cycles a sample (limit
16), 2,116 ns from ADC port to DAC port less D (limit 2,500) and no spread
between paths or over ten resets.

Before this run the bench stopped in four runs on the delay line's assertion
that an SRAM gets one read a cycle. The reads of two frames meet in slots 8
and 9, and an apply that changed the parity of D + F put both on one SRAM, so
far taps 0 and 1 of one frame used the wrong word. The delay line now swaps
those two reads in that frame and the partition takes them in that order
(commit 1f2f1ea). The two reset failures seen earlier were the bench's own
(the paths switched to noise at different samples, and a stale start time
after both resets), fixed in commit bdcbc5b.

=====================  ================  ===============
figure                 before (9013709)  after (7e27fcd)
=====================  ================  ===============
bench runs passing     3 of 10           10 of 10
fixed latency (ns)     not printed       2,116
latency spread         not printed       0
=====================  ================  ===============

Survivors
=========

Nine mutants survived: 10 (downconverter history without reset), 17 (clk_adc
inverted), 21 (clk_bb multiplexer select stuck at 0), 27 (positive saturation
of the LMS error operand), 91 (near leakage frame), 92 (delay-line read enable
stuck at 1), 97 (residual saturation status), 109 (delay-line D and F copy in
every slot after 5) and 110 (bit 12 of the rotation counter). Each gets a
better test; the bars are met without them.

Rerun with better tests
=======================

After tests for seven survivors were added (bench commit f8000d2, vectors
3af14a0), the same checks gave 29 of 30 mutants and 19 of 20 in control logic,
with 99.55% of lines and 98.64% of branches covered. Survivor 10 (one
history register of a downconverter without reset) cannot be seen at the
ports, because everything that reads it is held in reset until it has loaded
a zero. Survivor 109 (the delay line copying D and F in every slot after slot
5) is taken as redundant by reasoning, since the copy is read only in slots 6
to 13 and its inputs change only at the slot-0 and slot-5 edges; no proof
decided it.
