Run 044: the budget helper's wire capacitance and reference pick, and the top's setup margin
============================================================================================

Release 1.2's top kept 1.0 ns of setup in every repair because the flow
launched the scan_in links 0.26 ns earlier than sign-off (run 037): 0.15 ns
from the cut resistance (mended in 1.1), 0.12 ns from sign-off's 1.12 scale
on the slow corner's wire capacitance and 0.04 ns from the reference register,
which the budget helper picked when the constraints were read, before any
wire was known. This run mends the last two and derives the margin again. It
ran the top's stages from repair onwards on run 041's tree database of
release 1.2 (``cts.odb``), then sign-off's slack group on the result.

The fix
-------

Every stage now sets the platform's wire capacitance times
``slow_capacitance_scale`` in each slow scene (the functional one and those of
shift and capture), and reads the slow scenes' extraction scaled by the same
factor. The repairs after the tree, the global-route stage and the ECO stage
read each mode's constraints again once their wires are estimated or
extracted, so that the helper picks the reference registers with the wires.

The first version set the scaled SPEF only for the scene named ``slow``.
The test modes' slow scenes then had no extracted wires, and the ECO stage
read shift hold at -0.376 ns on an SRAM address (0.264 ns in run 041) and
rerouted 876 nets for it. With every slow scene read the same path is
+0.213 ns. A probe on the routed database shows the reference pick on its own:
scan_in[0]'s link reads +0.348 ns with the constraints as first read and
+0.335 ns once they are read again on the extracted wires (0.013 ns), and
with no capacitance scale the placed pick moved scan_in[3] by 0.031 ns.

The gap that is left
--------------------

=====================================  ==============  ==============
                                       margin 0.7 ns   margin 1.0 ns
=====================================  ==============  ==============
repair after the tree, worst setup     +0.709          +0.805
first global route, worst setup        +0.650          +0.683
ECO stage, worst setup (flow)          +0.335          +0.322
sign-off func setup, slow              +0.402          +0.394
worst path at sign-off                 scan_in[0] to u_decimator0.even_stream[4][8]
=====================================  ==============  ==============

The ECO stage now reads the worst link 0.07 ns below sign-off, where the flow
read it 0.26 ns above before. The rest is routing: the link carries three
0.6 ns delay cells that hold repair put in, and detailed routing took 0.3 to
0.4 ns from it after the repair, which no later repair gives back. On
release 1.2's tree the margin does not change that figure, and both runs fall
below the specification's floor of +0.597 ns at this one link. So no power
is counted from the margin: it stays at 1.0 ns (floor plus the routing loss),
and the ECO margin, now timed as sign-off times, is 0.65 ns (floor plus
0.05 ns). Release 2.0's own layout keeps the scan_in links at +0.864 ns or
more with these settings (run 045).

Not done: the helper still picks one reference register for both corners of
a session where sign-off picks one a corner; the shared pick is the 0.04 ns
that run 037 gave it at most.
