Run 043: release 1.2 folded into the sources, and where its power goes
=====================================================================

Release 2.0 keeps release 1.2's function and spends less power on the same
workload. This run folds 1.2 into the sources, measures run 041's power
tables, estimates each planned change before it is made, and checks the
flow's own power report against sign-off's figure.

The fold
--------

The RTL, the reference model and the vector generator took the eco1 patches
(commit ad0f4e6), and the bench is release 1.2's. The folded ``rtl/`` equals
the patched copy that release 1.2's build made in run 041 (``diff -r`` of
``rtl/`` against that build's ``eco1/src/rtl`` is empty), and ``tb/ics_tb.sv``
equals the locked bench. Both design files list the twelve runs, the
twelfth being ``saturation_hold``. ``signoff run --only lock,design,bench``
passes at the top (17 of 17 bench items) with LOCK PASS.

``vectors-check`` now generates every run and compares each file with the
one that the bench reads, the ``tests/cases/eco1/`` copy where one exists:
111 files compared, 15 files shadowed by a copy and not read.
``vectors-check-selftest`` changes line 900 of the workload's ``dac0.hex``
and the comparison fails, naming that file::

  FAIL vectors-check: build/model/selftest/workload/dac0.hex differs from the model's workload/dac0.hex
  PASS vectors-check-selftest: the comparison fails on the changed workload/dac0.hex

Power by group
--------------

``scripts/power_table.py`` reads a sign-off power folder (per-instance
power, the workload's pin activity) with the level's final netlist and
constraints. It classifies each register as free-running, enable (its D pin
a hold multiplexer of its own Q), gated (its clock behind an integrated clock
gate) or a scan lock-up latch, traces its clock to the root, and gives each
group's load rate. Its sums equal sign-off's: 13.261 mW a partition and
35.748 mW of the top's own cells, 88.79 mW in all. It fails on a truncated
``instances.tsv`` (``instances.tsv:30490: 4 fields where the header has 6``)
and on a missing column or netlist.

Top, by unit family (mW, run 041):

==================  =====  =========  ==========  =====  ======  =====
family              regs   registers  clock tree  logic  SRAMs   total
==================  =====  =========  ==========  =====  ======  =====
delay lines           936      4.870       2.717  0.628   1.614  9.829
decimators          3,532      6.459       1.426  1.147   0.000  9.031
interpolators       2,568      4.277       1.039  0.901   0.000  6.217
downconverters        664      2.229       0.679  0.735   0.000  3.643
ADC interfaces        488      1.762       0.537  0.139   0.000  2.438
DAC interfaces        420      1.385       0.503  0.169   0.000  2.057
upconverters          344      0.669       0.220  0.250   0.000  1.139
rest                  315      0.380       0.899  0.113   0.000  1.394
total               9,267     22.031       8.020  4.082   1.614 35.748
==================  =====  =========  ==========  =====  ======  =====

Registers by kind and clock (count / mW):

=========  ====================  =============  ==========  ===========
level      clock                 free-running   enable      gated
=========  ====================  =============  ==========  ===========
top        clk_bb                6,326 / 11.2   287 / 0.37  0
top        clk_conv              1,412 / 5.1    88 / 0.24   0
top        clk_mac               622 / 3.5      288 / 1.37  0
top        clk_ring              63 / 0.06      71 / 0.06   0
partition  clk_mac               869 / 5.12     304 / 1.37  1,516 / 1.09
partition  clk_bb, clk_ring      53 / 0.06      136 / 0.15  0
=========  ====================  =============  ==========  ===========

A free-running clk_mac register costs 5.4 to 6.3 uW, an enable register 4.3
to 5.0 uW and a gated coefficient register 0.87 uW at a load rate of 0.030.
The plan's table counted 360 enable registers in the partition; there are
440 (304 on clk_mac, 84 on clk_bb, 52 on clk_ring), 1.52 mW.

Clock trees (mW): top clk_bb 2.888 (6,633 sinks), clk_conv 1.948, clk_mac
3.051, clk_ring 0.131, 8.020 in all; partition clk_mac 2.507, clk_bb 0.082,
clk_ring 0.033, 2.622 in all. The top's 22 scan lock-up latches have branches
of their own, about 0.52 mW.

Load rates in the workload run: coefficient-bank gates 0.030, the near shift
gate 0.078, the partition's clk_mac enables about 0.061, the delay lines'
enables about 0.062, the decimators' 0.24 to 0.26, the downconverters' 0.51;
``u_reference.pipe_swap`` loads in every cycle, so gating it saves nothing.
The SRAMs' enables are active in 12% (port A) and 19% (port B) of cycles, and
the SRAMs are left as they are.

Estimates before the changes
----------------------------

A gated register at load rate r is taken to cost its free-running cost times
r + 0.121 (1 - r), where 0.121 is the idle share measured on the coefficient
banks. The tree saves the moved sinks times its cost a sink times (1 - r),
counting either the leaf stage or the whole tree.

==============================================  ==========  ==============
change                                          registers   clock tree
==============================================  ==========  ==============
decimators' third stage, 2,368 regs, 1 in 4     2.90 mW     0.41-0.77 mW
decimators' second stage, 960 regs, 1 in 2      0.79 mW     0.11-0.21 mW
interpolators' streams, 2,368 regs, 1 in 4      2.61 mW     0.41-0.77 mW
top enable groups of 8 bits or more, 594 regs   1.13 mW     0.37-0.89 mW
partition groups, 396 regs, four partitions     3.91 mW     0.77-1.17 mW
gates                                           -0.1 mW
==============================================  ==========  ==============

That is 13.2 to 15.0 mW off the block against the 13.4 mW that the
specification's 75.4 mW needs, before the taps' selects are counted, and
about 1.2 mW a partition against the 1.06 mW needed. The top's target is so
met only with every item and a tree saving.

The flow's power report
-----------------------

``make power-LEVEL`` simulates the workload run on a stage's netlist with the
kit's cell models, sets each net's activity from the simulator's switching
file, and reports power at the typical corner with the stage's parasitics.
On run 041's final databases:

==========================  ==========================  =========  =========
database                    parasitics                  flow (mW)  sign-off
==========================  ==========================  =========  =========
partition ``final.odb``     sign-off's SPEF             13.262     13.26
partition ``final.odb``     placement estimate          12.759
top ``final.odb``           sign-off's SPEF             88.61      88.79
top ``final.odb``           placement estimate          84.61
==========================  ==========================  =========  =========

The top counts its own cells and each partition with the partition's own
figure. With the extracted wires the report is within 0.2% of sign-off's; on
placement estimates switching power reads 14 to 23% low and the total 4 to
5% low, so placed figures are compared with placed figures only. The router's
own power command gave about half the registers' internal power on the same
inputs (4.5 mW sequential against sign-off's 7.80), so the report runs in
OpenROAD on a DEF. It fails on a simulation time-out, a failing simulation
and an activity file that covers under 95% of the pins (73.2% tried).
