Run 040: the metal-only change eco1 on release 1.1's databases, and a rehearsal
================================================================================

The change was first made on the databases of run 038 (release 1.1, commit
65b1547) and judged with sign-off's logic, timing and routing groups. A clean
clone of commit 6dc9e8b then rebuilt the base in the 1.2 tree and made the
change, and, updated to 02ce3eb, ran both whole ECO sign-offs as a rehearsal
of the closing run.

The start is release 1.1's layout
---------------------------------

The clean clone of 6dc9e8b built both levels with the unchanged flow, and
its files were compared with run 038's build of 65b1547. ``final.def``,
``final.v``, the partition's LEF and its three Liberty views are identical
at both levels. The GDS files differ in 544 (partition) and 2,520 (top)
bytes, all of them the library and structure time stamps, and a per-layer
XOR of each pair (``eco/eco1/mask_xor.py``) finds no changed layer
(``layers changed: 0`` at both levels). The base's inputs are unchanged from
65b1547::

  git diff 65b1547 HEAD -- rtl tb model constraints flow design.json \
    designs/ics_canceller.json signoff/ics_canceller.toml signoff/ics_top.toml \
    signoff/*.limits.toml          (empty)

Only ``tools/layout_hooks.tcl`` gained two procedures, which the base flow
does not call.

The patch on the netlist
------------------------

The frame's adapt bits load on the edge that ends slot 10 into
``u_lms.adapt_near_frame`` and ``u_lms.adapt_far_frame``, through the muxes
``u_lms._2498_`` (pin A0, net ``_563_``) and ``u_lms._2499_`` (pin A1, net
``_564_``), which carry the shadow registers' outputs ``u_ring._019_`` and
``u_ring._020_`` inverted once more. The residual register's saturation
condition is the cone of ``u_residual.residual_saturated``'s D input:
``u_residual._0035_`` (a21oi ``_1243_``, real part) and ``u_residual._1141_``
(a21oi ``_2117_``, imaginary part), each a function of ``shifted_re`` or
``shifted_im`` bits 15 to 23 alone. Those registers load only when slot is 3,
so both nets still hold the condition of e(t - 2) at the slot-10 load, and
the patch needs no register:

=============  ======  ==================================  =====================
spare          kind    function                            nearest cell it joins
=============  ======  ==================================  =====================
``spare33_1``  nor2    clipped_n = !(real | imaginary)     40 um, ``_2117_``
``spare31_2``  inv_2   clipped                             18 um, ``_2498_``
``spare31_1``  nor2    near adapt held, to ``_2498_`` A0   16 um, ``_2498_``
``spare30_1``  nor2    far adapt held, to ``_2499_`` A1    120 um, ``_2499_``
``spare55_0``  nand2   top: T1 bit 4 next value            80 um, ``_059_``
=============  ======  ==================================  =====================

Each is the nearest free spare of its kind to the cells that it joins
(Manhattan distance between cell centres). At the top,
T1 bit 4 is ``u_ring_tail.segment[12]``, whose D input was
``_047_ = inv(_046_)`` with the capture value 0; ``nand2(_046_, _001_)``, with
``_001_ = !capture_q``, gives capture_q | old. The inverter ``_105_`` keeps no
load. Sign-off's equivalence check proves each ECO netlist against the
patched RTL's synthesized one (partition 5 of 5, top 6 of 6 items).

Routing the touched nets alone
------------------------------

The first session wires the spares on the 1.1 ``final.odb`` and removes the
wiring of every net whose pins changed: 13 nets at the partition (4 new, the
spares' 3 tie nets, the 4 nets that gain a load and the 2 that lose one) and
5 at the top. It writes ``patch.def``. The second session reads that DEF,
routes globally and in detail, and writes the ECO layout. Global routing had
only the touched nets to route (13 and 4 nets), and the detailed router left
0 markers and 0 wiring faults in under two seconds. The comparison of every
untouched net with ``patch.def`` then reads::

  PASS held nets: 19511 nets held unchanged, 13 touched nets routed
  PASS held nets: 45448 nets held unchanged, 5 touched nets routed

Attempts at the top that were rejected:

- Detailed routing limited to Metal3 by ``-top_routing_layer``: the router
  routed anew the 6,306 nets that had wire above Metal3 and ended with
  23,190 markers and 744 wiring faults. Global routing limited to Metal3 stops
  at once (GRT-0029), since the partitions' pins lie on Metal4.
- The level's layers, with no global capacity above Metal3: the guides stayed
  on Metal2 and Metal3, but the detailed router took three of the nets up to
  Metal4 for their vertical runs (4 wires and 8 Via3 cuts).
- Kept: the level's layers, and the touched nets held to Metal2 and Metal3
  by the router's per-net layer range (the hook ``layout_net_layers``).

At the partition the removed wiring of ``_563_`` and three other nets already
held Metal4 wire, so Metal4 and Via3 change there in any case, and the
touched nets may use Metal2 to Metal4.

Masks
-----

From ``make eco1-masks`` (``eco/eco1/mask_changes.py`` on the DEFs, and the
GDS XOR):

===========  ===============================  =================================
layer        partition: shapes removed/added  top's own wiring: removed/added
===========  ===============================  =================================
Via1         10 / 14                          5 / 5
Metal2       26 / 28                          9 / 23
Via2         12 / 22                          3 / 16
Metal3       24 / 64                          2 / 11
Via3         6 / 17                           none
Metal4       4 / 10                           none
===========  ===============================  =================================

The GDS XOR of the partition changes Metal2, Via1, Via2, Metal3, Via3 and
Metal4 (236, 14, 34, 174, 23 and 33 polygons). Metal1 shows no difference in
the merged mask, because every new Via1 lands inside a cell's Metal1 pin; the
drawn Metal1 enclosures of those vias are new shapes, so Metal1 is counted
among the changed masks. The top's GDS, which holds the four ECO partitions,
changes the same six layers (1,006 Metal2 polygons, 4 times the partition's
and the top's own). Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2
are unchanged at both levels.

Sign-off
--------

On run 038's databases, ``--only frozen,goals,equiv,structure,crossings,
slack,clocks,routing``: every group passed but goals, which missed the locked
figures that only a whole run measures (die area, bench figures). The cell
goals read 0 added, 0 removed, 0 moved, 0 resized at both levels, with 13 and
5 nets rerouted. Frozen passed 11 of 11 items (partition) and 13 of 13
(top). Functional setup at the slow corner: +2.1275 ns partition (1.1
+2.127), +0.8957 ns top (1.1 +0.896). Worst hold +0.0867 ns and +0.1026 ns.

The rehearsal's whole partition sign-off gave ``SIGNOFF FAIL`` on its first
pass for the record item alone (no row in ``runs/signoff.csv`` for the new
configuration), then ``SIGNOFF PASS ics_canceller_eco1: 28 passed`` with
``--record``. The top's whole run passed every group through mutants and was
stopped before its DRC, because the closing run 041 had started its own
sign-off and one whole sign-off runs at a time. The same rehearsal's first
pass found that flat timing and clock spread fell back to a SPEF that the ECO
layout did not have while the top was not yet signed off; the routing session
now writes one (02ce3eb).

Mutants in the rehearsal, with the saturation run of that commit: partition
27 of 30 and 18 of 20, top 28 of 30 and 18 of 20. The top's survivor 26 (the
error operand's +511 clip stuck at 0) and the partition's 13 (the positive
coefficient bound) were new; the saturation case then gained an unclipped
full-scale residual in adapting frames and a negative coefficient saturation
(7cd1767), which catches both (29 of 30 and 18 of 20 at the top, 28 of 30 and
18 of 20 at the partition, function groups alone).

Changed paths
-------------

Router timing, extracted, one mode and corner a session
(``eco/eco1/changed_paths.tcl``; before / after in ns, from
``make eco1-changed-paths``). The new paths into the adapt registers start
at ``shifted_im[17]`` and ``shifted_re[15]``; the nets that gained a load lose
at most 0.69 ns of setup against more than 5 ns of slack:

=============================  =====  ================  ================
net                            check  func slow         func fast
=============================  =====  ================  ================
``u_residual._0035_``          setup  5.693 / 5.078     6.975 / 6.707
``u_residual._1141_``          setup  5.723 / 5.030     6.978 / 6.681
``eco1_near_adapt_held``       setup  new / 5.032       new / 6.682
``eco1_near_adapt_held``       hold   new / 1.681       new / 0.682
``eco1_far_adapt_held``        hold   new / 1.683       new / 0.683
``u_ring_tail._046_`` (top)    setup  47.110 / 47.039   47.917 / 47.887
``eco1_metal_revision_0``      hold   new / 0.627       new / 0.231
=============================  =====  ================  ================

The full tables, every touched net in func, shift and capture at both
corners, are in run 041.
