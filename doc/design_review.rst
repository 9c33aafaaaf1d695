=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and
got only the requirements and the plan. Each row below is a fault that they
showed with a concrete case, the fix that the specification now carries, and
the test or run that covers it. Rows C1 to C6 come from a second reading of
the plan and are entered the same way. The state column says what the last
recorded run showed (see ``runs/``). "Open" means that the covering test or
run has not passed yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 30 25 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - The feedback of a forward sample reaches rx about 14 samples later, so
       a near window at lags 0 to 15 sees only its last two taps and adapts on
       the carrier's own correlation.
     - high
     - The near reference is u(n - N0 - k), with N0 the design's own loop
       latency, and the near shift register is N0 entries deeper. F is at
       least N0 + 16.
     - bench run ``echo_near`` (DAC looped to ADC through echoes at lags N0
       to N0 + 15, depth checked against the model)
     - passed, run 003
   * - R2
     - With 40 taps and 16 updates a frame, a round-robin update drifts, writes
       taps before the MAC reads them and needs 21 reads from one SRAM.
     - high
     - Each updated tap is written at a fixed slot after its filter read, with
       references at a fixed lag. The set of taps rotates between the filters
       by frame.
     - bench runs bit-exact against the model at FAR_TAPS = 16, and the
       variant runs at 8 and 24 (``make bench-far-taps``); assertion in the
       coefficient bank that no tap is written before its read in a frame
     - passed, run 003 and ``make bench-far-taps``
   * - R3
     - At FAR_TAPS = 24 with taps 16 to 23 in lane 1, words 16 apart share
       their parity, so slots 0 to 7 need two reads from one SRAM.
     - medium
     - Lane 0 takes the words of SRAM A and lane 1 those of SRAM B, so every
       slot reads one word from each.
     - assertion in the delay line (one read per SRAM per cycle), the variant
       bench at FAR_TAPS = 24, synthesis at 24
     - passed, run 003, ``make bench-far-taps``, run 001
   * - R4
     - The forward word moves between the two streams with the parity of D,
       and the far words with the parity of D + F, so the partition cannot
       tell which stream carries which word.
     - medium
     - The delay line gives the partition the frame's parities on
       ``ref_parity``.
     - bench runs ``limits`` and ``settings_midtraffic`` with odd and even D
       and F, bit-exact against the model
     - passed, run 003
   * - R5
     - A status snapshot loaded on apply shows a refused setting as accepted,
       a capture right after an update races the load, and a back-to-back
       update inside the round trip is lost unseen.
     - medium
     - Busy is read live. Status is carried into clk_ring bit by bit and is
       always current (see C6). The refused bit of a range check is loaded
       with the acknowledge. An update while busy is refused and flagged (see
       C3).
     - bench run ``ring`` (refused setting then capture, back-to-back updates
       at the minimum spacing, capture straight after an update)
     - passed, run 003
   * - R6
     - After a reset, a read of a word that was never written gives X, which
       the LMS spreads to every coefficient, and after a reset in mid-traffic
       the DAC replays old samples.
     - high
     - The delay line counts the samples written since the reset, saturating
       at 1,024, and a read of an older word returns zero in its read
       register. The model does the same.
     - bench run ``resets`` (reset in mid-traffic), gate-level runs from
       random start states with no X at the DAC
     - passed, run 003; gate level at both levels, runs 011 and 022
   * - R7
     - A ring reset after an even number of updates leaves the request toggle
       unchanged, a functional reset reloads a refused D, and the reload
       copies clk_ring registers without a synchronizer.
     - high
     - The whole settings path is reset by the ring reset, synchronized into
       clk_ring and clk_bb. A functional reset leaves the settings alone. Ring
       reset defaults go through the same handshake.
     - bench run ``resets`` (each reset alone in mid-traffic and during a
       transfer), crossings check in sign-off
     - passed, run 003; crossings at both levels, runs 011 and 022
   * - R8
     - Rounding a residual of +32,767 to 10 bits gives 512, which wraps to
       -512, so the LMS steps the wrong way on its largest errors.
     - medium
     - Round and saturate to -511 to +511, in the RTL and in the model.
     - bench run ``overload`` against the model, model self-test
     - passed, run 003
   * - R9
     - A clk_mac stage of 5.5 ns ending on a clk_bb register, with 1.0 ns
       uncertainty and derate on two trees, fails by 0.41 ns. A clk_bb port
       driven from a clk_mac register fails by 9.1 ns at the partition.
     - medium
     - Steps between ratios carry at most 3 ns of logic. Every clk_bb port is
       clk_bb register to clk_bb register. Divided leaves arrive 0 to 0.5 ns
       after clk_mac, with hold delay budgeted.
     - placed timing at the slow corner from the first trial netlist, flat
       timing and the related-clock spread report at both corners
     - placed timing passed, run 002; spread passed, runs 021 and 031; flat
       hold missed in run 021 (-0.028 ns), passed with the partition clock
       windows, runs 030 and 031
   * - R10
     - Built as single-stage FIRs, the 16 filters of the chains need about
       96,000 cells against 15,000.
     - medium
     - Three cascaded half-band stages a chain, folded shift-and-add
       coefficients and shared adders, about 2,500 cells a path.
     - cell count per unit at the first synthesis, in the runs table
     - missed (34,409 cells), run 001; the chains are bound by about 2,000
       registers of filter history a path, so the specification's plan is
       now 35,000 cells for the top (Cell counts)
   * - R11
     - A change of F while the reads for slots 0 to 2 were issued in the
       previous frame mixes two windows in one sample.
     - low
     - New settings govern every read issued for the first frame after the
       apply.
     - bench run ``settings_midtraffic`` against the model
     - passed, run 003
   * - R12
     - ADC inputs appear to fail hold at the fast corner by 1.2 ns with a
       1.0 ns minimum input delay against an ideal port clock.
     - not a fault
     - None. Port budgets count from the mean clock arrival at the port
       registers, so the outside launch moves with the tree.
     - port hold in the sign-off timing at the fast corner
     - passed, runs 022 and 031

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 30 25 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - C1
     - The converters cannot know the phase of clk_conv. A reset released one
       clk_mac cycle later moves clk_conv by 8.14 ns against the converter
       clock, and a DAC sampling on its own clock can take corrupt data while
       sign-off, which times against the internal clk_conv, stays clean.
     - high
     - clk_conv is forwarded to the converters on ``clk_adc`` (west) and
       ``clk_dac`` (east). The port budgets and the testbench refer to these
       outputs.
     - every bench run clocks its converter models from the forwarded clocks;
       port timing against the forwarded clocks in sign-off
     - passed, runs 003, 022 and 031
   * - C2
     - A functional reset that clears the divider 0.3 ns after a clk_bb edge
       cuts the high pulse to 0.3 ns, so some branches load ``ring_apply``
       and others miss it.
     - high
     - The dividers are cleared synchronously and stop only once clk_conv and
       clk_bb are both low, so no pulse is shorter than one clk_mac period.
     - bench run ``resets`` (functional reset at every slot, pulse widths of
       the forwarded clocks, equal settings in all paths afterwards)
     - passed, run 003
   * - C3
     - An update held while busy lives only in the shift registers, so the
       host's next capture and shift replace it with status bytes, which are
       then applied to all four paths.
     - high
     - An update that arrives while busy is refused, leaves the update
       registers unchanged and sets a sticky refused-while-busy bit. The host
       repeats it.
     - bench run ``ring`` (update during a functional reset, capture and shift
       while busy)
     - passed, run 003
   * - C4
     - Without leakage, rounding noise drives the weakly excited part of the
       coefficients to saturation within minutes in the field, which a 10 ms
       simulation cannot show.
     - medium
     - A leak setting per filter pulls each updated tap one LSB toward zero in
       every 2^L-th rotation. It is in the specification and the model.
     - bench run ``leakage`` (coefficients grown with leakage off decay once
       it is on, and the rotation count past 4,096), model self-test
     - passed, run 003 and later
   * - C5
     - A ring reset clears the functional shadows at once, so a far window
       changes in the middle of a sample, close to a clk_mac edge at the read
       address registers.
     - medium
     - The shadows are cleared directly only while the functional reset is
       also asserted. A ring reset alone loads the defaults with
       ``ring_apply`` at a frame boundary.
     - bench run ``resets`` (ring reset alone in mid-traffic, against the
       model)
     - passed, run 003; paths compared with each other, not with the model
   * - C6
     - The status snapshot is loaded only after an apply, so a fault that
       appears an hour after configuration never shows in a capture.
     - medium
     - Status bits are sticky and each is synchronized into clk_ring on its
       own, so a capture returns current status without an update.
     - bench run ``ring`` (valid gap after configuration, seen at the next
       capture)
     - passed, run 003

