Run 045: first layouts of release 2.0's gated RTL
================================================

Both levels were laid out from the gated RTL (commits 78e7cfb and e21bd0e)
and judged with sign-off's power, slack and clocks groups only. The power
figures are therefore partial runs: the top's is its own cells, since a
partial run has no partition report to add, and the block's total is the
top's figure plus four times the partition's.

Synthesis
---------

=================  ===========  ==========================================
level              release 1.2  release 2.0
=================  ===========  ==========================================
``ics_canceller``  16,750       16,099 (cell area 269,029 against 274,992)
``ics_top``        34,382       35,672 (limit of the size ratio 45,000)
=================  ===========  ==========================================

The partition's outline follows its cells at 58% (732.00 x 759.78 um, from
738.72 x 767.34), and the top's floorplan follows it: the floorplan check
passes with channels of 29.76 um and the north and south channels at 65.8%
and 64.6% of their rows (limit 70%). The top's tap selects added about 1,900
cells; the top's registers fell from 9,157 to 7,877 with the streams split
and to about 7,800 with the enable groups.

Runs
----

=========================================  =========  =======  =====  ====================
layout                                     power mW   setup    hold   clocks group
=========================================  =========  =======  =====  ====================
partition, gated                           11.49      +2.239   +0.070 pass
top, streams gated, enables not yet (t1)   29.60      +0.800   +0.118 pass
top, all gates, gate leads (t2)            25.79      +0.293   +0.113 fail, clk_conv ports
top, all gates, no leads (t3)              25.29      +0.857   +0.115 fail, clk_test ports
=========================================  =========  =======  =====  ====================

Setup is functional at the slow corner; the top's worst path in t1 and t3
is an SRAM B read into ``read_word_b``, and the scan_in links keep +0.864 ns
or more. The block would be 25.29 + 4 x 11.49 = 71.25 mW against 88.79 mW
in release 1.2 and the specification's 75.4 mW, and the partition 11.49 mW
against 12.2 mW. By sign-off's split, the top's own clock power fell from
8.03 to 7.67 mW and its sequential power from 22.03 to 10.11 mW; its
combinational power rose from 4.07 to 5.90 mW with the tap selects.

What failed
-----------

The first top tree left every gated clock net unbuffered: the top builds its
trees from a list of root nets, and the tree builder gives a net behind a
clock gate no tree unless the list names it. One gate drove 320 registers,
clk_bb reached 10.08 ns and repair ran into -6 ns of hold. Each gate's output
net is now in the list.

The gated branches are then not balanced against the free ones. In t1 the
project's clock-spread check reads clk_bb skew 1.301 ns at the slow corner
against 0.8 (SRAM A clock at 2.735 ns to a decimator phase register at
4.036 ns), and in t3 sign-off's clocks group fails the clk_test port
registers in shift and capture (1.67 ns against 1.2). A trial tree that
measured each gate's branch delay (0.43 to 1.15 ns) and gave the gate's clock
pin that lead (t2) moved the whole clk_conv tree later and failed its port
registers (0.585 ns against 0.5), with setup at +0.293 ns; it was taken out.

The clock-spread check stopped on a gate's enable captured at the gate's
clock pin, which it did not know as a sink; it now takes that pin's arrival
for the pair.

Open
----

Balancing the gated branches of the top's trees is the next work, then the
whole sign-off of both levels and the project checks. No figure of this run
is signed off.
