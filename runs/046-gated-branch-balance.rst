Run 046: the top's gated clock branches balanced by the tree builder
===================================================================

Run 045 left every gated register at the top a gate and a whole subtree
behind its free neighbours, because the top built each gate's output net as
a tree root of its own beside the root multiplexers' nets. This run builds
the top's trees in two builds and judges each attempt at the tree stage and
on the routed top, with sign-off's power, slack and clocks groups (partial
runs, their own ``--out``) and the project's clock-spread check on the
flow's extraction. The partition is laid out as in run 045, with its chains
now starting on a free register (its chain heads were already the ring's
free output registers).

Two builds
----------

The first build takes the 141 gated nets as its roots. The second takes the
four root multiplexers' nets, with the first build's trees standing. The
tree stage's gate-by-gate table (``cts_tree.gated.rpt``, read in a session
of its own on the saved trees) shows that the second build kept every gated
tree and counted its insertion: each gate's branch is 0.20 to 1.11 ns deep
after its clock pin, and the registers behind it land -0.10 to +0.15 ns from
the mean of the free leaves of their clock (attempt C below), where run 045
had them 0.43 to 1.15 ns late. At the tree stage the clk_bb leaves spread
2.06 ns at the slow corner in run 045 and 0.37 ns here.

The fanout split now runs on the gated nets after the first build and on the
root nets only after the second, so it adds no level to a branch that the
second build balanced. The single build from the clock sources was not
tried: the two builds met every figure, and that trial would first have to
show the dividers unbuffered on the clk_mac port net.

What the attempts found
-----------------------

=====  ======================================  =========  ========  ======  =====================  ===================
try    change                                  setup      hold      power   sign-off clocks        clock-spread
=====  ======================================  =========  ========  ======  =====================  ===================
045    one build, gated nets as roots          +0.857     +0.115    25.29   fail, clk_test ports   fail
                                                                             1.67 ns (limit 1.2)
A      two builds, balance in the tree's       not        not       not     not run                not run
       own session                             routed     routed    run
B      balance in a session of its own, the    +0.560     +0.119    26.35   pass (port_skew)       fail: clk_test skew
       extraction rules set again                                                                  0.891, one pin -0.123
C      pairs held near the middle, gated-      +0.790     +0.117    26.78   pass                   pass, 6 of 6
       branch step, pin aim at the middle,
       repair area price 20
=====  ======================================  =========  ========  ======  =====================  ===================

Setup is functional at the slow corner, hold the worst over modes and
corners, power the top's own cells on the workload run (mW), all from
sign-off.

Attempt A. The balance steps after the tree took no step at all, although
clk_bb sat 0.76 ns after clk_mac against a window of 0 to 0.5 ns. The steps
run after the test modes are added, and the slow scenes' wire scaling of
those modes turns the router's extraction rules off. The baseline arrivals
were read from the estimate made before that and every trial from the
estimate after it, which priced the clock trunks by their routing layers and
put clk_bb 0.5 ns later against clk_mac. No trial could look better than the
baseline. The rules are now set again after the test modes, and the balance
steps run in a session of their own on the saved trees (``cts_tree``). On
the routed top of attempt B the first estimate's figures held (clk_bb after
clk_mac -0.10 ns predicted, -0.08 ns routed). The repair stages still call
the scaling without setting the rules again; this was seen and left, since
the top's margins were derived on those stages (runs 044 and 045).

Attempt B. The related step now added root buffers on clk_mac until both
divided trees were 0.1 ns inside their window. Routing then put clk_conv
0.13 ns later against clk_mac than the estimate (0.518 ns against 0.5). In
the test modes clk_test reaches every root at once, so clk_test skew ran
from the SRAM read clocks (built 0.4 ns early) to the latest gated clk_conv
branch of the DAC interfaces (+0.24 ns from its free leaves): 0.891 ns. One
partition clk_ring pin was aimed at -0.03 ns, for a routing shift that no
longer came, and landed at -0.123 ns against -0.10. Functional setup was
+0.560 ns on a scan_in link whose hold cells the repairs had stopped short
of the margin: every repair stage reported that further steps gained less
than they cost at the router's default price of area.

Attempt C. The pairs are held 0.2 ns inside their window, so near its
middle, a new step moves any gate whose branch lies more than 0.1 ns from its
free leaves by the gate's clock pin (three ADC interface gates moved), the
partition clk_ring pins are aimed at the middle of their window, and the
top's setup repair may spend 20% of area for 1% of the period. The ring step
now moves the ring head's update gate by its clock pin, where it moved leaf
buffers before.

Figures of attempt C
--------------------

Tree stage (flow estimate), then routed (flow extraction), slow/fast:

=====================================  ================  ==================
figure                                 tree stage        routed
=====================================  ================  ==================
clk_conv after clk_mac (0 to 0.5)      0.262 / 0.148     0.349 / 0.217
clk_bb after clk_mac (0 to 0.5)        0.335 / 0.189     0.356 / 0.236
top ring leaves after clk_bb (±0.25)   -0.088 to 0.008   -0.077 to 0.021
gated branch farthest from its free    +0.10 (clk_conv)  +0.217 (clk_conv),
leaves                                                   +0.186 (clk_bb)
partition clk_bb pins after clk_mac    0.045 to 0.088    0.050 to 0.116
=====================================  ================  ==================

Clock-spread check on the routed top, slow corner: clk_mac skew 0.512 ns,
clk_conv 0.453, clk_bb 0.542 (limit 0.8), related spread 0.411 (limit 0.8),
clk_test skew 0.686 in shift and capture (limit 0.8), the top's ring leaves
0.077 ns from their clk_bb partners (limit 0.25), every partition pin inside
its window in every mode. Release 1.2 had clk_test skew 0.670, clk_mac skew
0.601 and related spread 0.492 (run 041).

Sign-off's clocks group: every port-register window passes in all three
modes at all corners (clk_test in shift 0.215 ns, in capture 0.301 ns, limit
1.2). Its capture count is 7,795 port registers against 7,843 clock pins in
the tree item, so the gates' own clock pins are not counted as port
registers. In shift each top chain now starts on a free register (chain 0
on ``u_downconverter0.y1_even[14]`` where run 045 started on a decimator
stream register behind a phase gate).

Power of the top's own cells, typical corner, workload run: 26.78 mW, of
which the clock tree 9.41 mW (run 045: 7.67), sequential 10.08, combinational
5.69 and the SRAMs 1.60. The balance costs about 1.7 mW of clock buffers.
With run 045's 11.49 mW a partition the block is about 72.7 mW against
75.4 (an estimate from partial runs; the closing run gives the figure).

What did not run here: the whole sign-off, flat timing, the four-state check,
DRC, LVS and the antenna decks; the closing run covers them.