Capture mode review
===================

The scan capture mode of release 1.1 was read the same way before its
layout work.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 30 25 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R13
     - clk_ring hold in capture was sized against the wrong clock. The ring
       exchanges only with clk_bb registers, and the 1.0 shift windows taken
       in pairs let clk_ring lead clk_bb by 0.50 ns or trail it by 0.55 ns at
       the pins, before any difference between the trees inside the
       partition.
     - medium
     - The clk_test branch of the clk_conv, clk_bb and clk_ring root
       multiplexers is delayed (three buffers) so that the test modes keep
       the functional order, and the test windows move to -0.15 to +0.25 ns
       for both pins. The partition repairs every mode at both ends of its
       windows, and clk_ring leaves are held within 0.25 ns of the clk_bb
       leaves at both levels. The second pass of run 037 took the delay
       and the common test windows out again (R16, R18): the clk_ring pins
       are held to the clk_bb pins, and the top's clk_ring leaves are
       balanced on the registers that exchange data with clk_bb.
     - capture timing of the 1.0 databases (run 033), then sign-off, flat
       timing and clock spread in capture at both corners
     - passed, run 038 (capture passes sign-off, flat timing and clock spread at both corners; top clk_ring leaves 0.077 / 0.129 ns from their clk_bb partners, partitions 0.197 ns at most)
   * - R14
     - scan_en was timed in no sign-off mode. func and shift hold it by case
       analysis, so its tree to every scan flop and clock-gate test enable
       was never a timed path.
     - medium
     - scan_en is free in the capture constraints with an input delay on
       clk_test, so its tree is timed to both edges at both levels. The
       tester changes scan_en only in a cycle without a clock pulse.
     - sign-off of the capture mode at both levels; the flat timing check
       counts the scan_en endpoints (20,799 timed in run 033, 16 failing
       setup into the ring's falling-edge registers)
     - passed, run 035 (sign-off in capture at both levels; 20,799 scan_en endpoints timed flat)
   * - R15
     - The capture section's functional budget and slack rule could not be
       met as written. It said that func lets clk_bb lead by 0.10 ns, which
       the specification's clocking table gives differently, and "no func
       slack is given away" cannot hold for any hold buffer.
     - low
     - The section cites the specification's functional window. The rule is
       a margin: the worst func setup slack at the slow corner falls by at
       most 0.05 ns at either level from release 1.0, and every repaired path
       keeps positive setup slack in every mode and corner.
     - func setup before and after in the closing run's record
     - passed, run 035 (func setup +1.870 and +0.871 ns against +1.764 and +0.647 ns)

Review of the capture measurements
==================================

The first layout of the capture mode (runs 033 to 035) was read again
against its measurements before the second pass.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 30 25 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R16
     - The preferred delay on the clk_test branch cost the skew target of
       clk_test. The 1.0 layouts in capture, with no delay, held at every
       crossing (flat +0.075 ns fast) with clk_test skew 0.647 ns; with
       three buffers the skew was 1.038 ns slow against 0.8, since clk_bb
       trails clk_mac by 0.37 ns in test while the SRAM read clocks lead by
       0.5 ns.
     - medium
     - The delay is a parameter of the top's tree step, the smallest that
       meets capture hold at the crossings and the skew: none. The SRAM
       read-clock lead is 0.4 ns, set from the read paths' setup slack.
     - clock-spread check and flat timing in all three modes at both
       corners on the chosen layout, and the closing run of release 1.1
     - passed, run 038 (no test-branch buffer; clk_test skew 0.670 / 0.422 ns, flat capture hold +0.099 ns)
   * - R17
     - The ring-leaf miss and the worst capture hold are not caused by the
       root delay. The buffers delay clk_bb and clk_ring alike; the top's
       clk_ring leaves 0.337 ns ahead of their clk_bb partners come from the
       steering and its estimate, and the worst capture hold (+0.011 ns
       flat) is the SRAM A write-port path, +0.024 ns in func too.
     - medium
     - The ring leaves are balanced at the tree step on the registers that
       exchange data, as the check judges them, leaf buffer by leaf buffer.
       The write-port hold was missed because the flow's extraction took a
       tenth of the LEF's cut resistance (run 037); every stage now takes the
       LEF's, so the ECO stage repairs what sign-off sees, in all three modes.
     - clock-spread check on the routed top; top hold in sign-off
     - passed, run 038 (top clk_ring leaves 0.077 / 0.129 ns; top hold +0.103 ns in sign-off, SRAM A write data +0.237 ns in all three modes)
   * - R18
     - Fixed pin aims and corner-independent test windows fit only the
       three-buffer order. With no delay, clk_bb reaches the pins about
       0.3 ns (slow) and 0.12 ns (fast) earlier than in func, outside the
       -0.15 ns end, while clk_ring pins aimed after clk_mac stay put.
     - high
     - In the test modes each clk_ring pin is aimed at its instance's clk_bb
       pin; the shift and capture windows are given per corner in the
       specification, the clk_ring window relative to the clk_bb pin, and
       the partition repairs their union in all three modes.
     - clock-spread check, all three pins per instance and corner in shift
       and capture, on the routed top
     - passed, run 038 (all 40 pin figures inside; least room u_canceller2's clk_ring pin, +0.189 ns against +0.20 ns slow)
   * - R19
     - The count of attempts and the routing gate would let the skew target
       go. The three-buffer build made the skew miss rather than attempting
       it, and a gate at the tree step judges an estimate that routing moved
       by 0.3 ns.
     - high
     - No attempt was counted before run 037. Every attempt is judged on the
       routed level by sign-off's timing group, flat timing and the
       clock-spread check, failed ones too; the zero-delay build is one.
     - run 037 (four attempts with routed figures)
     - passed, run 037
   * - R20
     - Shortening the clk_bb lateness at the roots breaks the partition's
       functional window: a 0.24 ns change at the clk_bb root moves all four
       clk_bb pins outside the -0.10 ns end.
     - medium
     - The clk_bb roots were not shortened. Run 037 found that the lateness
       cannot reach the skew target anyway (all top clk_bb leaves lie past
       it, and clk_conv sets 0.893 ns); the skew is met by the test branch
       and the read-clock lead, and the pin taps stay in the func window.
     - clock-spread check in func at both corners
     - passed, run 038 (func clk_bb pins -0.041 to +0.057 ns slow, -0.028 to +0.043 ns fast)

Metal-only change review
========================

The plan of release 1.2, the metal-only change eco1 on the layouts of
release 1.1, was read the same way before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 30 25 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R21
     - The frozen check's exception list can only fail. The patch uses
       spares, and no cell moves or is added, so base_layers reports nothing
       and the layer items report nets, not instances. An exception naming
       the spares then matches no change, which the check fails, and the
       table has one reason, not one per instance.
     - high
     - The ECO configurations have no exception list. Their goals hold
       cells_added, cells_removed, cells_moved and cells_resized at zero, and
       the spares used are named in the run record and the integration
       notes.
     - frozen check and goals in the whole sign-off of both ECO
       configurations
     - passed, run 041 (frozen 11 of 11 and 13 of 13 items, no exception list; cell goals 0)
   * - R22
     - Holding the supply metals holds Metal1, which every spare connection
       changes. The rails are on Metal1 and the spares' outputs were open, so
       each spare used gets a new Via1 on its Metal1 pin, and a held Metal1
       reports it.
     - high
     - Metal1 and Via1 are among the changed layers. The partition holds
       Via4 and every layer above, since a touched net loses a Metal4 branch;
       the top holds Via3 and every layer above, since its touched nets are
       kept to Metal2 and Metal3.
     - frozen check at both levels; the changed-layer counts of the DEF and
       the GDS XOR in the run record
     - passed, run 041 (held layers 0 changes; Metal1 to Metal4 and Via1 to Via3 changed at the partition)
   * - R23
     - The router reroutes more than the changed nets. The flow's ECO stage
       routes the whole database again and moves neighbouring wires and
       clock trunks; at the top a moved Metal5 wire breaks a held layer, and
       a moved clk_ring trunk can push u_canceller2's clk_ring pin, which has
       0.011 ns of room, out of its window.
     - high
     - The change is routed in a session of its own from the patched DEF, in
       which only the touched nets have no wire. Every other net is then
       compared with the patched DEF, and the build stops if one differs. The
       clock-spread figures are measured again on the ECO layouts.
     - held-nets comparison at both levels (and its self-test), clock-spread
       check and frozen layer items on the ECO layouts
     - passed, run 041 (19,511 and 45,448 nets held; clock spread 6 of 6, u_canceller2's clk_ring pin +0.189 ns as in 1.1)
   * - R24
     - New bench runs would break the twelve-run limit. The bench lists 11
       runs, and four new runs for the saturation cases and the revision code
       give 15, which the design check fails at both ECO levels.
     - medium
     - One new run covers the three saturation cases, and the ring run checks
       T1's revision bits.
     - design and bench checks of both ECO configurations
     - passed, run 041 (twelve runs, bench 17 of 17 at both levels)
   * - R25
     - The held frame's status was specified two ways. For a held frame whose
       near-tap update would saturate, "as if both adapt bits were clear"
       leaves near_coef_saturated clear and "status bits as in 1.1" sets it.
     - low
     - The held frame is exactly an adapt-clear frame, status included.
       residual_saturated behaves as in 1.1. The RTL gates the frame's adapt
       registers, so no capture of the frame is valid.
     - the saturation run against the model, and the model's own test
     - passed, run 041 (saturation_hold 0 of 2,880 DAC cycles off the model; fails on the 1.1 RTL)
   * - R26
     - New state could reach clock-gate enables in test mode, and the base
       configuration's allow entry for an unread test_mode would then be
       untrue.
     - low
     - The patch has no state. The adapt decision is taken at the slot-10
       load, where the saturation condition of e(t - 2) is still on the
       residual unit's nets, so test_mode stays unread and the ECO partition
       keeps the base's allow entry.
     - structure and crossings checks of the ECO partition configuration;
       capture sign-off
     - passed, run 041 (structure 7 of 7 with the base's allow entry, crossings 6 of 6, capture signed off)

Power recovery review
=====================

The plan of release 2.0, the power recovery on release 1.2's function, was
read the same way before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 30 25 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R27
     - Rotating-pointer register files for the converter streams overflow
       the top's cell limit, its channels and the die. Each tap of the 37-word
       third-stage streams becomes a 37:1 select, about 0.49 mm2 and 25,000
       to 45,000 cells over four paths, so the top's synthesis would pass
       59,000 cells against 45,000 and the north and south channels would
       reach about 97% and 115% against 70%.
     - high
     - Each stream is split by the write phase of its words into short shift
       registers behind one gate that opens once in four (or two) cycles, with
       the taps on fixed registers behind at most a 4:1 select.
     - first synthesis cell counts and floorplan check; the bench on RTL and
       netlists; the closing run
     - passed, run 048 (35,672 top cells synthesized against 45,000, channels 65.8% and 64.6% in run 045; SIGNOFF PASS at both levels)
   * - R28
     - Cutting the top's repair margin breaks the specification's functional
       setup floor. The scan_in links after the SRAM read path carry three
       delay cells each, and hold repair spends their setup down to the
       margin.
     - medium
     - The floor stays (+0.597 ns at the top, +1.714 ns at the partition),
       the margin is derived from it and the flow-to-sign-off gap, and no
       power is counted from the margin.
     - sign-off functional setup at the slow corner at both levels; margin
       derivation in run 044
     - passed, run 048 (+0.795 ns top, +2.109 ns partition; margin 1.0 ns, repair area price 20 from run 046)
   * - R29
     - A gate on the SRAM enables saves nothing. Their enables are already
       active only in the cycles that access them, the macro's view charges
       no clock power when idle, and a gate on B_CLK would only delay the read
       clock of the top's worst path.
     - low
     - Dropped; no gate on an SRAM clock.
     - power table by group (run 043)
     - passed, run 043 (SRAMs 1.6 mW, left as they are)
   * - R30
     - Clock-tree changes cannot be judged at placement, since the trees are
       a fifth of the block's power and exist only after the tree step.
     - low
     - Register and logic changes are judged at placement, tree changes on
       the tree or routed database with the workload's activity, and the
       flow's power report is checked once against sign-off's.
     - run records of each tree change with power by level and clock
     - passed, runs 043 and 046 (flow's report within 0.2% of sign-off's; the top's tree 7.67 mW in run 045 and 9.41 mW balanced in run 046)

Gated clock branches review
===========================

The revision of the plan after the first gated layouts, which balances the
top's gated branches, was read the same way before the layout changed.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 30 25 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R31
     - Balancing a gated branch only within the clock's 0.8 ns fails the
       figures with least room. A clk_bb group 0.41 ns late meets clk_bb's
       skew but puts clk_test skew near 1.08 ns, and the related pairs judged
       on tree means hardly see a late group at a crossing.
     - high
     - Each gated branch is balanced to its tree's free leaves within the
       tree step's 0.3 ns, judged in all modes at both corners and gate by
       gate, and related pairs behind gates are judged on the registers that
       exchange data.
     - gate-by-gate tables at the tree stage and on the routed top;
       clock-spread check and sign-off's clocks group; the closing run
     - passed, run 048 (gated branches within +0.216 ns of their free leaves routed; clk_test skew 0.773 ns, related spread 0.448 ns, top ring leaves 0.130 ns)
   * - R32
     - A single tree build from the clock sources puts the dividers inside
       clk_mac's tree, at leaf latency, and may copy the root multiplexers
       that carry the divided clocks' definitions.
     - medium
     - Two builds: the gated branches first, then the root multiplexers'
       trees. The single build is tried only after a trial shows the
       dividers unbuffered on the port net and no copied multiplexer.
     - tree-stage table of run 046; clock-spread insertion and related
       figures
     - passed, run 046 (two builds kept every gated tree; single build not tried)
   * - R33
     - Chain heads behind gates, and capture, where every top register is a
       port register, make the port-register window bind.
     - medium
     - Each top chain starts on a free register, capture is held by the
       balance, the port registers are read from sign-off's clocks report.
     - sign-off's clocks group in shift and capture; scan shift check
     - passed, run 048 (every chain starts on a free register; clk_test port registers 0.210 ns in shift and 0.304 ns in capture against 1.2; sign-off counts 7,795 port registers in capture, gate clock pins not among them; no group clocked free again)
   * - R34
     - The ring-leaf step loses its lever at the gates, since both ends of the
       ring's D and F pairs are gated and the step read a buffer input pin
       that a gate does not have.
     - medium
     - The step moves or delays the gate's own clock pin where a pair's
       registers sit behind a gate, and never reads a buffer pin on a gate.
     - top ring leaves against their clk_bb partners in capture at both
       corners, tree stage and routed
     - passed, run 048 (the ring head's update gate is its 20 pairs' lever, -0.026 to +0.008 ns at the tree stage; routed 0.130 ns slow, 0.076 ns fast)
   * - R35
     - The fanout split after the build can add a buffer level to a balanced
       gated branch.
     - low
     - The split runs on the gated nets before the last build and on the
       root multiplexer nets only after it.
     - gate-by-gate table at the tree stage
     - passed, run 046 (gated branches -0.10 to +0.15 ns from their free leaves at the tree stage)

Single-port configuration (release 2.1)
=======================================

The single-port configuration changed the delay line's write and the top's
floorplan, so its plan was reviewed in the same way. The figures in the
state column come from the runs named there.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 30 25 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R36
     - A write register whose capture slot follows the partition's slow
       clock-to-output and a long route leaves, at FAR_TAPS 16, D = 2,
       F = 30, frame 102, only an edge that SRAM B already reads or an edge
       at or after the forward read of the same word, which then returns the
       word 1,024 samples old. A later capture buys no time, since timing
       checks the res_data crossing from the slot-8 edge to the slot-9 edge
       whatever the slot.
     - medium
     - Capture at the slot-9 edge; write at the slot-11 edge when
       D + F + S is odd and at the slot-12 edge when it is even, with D and
       F from the slot-5 copy.
     - locked bench on the derivative's RTL and netlists
       (settings_midtraffic among its runs); the delay line's unit
       testbench with its schedule assertions at D = 2; sign-off timing of
       the res_data crossing
     - passed, run 052 (locked bench 17 of 17 and gate simulation on both
       netlists; unit testbench: no second access, every word written once,
       the forward read at D = 2 returns the word of its frame, at FAR_TAPS
       8, 16 and 24 across 272 applies; the crossing timed in func at both
       corners)
   * - R37
     - The plan's SRAM occupancy is short: the forward slot reads both
       SRAMs at every FAR_TAPS, slot 8 both from 15 taps and slot 9 from
       16, and which SRAM is free follows the parities of D + F + S and of
       F + S, not of D + F alone, so a table drawn from the plan can offer
       a write edge that SRAM B reads (D = 2, F = 31 against D = 3,
       F = 30).
     - low
     - The specification's access table is generated from a model of the
       schedule, by the parities of D + F + S and of F + S, at FAR_TAPS 8,
       16 and 24 with D = 2 apart, with the free edges per SRAM. The counts
       measured at the SRAM pins differ from the plan's at 8 and 16 taps
       (9 to 12 and 5 to 8 edges without a read per SRAM and frame, against
       10 or 11 and 6 or 7), because the low words of two read frames
       split 10 to 8 between the SRAMs; at 24 taps they agree (1 or 2), and
       the written SRAM uses all 16 edges for every even D.
     - the access table and its sweep (CI); the unit testbench at FAR_TAPS
       8, 16 and 24 across parity changes; the bench at FAR_TAPS 8 and 24 on
       the derivative
     - passed, run 052 (sweep of 1,785,544 frames with no fault; unit
       testbench counts equal to the table's; bench at FAR_TAPS 8 and 24,
       12 of 12 runs each)

RTL defects of release 2.1 before its release
=============================================

These defects were found in the RTL of release 2.1 after its closing run 052:
at the block's ports, in its reset crossings and in sign-off's gate-level
runs. Each changed the RTL, the specification or the interface, and each is
entered here with the test that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 30 25 10

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R38
     - An echo of gain 2.4 that is then removed leaves the filters' own
       estimate driving the residual into sat16 through the delay line. Every
       frame is then held, the step and leak that could change the estimate
       never act, and dac0 carries a full-scale loop until the next
       functional reset (C1 = 0x22, D = 10, F = 48).
     - high
     - A hold count (0 to 16, up on a clipped e(t - 2), down otherwise) and
       a release mode (set at 16, cleared at 0). Outside the mode a clipped
       frame is held, inside it adapts with the step of
       min(mu + 3, max(mu, 11)).
     - model tests of the echo case (window at C1 = 0x22 and 0x33, recovery
       of 30 carriers), lms_engine unit testbench with six mutants, the
       bench's saturation_hold and overload runs with their vectors
     - passed in the model, unit and bench tests (the echo case recovers in
       the window at C1 = 0x22 for 19 of 30 carriers and within 8,253
       frames for all 30, and at 0x33 and 0x44 for every carrier; bench 17
       of 17 at all three levels, runs 055 and 056); signed off at all three
       levels in run 056
   * - R39
     - A ring reset 4 to 7 clk_mac cycles after the slot-0 edge at which
       ring_apply rises lets the top's D and F shadows load at slot 4 while
       the partitions, whose apply register and update registers the reset
       clears, keep their old enables, steps and leaks for two or three
       frames.
     - high
     - ring_apply and the partitions' apply registers are cleared only by
       both resets, the update registers keep their values through a ring
       reset and load the defaults at the first clk_ring edge after the
       release, and the pending copy of D and F has no reset. An issued
       apply completes whole; an undecided handshake is abandoned.
     - ring reset test at 105 instants in both configurations with four
       mutants; reset-crossing check; the bench's ring and reset runs
     - passed (ring reset test 105 of 105 instants in both configurations,
       its four mutants caught; the bench's ring and reset runs); signed
       off at all three levels in run 056
   * - R40
     - rst_n asserted just after a clk_mac edge that starts slot 4, 8 or 12
       clears bb_cycle while that clk_bb edge still crosses the tree to the
       handshake, which only the ring reset clears, so pending can clear
       while ring_apply stays low and busy stays set for good. The same
       asynchronous signal in the dividers' next state can put a runt on
       clk_conv or clk_bb.
     - high
     - The frame counter and the dividers take rst_n only through two
       clk_mac registers without a clear (frame_reset_n); bb_cycle and
       conv_cycle have no reset; rst_mac_n is released from the same chain
       at the same edge.
     - reset-crossing check of the synthesized netlists (fails on the RTL
       of 0603404 with 46 unlisted crossings); the bench's reset runs;
       sign-off crossings
     - passed (reset-crossing check: 21, 173 and 169 listed crossings, 46
       unlisted at 0603404; sign-off crossings, runs 055 and 056)
   * - R41
     - After traffic, a legal shift with clk_mac and clk_ring held low stops
       the simulation within ten clk_test pulses on one_read_per_sram, and
       capture stops it on write_after_read.
     - low
     - The three design assertions take test_mode into their disable
       condition and restart at the first reset after a test mode.
     - test-mode assertion run in both configurations with its self-test
     - passed (6 of 6 runs, and the self-test's failures without the
       test-mode term)
   * - R42
     - The synthesized single-port top's ring run with random power-up state
       reads residual_saturated set in the cancellers' status after power-up
       (sign-off's third power-up seed, run 055). The top's release register
       can start at 0, so the partitions' resets are low from time zero, and
       a register behind a gate that opens only in its own slot keeps its
       power-up value until then.
     - medium
     - Every clock gate of the partition is also open while the reset of its
       registers is asserted, as the top's enable groups are.
     - unit testbench of the partition's power-up; gate-level runs with
       random power-up state in sign-off
     - passed: the unit testbench (85 errors on the earlier RTL), and the
       gate-level runs of all three levels, 24 of 24 each, run 056
   * - R43
     - A settings request waits for its frame boundary and rst_n stops clk_bb
       after the slot-0, 4 or 8 edge. At the first clk_bb edge after the
       reset, bb_cycle still holds its value from before the stop, so the
       handshake does not decide there: ring_apply comes a frame late, and
       busy falls a frame late. An apply stopped after its slot-8 edge
       acknowledges at the first edge after the reset.
     - medium
     - A clk_mac register, restart, marks the first divided edge after a
       functional reset, steady on both sides of every divided edge, and
       the handshake takes the phase of slot 15 from it there. Every other
       reader of conv_cycle and bb_cycle is cleared by rst_conv_n or
       rst_bb_n, which release at that edge.
     - frame reset test in both configurations at FAR_TAPS 16 and 24 with
       two mutants (55 errors in each configuration at 03f6d1d); the
       frame-phase readers check of both synthesized tops; the closing run
       of all three levels
     - passed: the frame reset test, 30 cases in each configuration (55
       errors in each at 03f6d1d), its two mutants caught; the frame-phase
       readers check on both tops (5 readers take restart, 5,036 held;
       it fails at 03f6d1d); all three levels signed off with every project
       check passing, run 060
