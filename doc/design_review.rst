=============
Design review
=============

Before design work began, the plan was given with the requirements, and
nothing else, to reviewers who had no part in it. They worked concrete cases
through it step by step and reported only faults that they could show. A
second review of the fixed plan did the same (S1 to S6). The protocol models,
run on the fixed plan before the RTL, found the faults M1 to M4, and the
saturation run of the testbench on the RTL found V1, reading the emit buffer's read priority found V2, and the placed timing of run 5 found V3.
After runs 6 and 7 the clock structure was revised, and the revision was
given with the requirements to one reviewer, who found C1 to C4. The tree
builds that followed changed the structure again (no port buffer on the
``core_clk`` and ``mac_clk`` pins, one unrepeated trunk, a three-level H-tree,
and gates cloned per group of up to 16 registers driving them directly), and
that change was given with the requirements and the plan to one reviewer, who
found D1 to D6. Run 11 changed it once more (the trunk, H-tree and tap nets held
to M6 and M7 with the wide rule on those layers only, register groups also split
by span, and delay cells on the ``cfg_clk`` mux's scan input for shift mode), and
that change was given with the requirements and the plan to one reviewer, who
found E1 to E3. Run 12 changed it again (delay cells on the ``mac_clk`` mux's scan
input, the M6 and M7 rule at the minimum width with double spacing, hold mended in
shift mode at global routing and after routing), and that change was given with the
requirements and the plan to one reviewer, who found F1 to F6. Run 13 changed it once
more (a buffer at every level of the H-tree, and the ECO's rerouting of the nets in the
router's last markers), and that change was given with the requirements and the plan to
one reviewer, who found G1 to G7. Release 1.1 replaced the H-tree with three buffered
levels below each trunk (root buffers at the distribution point, branch drivers and
taps, in SLVT, with SLVT gate clones), routed the trunks and root nets first on M6 and
M7, and measured ``scan_clk`` over the chain registers. That change was given with the
requirements and the plan to one reviewer, who found H1 to H9. Run 16 gave the
``mac_clk`` entries beside its mux a distribution of their own from the trunk's start and
set the ``mac_clk`` shift balance on its late registers, and that change was given with
the requirements and the plan to one reviewer, who found I1 to I4. Each finding below has
been fixed in the specification unless it is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A context holds d0 to d4 when an out-of-sequence segment, a byte-limit
       close or a rebind arrives. Its descriptor is written into bank 0,
       row 2c, one cycle before the close reads that row, so the packet
       carries the new descriptor in lane 0 and d0 is lost.
     - serious
     - Descriptors are written one slot late (cycle 4). The closing
       segment's own descriptor goes straight into its emit entry (ordering
       rule 1).
     - ``ordering``, ``random``. Pipeline model, ``BUG_SAME_SLOT_APPEND`` and
       ``BUG_ROW1_PRIORITY``.
   * - R2
     - A rebind with an open aggregate writes the new flow's template before
       its own close reads the old one, so the old aggregate leaves under the
       new flow's addresses. The single-port template macro also sees a read
       and a write in one cycle.
     - serious
     - The rewriter owns the template port and serves reads and writes in
       decision order. A template write travels as an emit entry (rule 2).
     - ``ordering``, ``stalls``. Message model, ``BUG_TEMPLATE_AT_DECISION``.
       Pipeline model (rule 2).
   * - R3
     - A FIN on an open context needs a close and a pass-through entry but is
       decided with one entry free. With two of three entries held and
       ``m_axis_tready`` low, the aggregate or the FIN is lost.
     - serious
     - Close first, then the segment in the next slot. Every operation pushes
       at most one entry.
     - ``stalls``. Both models (no push into a full emit buffer).
   * - R4
     - With three emit entries uncoalesced traffic takes four cycles a packet,
       not three, and a fourth queued PSH close reaches its first beat after
       16 cycles.
     - serious
     - Five entries (six after V1), and ordering rule 5.
     - ``saturation``, ``latency``
   * - R5
     - The template is taken from the binding segment, usually the SYN, so
       every aggregate carries the SYN's flags, options and data offset. A SYN
       with the new-flow flag also matches two actions.
     - serious
     - A template-valid bit per context. The template is written from the
       first coalescable segment that opens an aggregate after binding.
       Actions have a stated precedence.
     - ``ordering``, ``saturation`` (rebinding traffic). Message model.
   * - R6
     - Coalescing is disabled while an aggregate is open, and the next
       segment of that flow passes through ahead of the aggregate.
     - serious
     - A segment that will pass through closes its context's open aggregate
       first.
     - ``ordering``
   * - R7
     - A CE-marked segment joins an aggregate, and since the rewriter keeps the
       template's traffic class, the mark is lost.
     - serious
     - CE-marked segments are not coalescable. The tuple tag covers every
       field that the rewriter keeps, traffic class and TTL included.
     - ``ordering``
   * - R8
     - A segment limit of 0 or 17 to 31, or a limit lowered during an
       aggregate under an equality compare, lets a 17th descriptor spill into
       context c+1's list. A limit of 1 never closes.
     - serious
     - The register holds 1 to 16 and is compared with at least. A segment
       that would open and close at once passes through.
     - ``limits``. Message model (no append past the segment limit).
   * - R9
     - With the byte limit at 65,535 on the payload alone, 65,516 payload
       bytes and 52 header bytes wrap the IPv4 total length.
     - serious
     - The byte limit bounds the IP length, headers included.
     - ``limits``
   * - R10
     - In a joint core and register reset ``cfg_clk`` is stopped, so the
       register values, which need synchronous reset edges, are still stale
       when the core starts.
     - serious
     - On release the divider starts first and the core six cycles later
       (DIVIDER_LEAD), so that a register reset gets three ``cfg_clk`` edges
       before the core works. ``cfg_rst_n`` falls no later than
       ``core_rst_n`` rises.
     - ``reset_joint``, four-state reset simulation
   * - R11
     - A mac reset entering the FIFO read side asynchronously, or a core reset
       entering ``s_axis_tready``, can leave a valid bit and a clock-gate enable
       in disagreement, or make the MAC's handshake metastable.
     - serious
     - A reset asserts asynchronously only in its own synchronizers and enters
       every other domain through that domain's synchronizer.
     - ``reset_joint``, ``reset_mac``, ``reset_core``, clock-domain crossing
       check
   * - R12
     - The FIFO is reset with one clock stopped, the two sides disagree on
       empty, and stale headers are popped or entries overwritten.
     - serious
     - Both clocks run for the whole minimum length, and the pointer
       synchronizers are reset with their side.
     - ``reset_joint``, ``reset_mac``
   * - R13
     - The age check is not sticky and the stamp wraps, so under saturated
       ingress an aggregate can stay open for ever, and a stale age flush can
       close a fresh aggregate.
     - moderate
     - A sticky expired bit. A picked flush is dropped when a decision opens
       or closes its context before it is issued, and every open and close
       clears both bits.
     - ``limits``, ``workload``. Message model, ``BUG_NO_STALE_CHECK``.
   * - R14
     - A flush command written while the previous one waits is lost, and a
       flush of all contexts may never finish under load.
     - moderate
     - A pending bit per context. Flush all marks the contexts open when it
       is taken. A flush takes a slot after waiting eight.
     - ``limits``. Message model (a flush closes only a due aggregate).
   * - R15
     - A core reset cuts an AXI4-Lite write, and later data is paired with the
       earlier address.
     - moderate
     - A core reset clears the channel state and keeps the register values.
     - ``reset_core``
   * - R16
     - The dropped-transfer count is made on ``mac_clk`` and has no crossing.
     - moderate
     - It crosses as a Gray-coded value, and a reset's clear follows a hold
       flag that crosses beside it, so its many bits are never sampled.
     - ``errors``, ``reset_mac``
   * - R17
     - ``scan_mode`` changed with clocks running cuts clock pulses, and shift
       leaves emit entries valid.
     - moderate
     - ``scan_mode`` changes only with resets asserted and clocks stopped, the
       block is reset after shift, and ``scan_en`` is gated with ``scan_mode``.
     - scan shift simulation, integration notes
   * - R18
     - The kit's register file model is single-port with pins unlike its LEF,
       and the fakeram models drive unknown read data when not enabled.
     - moderate
     - An own two-port model that returns unknown data for a read of the row
       being written. Read data is captured in the cycle after the read.
     - ``saturation``, every run on the netlists, mutants. Pipeline model,
       ``BUG_NO_BYPASS``.
   * - R19
     - Templates 84 um tall do not fit above a 42 um bank row in the band
       under the notch, and side by side there they leave no width for the
       rewriter.
     - moderate
     - The templates stand beside the bank row's left end and reach into the
       upper arm, pins east.
     - placed run, congestion map
   * - R20
     - The size estimate leaves out the larger emit buffer (about 2,400
       flops), so the outline is drawn for too little cell area.
     - moderate
     - Estimate raised and the outline derived from it. Both are corrected
       from the first synthesis.
     - first synthesis count
   * - R21
     - A 54-byte header gives a second header beat with ``tkeep`` all zero,
       which some AXI4-Stream infrastructure drops.
     - minor
     - None to the design. The interface states that the beat is always sent.
     - ``ordering``
   * - R22
     - With the divider balanced as a ``core_clk`` sink, ``cfg_clk`` cannot
       meet 420 ps, since the divider flop alone (82 ps at SS) exceeds the
       70 ps between the two limits.
     - serious
     - The divider is clocked from a dedicated tap ahead of the core tree,
       exempt from balancing, which leaves about 185 ps for the ``cfg_clk``
       tree.
     - insertion-delay script, clock tree run
   * - R23
     - A stock tree fed from pins on the left edge missed both the 350 ps
       insertion and the 80 ps skew limit for ``core_clk`` in a trial on this
       floorplan during the review.
     - serious
     - Trunks on M6 and M7 to scan muxes at each domain's sink centroid, SRAM
       clock pins on the register tree, clock pins low on the left edge.
     - skew and insertion-delay scripts, clock tree run
   * - R24
     - The bypass loop closes only with LVT cells and adders mapped for speed,
       and the plan named no cell mix.
     - moderate
     - LVT main threshold, SLVT by swap within 25% of cells, adders mapped
       for speed.
     - placed timing at SS, SLVT script
   * - R25
     - The rewriter and emit buffer above the banks need 78% local density,
       and the cut below the notch carries 1,500 to 1,700 signals.
     - moderate
     - Emit buffer under the notch beside banks 4 to 7, FIFO read mux on the
       P0 side of the cut.
     - first global route
   * - R26
     - The FIFO pointer round trip is six to seven ``mac_clk`` cycles, and a
       registered ``s_axis_tready`` loses up to 11% of line rate.
     - moderate
     - ``s_axis_tready`` is decoded from pointer flops without a further
       register, and beat 0 waits in the assembly register while the FIFO is
       full.
     - ``workload``
   * - R27
     - The latency budget leaves out the emit entry step and the egress
       register, so a forced flush takes 11 to 12 cycles, not 10.
     - moderate
     - Rewriter depth bounded and the condition stated (``m_axis_tready``
       high, rule 5). Tightened further by S5.
     - ``latency``
   * - R28
     - ``place_pins`` with side constraints crashes on the L-shaped die in
       OpenROAD 26Q2.
     - moderate
     - Pins are placed one by one with ``place_pin``.
     - floorplan stage in CI
   * - R29
     - The rewriter cannot carry 768-bit rows through its stages in 1,500
       flops, and the hold cell and dont-use changes are unnamed.
     - minor
     - Estimate raised. The flow names the hold cell and lifts the dont-use
       entries for it, the scan flops and the ICG cells.
     - first synthesis count, hold-buffer area script
   * - S1
     - Context 5 holds an aggregate and template of flow A when steering
       rebinds it to B, and B's only flagged header is lost to a mac reset or
       a dropped transfer. One time in 1,024 B's next segment has A's tag, so
       B's payload leaves under A's addresses with a valid checksum.
     - serious
     - The first FIFO entry after a mac reset or a dropped transfer carries a
       resync mark, on which every context treats its next segment as a new
       flow.
     - ``errors``, ``reset_mac``. Message model, ``BUG_NO_RESYNC_MARK``.
   * - S2
     - Reset assertion reaches synchronous logic and the divider
       asynchronously, so a core reset near a ``core_clk`` edge can put a
       runt pulse on ``cfg_clk`` and corrupt register values that it must
       keep. Static timing and RTL simulation both miss it.
     - serious
     - Every reset synchronizer has two plain stages after its
       asynchronously set pair, and the minimum lengths include them.
     - ``reset_core``, ``reset_joint``, clock-domain crossing check
   * - S3
     - With more flows than contexts every segment brings the new-flow flag
       to a context with a one-segment aggregate, and close first followed by
       an open with a template write takes four cycles a segment, not three.
     - serious
     - A rebinding segment passes through and leaves the template invalid,
       and the next coalescable segment opens the aggregate. The rate
       measurement includes rebinding traffic.
     - ``saturation``
   * - S4
     - At ``core_rst_n`` release the AXI4-Lite outputs open before the register
       block is clocked in reset, so a write can be accepted and then dropped,
       and the master waits for ``bvalid`` for ever.
     - serious
     - The ready and valid outputs are ANDed with an enable set one
       ``cfg_clk`` cycle after the register domain's reset releases.
     - ``reset_core``, ``reset_joint``
   * - S5
     - Two flows interleave at segment limit 16. With an unloaded latency of
       11 cycles, rule 5 holds the segment after each close for one slot, and
       coalescing takes about 2,125 cycles per 1,000 segments, not 2,000.
     - serious
     - Unloaded latency at most 10 cycles, and rule 5 holds only a segment
       whose context has an open aggregate. Spreading segment-limit closes
       across contexts is not adopted, because it changes the aggregate sizes
       that the host sees. Three or more closes in consecutive slots therefore
       remain bound by the egress, a stated limitation. Open.
     - ``saturation``, ``latency``
   * - S6
     - The master shares only ``core_rst_n``. ``cfg_rst_n`` alone, with a read
       accepted, clears the block's channel state, and the master waits for
       ``rvalid`` for ever (a write likewise for ``bvalid``).
     - serious
     - The NIC's AXI4-Lite master is reset by ``cfg_rst_n`` as well as
       ``core_rst_n``.
     - ``reset_cfg``, integration notes
   * - M1
     - Context 0 holds flow A's aggregate and is rebound to flow B, whose
       flagged header is dropped. B's next segment carries the resync mark and
       closes first. If the close clears the suspect mark, the held segment
       opens in the next slot with A's template still valid, and B's data
       leaves under A's header.
     - serious
     - The suspect mark is cleared only by the decision that passes the
       segment through, never by a close first or a flush.
     - ``errors``. Message model, ``BUG_CLEAR_MARK_AT_CLOSE``.
   * - M2
     - A flush that has waited eight slots and a segment held in P1 after a
       close first both claim the next slot, and the plan does not say which
       of them takes it. Either the held segment is overwritten or the flush
       is lost.
     - moderate
     - A flush is never issued into the slot of a held segment. It waits for
       the next slot and its context stays due.
     - ``limits``. Message and pipeline models.
   * - M3
     - A FLUSH write marks context 3 pending. Before the scheduler picks it, a
       PSH segment of context 3 closes the aggregate and the next segment
       opens a new one. The pending bit still stands, so the new aggregate,
       opened after the request, is flushed.
     - moderate
     - Every open and every close clears the context's expired and pending
       bits.
     - ``limits``. Message model (a flush closes only a due aggregate).
   * - M4
     - Flow steering moves a flow from context 1 to context 2 while context 1
       holds an open aggregate. The flow's next segments leave from context 2
       before the old aggregate's age flush, so the flow is reordered although
       the plan says that each flow's segments stay in order.
     - moderate
     - None to the design. The interface states that order is kept only while
       a flow stays on one context, and that the order between packets of
       the old and the new context is free.
     - none, the order is free. The message model moves a flow only after its
       descriptors have left.
   * - V1
     - Rebinding traffic, in which every flagged segment meets a one-segment
       aggregate, pushes a close first, a pass-through and a template write
       for every two segments. With five emit entries all five stay busy for
       about nine cycles each, and the pass-through rate is 3,500 to 4,000
       cycles per 1,000 segments, not 3,000.
     - serious
     - A sixth emit entry. Rule 5 holds the pop only when the head's context
       holds an open aggregate, and its egress-wait count W ignores template
       writes, which send no beat.
     - ``saturation`` (rebinding traffic)
   * - V2
     - A forced flush of more than eight descriptors is followed by injected
       age or register flushes while the FIFO is empty. Each injected close
       takes the next B cycle with its row 2c read, which has priority, so the
       forced flush's row 2c+1 read waits and its first header beat leaves
       18 cycles after the pop, not 12.
     - serious
     - No flush is injected while a row 2c+1 read is unread.
     - ``latency`` (10 and 16 descriptors among injected flushes; 18 cycles
       on a copy without the fix)
   * - V3
     - In the placed netlist of run 5 the worst ``core_clk`` endpoints are the
       read enables of the state register files (-2.2 ps with ideal clocks).
       The path starts at the egress valid flop on the bottom edge, adds the
       held beats to the emit buffer's backlog, and runs through the rule 5
       compare and the pop decision into the upper arm, 922 ps in one cycle.
     - moderate
     - Rule 5 reads the backlog Q from a register in P0, one cycle late.
       Pushes and pops happen only in A cycles, so at a pop the late count is
       never below the present one and at most one beat above it. No egress
       flop reaches the read enables in one cycle, and the emit buffer keeps
       six entries.
     - ``latency`` (12 cycles), ``saturation`` (2,000 and 3,000 cycles per
       1,000 segments), an assertion at every pop in every run. Placed timing
       not yet rerun.
   * - C1
     - The local trees below a tap reach different latencies. A gated
       register sees the tap at about 230 ps and its leaf at 330 ps, but an
       ungated group or an SRAM pin on one buffer from the tap is clocked at
       240 to 255 ps. With derates such a pair is 81 to 96 ps apart, over the
       80 ps limit, and each short path from the early sink into a gated one
       needs 55 to 90 ps more hold delay at SS.
     - serious
     - Every local tree is built to the latency of the gated path. Ungated
       groups, small clones and SRAM pins get a first stage matched to the
       gate and are padded to the full leaf.
     - Covered by run 14: the tree report gives the spread below each tap, the own clock
       script reads skew at SS, TT and FF, and the cell-share script gives hold-buffer area
       by cause (shift 2.62%, other 1.67%, macro 0.14%, divided 0.15%). Run 15 repeats them
       for the three-level distribution.
   * - C2
     - The divider flop is a ``core_clk`` register clocked 160 to 240 ps
       ahead of the leaves. Its path to the ``cfg_phase`` register fails hold
       (run 7: -282.7 ps at FF) on nets that are kept as built, and so would
       a scan hop from it. A path-based ``core_clk`` skew report would show
       about twice the limit.
     - serious
     - The divider stays out of the chains and out of the ``core_clk`` skew
       group, and drives only its clock buffer and its own input.
       ``cfg_phase`` comes from a second toggle flop on an ordinary leaf,
       reset with the divider.
     - Covered by run 14: sign-off hold is met at FF in both modes (+2.7 and +4.4 ps), the
       scan shift simulation passes through all 16 chains, and the own clock script gives
       the divider flop a row of its own.
   * - C3
     - With the FIFO's read mux on the P0 side of the crowded cut below the
       inside corner, all four 864-bit entries cross the cut (3,456 wires)
       rather than the mux output alone.
     - moderate
     - The read mux sits with the entries, so only its output crosses. Run 7
       routed globally with no overflow and 32.5% of the resources used,
       because the placer puts the mux where its wires are shortest, and the
       flow needs no change.
     - global-route overflow and the congestion map of each run (run 7: no
       overflow)
   * - C4
     - The plan held that paths between ``cfg_clk`` and ``core_clk`` need no
       more hold delay than paths inside one clock. With ``cfg_clk``
       registers up to 40 ps late, and the two clock paths parting at the
       trunk's first repeater, a ``core_clk`` to ``cfg_clk`` hold check
       carries about 66 ps of derated skew and 8 ps of uncertainty.
     - minor
     - The lateness stays, because it protects the many ``cfg_clk`` to
       ``core_clk`` paths. The hold budget counts the ``core_clk`` to
       ``cfg_clk`` endpoints at about 75 ps each at SS.
     - Covered by run 14: 4.58% of cell area (shift 2.62%, other 1.67%, macro 0.14%, divided
       0.15%).
   * - D1
     - Tree build 2's latest ``core_clk`` sink is at 348.3 ps without derate,
       1.7 ps inside the 350 ps limit. With the 5% late derate it is 365.7 ps.
       Distribution takes 192.3 ps against 100 and the gate 76.4 against 55,
       covered only by spending the leaf's 45 ps and 50 ps left over ahead of
       the H-tree.
     - serious
     - The specification states whether the limit is read with the late
       derate. The latest sink comes to 330 ps on routed parasitics, mainly by
       cutting the distribution (a buffer at each tap, or repeated branches).
     - Superseded. The H-tree gave way to three buffered levels (H1), and run 15 gives that
       tree's extracted figures against its estimate.
   * - D2
     - The trunk and H-tree are estimated on double-width M6 and M5, but the
       router may take them to M2 to M4. A 1% detour on the unrepeated 151 um
       trunk adds about 2% to its wire delay, and the 1.7 ps of margin is
       spent by a few percent of resistance anywhere in the 242 ps of trunk and
       distribution. The ``mac_clk`` trunk (181 um) is now longer than
       ``core_clk``'s.
     - moderate
     - Hold the trunk and H-tree nets to M5 to M7 under their rule, estimate
       from the global routes after global routing, and compare with the
       extraction.
     - Superseded. The trunks and root nets are routed first on M6 and M7 and fixed there,
       the rule doubles only the spacing (no width marker since run 12), and the branch and
       tap nets route on M4 to M7 (tree 3, run 15).
   * - D3
     - On the bounding box the H-tree's upper right second-level point
       (214.8, 143.2) and most of its third-level points fall in the notch,
       three regions lie wholly in the notch and three keep a 9.6 um strip. A
       branch moved to the inside corner is 38.2 um against 119.3 um for the
       others.
     - moderate
     - Regions defined on the L only, strip regions merged into their
       neighbours, or the fishbone that the plan allows, with the tree report
       giving each buffer's place and wire to each tap.
     - Covered. The tree report gives every tap's arrival and its registers' spread, and the
       tree picture shows each buffer in place (``runs/tree3_shallow.rst``).
   * - D4
     - About 1,500 ICG cells in the netlist stand for 186 in the RTL, so the
       RTL check and equivalence see some 1,300 gated clocks with no partner.
       Splitting the gates in the RTL no longer serves, because the groups
       follow placement.
     - moderate
     - The clone script writes a map from each clone to its gate, and
       equivalence runs with clones of one gate merged back.
     - Partly covered. Run 14's sign-off rtl check passed on the routed netlist (120 of
       66,256 compare points on random cycles), and so did run 18's (the same 120 points).
       The clone mutant has not been run and stays open.
   * - D5
     - ``cfg_clk`` arrives 1.0 to 42.4 ps after ``core_clk`` in tree build 2,
       outside the planned 0 to 40 ps, and the divider's tap (the trunk's first
       repeater) no longer exists, since the trunk is unrepeated.
     - minor
     - The divider is named on the trunk driver's output, and the
       ``cfg_clk`` delay cells are set from the per-pair offset.
     - Superseded by H4. The lag is 35 ps at SS on the estimate, and run 15 reads it at SS
       and FF.
   * - D6
     - A clone leads its registers by only the 76.4 ps gate stage, so the
       -200.7 ps at the clone enables before repair comes mostly from the
       shared enable nets, which now reach every clone (54 clones on one
       864-bit FIFO entry's enable).
     - minor
     - One enable repeater per tap region or a fan-out limit on the enable
       nets, and the diagnosis corrected in the record.
     - Covered by run 14: sign-off setup is met at every endpoint, the ICG enable pins
       included, at SS, TT and FF with 5% OCV, and the electrical check, fan-out included,
       passes.
   * - E1
     - In shift mode only the ``cfg_clk`` branch is balanced. If the
       ``mac_clk`` tree below its mux were shorter than the ``core_clk`` tree,
       the ``mac_clk`` registers would lead in shift and capture, and paths
       that are asynchronous in func (the write pointer into the first
       synchronizer stage, the FIFO entries into the P0 header register) would
       be short of hold at FF.
     - serious
     - Put delay cells on the ``mac_clk`` mux's scan input too, sized in the
       same way, and state how skew and insertion are read in shift.
     - Closed by run 14: no shift hold miss at SS, TT or FF (+17.2, +9.9 and +4.4 ps). Run
       15 lowers the lag in shift to 20 ps, so that the three domains share the 80 ps of
       ``scan_clk`` skew.
   * - E2
     - The 669 clock slew misses were counted at TT, while the requirements
       ask for slew to be read at every corner, and the span bounds only the
       registers, not the wire from the tap to the clone.
     - minor
     - Bound the span with the driver included, count the tap to clone wire in
       the matched latency, and report the slew count at SS as well.
     - Covered by run 14: clock slew at most 49.9 ps at TT over 21,414 pins.
   * - E3
     - The scan input's delay cells are sized at SS on the estimate, but the
       path that they stand for contains long wide wire, which scales
       differently from cells between SS and FF.
     - minor
     - Check the shift offset at FF on extracted wires.
     - Covered by run 14, with no ``cfg_clk`` to ``core_clk`` hold miss in shift at any
       corner. Run 15's record reads the offset at SS and FF.
   * - F1
     - In shift, one offset of the ``mac_clk`` branch cannot serve both directions: the
       header FIFO to P0 paths need it about 46 ps later at FF, while the read pointer's
       synchronizer needs it 40 ps earlier. Any offset moves the shortfall onto the other
       side, and onto the ``scan_in`` paths of the ``mac_clk`` chains.
     - serious
     - Size the offset against both directions, and give the synchronizer and the scan
       inputs delay cells of their own.
     - Closed by runs 13 and 14: no shift hold miss at any corner. Run 15 sets the offset to
       20 ps.
   * - F2
     - A delay cell needs 130 ps of functional setup slack at global routing and takes
       130 ps off the pin's entry, so an endpoint can be left at 0 ps, while run 11 lost
       a further 37 ps between global routing and extraction on the emit buffer.
     - minor
     - Require the charge plus the margin that global routing loses.
     - Open, not measured apart. Setup is met at every corner in runs 13, 14 and 18
       (run 18: +31.6 ps at SS).
   * - F3
     - Shift-mode hold is mended only at global routing, never after routing, and the
       typical corner is never loaded, while setup repair after routing can speed up the
       FIFO read mux.
     - serious
     - Mend hold in both modes after the last setup repair at every corner, and time both
       modes again.
     - Closed by runs 13 and 14: the ECO's shift list left no shift endpoint short at any
       corner, and setup held after the ECO (+11.7 ps in run 14).
   * - F4
     - Insertion delay and skew miss the plan's budget by a wide margin, and no part of
       the change reduces them. ``cfg_clk`` arrives ahead of most ``core_clk``
       registers, against the plan.
     - serious
     - Rebuild the distribution stage to its budget before the next run, for example on
       M6 at 0.16 um for the trunk and upper H-tree, and size the ``cfg_clk`` padding on
       extracted clocks.
     - Superseded by the three-level distribution (H1), in which a branch driver drives at
       most four taps.
   * - F5
     - The spacing rule covers M6 and M7, but the vertical runs lie on M5 at default
       spacing, and the router keeps its free choice of layer.
     - minor
     - Put the rule on M5 and M6 and restrict the clock nets to them.
     - Superseded. Only the trunk and root nets, seven in all, are held to M6 and M7, and
       they are routed before the rest (tree 3, run 15).
   * - F6
     - A scan enable run is split only above 30 um of spread, and the failing run had two
       members 25 um from the rest, so the rule is not shown to split it.
     - minor
     - Split on the slew measured on the placed net, and check that net.
     - The span is width plus height of the run's flops, 43.3 um for that run, so it is
       split. Run 12 split 40 runs; sign-off slew in ``runs/run12_route.rst``.
   * - G1
     - Six buffers from the trunk to each tap put the distribution at about 220 ps at SS
       (reviewer's estimate from the library), twice the plan's 100 ps, and the latest
       ``core_clk`` sink near 450 ps against 350 ps. The change removes the long
       unbuffered nets but not the depth.
     - serious
     - Derive the distribution budget from the library first, and use a shallower tree
       with more fanout per node (for example a root driving four quadrant drivers).
     - Closed for the functional clocks by run 15's three buffered levels (H1). On its
       extracted route ``core_clk`` arrives at 281.4 to 323.8 ps, ``mac_clk`` at 259.5 to
       318.0 and ``cfg_clk`` at 289.4 to 323.5 at SS, nominal (run 14: 409.3 to 479.6 and
       436.3 to 485.3). ``scan_clk`` in shift still reaches 370.6 ps at SS, which stands in
       the pending list (``runs/run15_route.rst``). Closed for ``scan_clk`` by run 16's
       ``mac_clk`` shift balance; in run 18, the release 1.1 layout, every domain is within
       350 ps at every corner (SS: ``core_clk`` 320.7, ``mac_clk`` 267.6, ``scan_clk``
       337.0 ps, clock script).
   * - G2
     - The H-tree is drawn over the die's bounding box, but the die is an L, so the branch
       points of the upper right quadrant fall in the notch, and others on macros.
     - serious
     - Build the distribution from the placed sinks, leave out empty regions, and check
       that every node buffer stands on a legal site.
     - Superseded. The distribution is built over the placed entries, not over the bounding
       box, and every root, branch and tap buffer is moved off the notch and the macros
       before legalisation.
   * - G3
     - The ``cfg_clk`` tree is left as it is, while the plan wants it 0 to 40 ps after
       ``core_clk`` and within 420 ps, which holds only while ``core_clk`` arrives by
       about 380 ps.
     - serious
     - Derive the ``cfg_clk`` target from the new ``core_clk`` arrival and report the
       difference at SS and FF.
     - Open. With the lag at 35 ps on the SS estimate, run 15's extraction puts the
       ``cfg_clk`` median 22.2 ps after the ``core_clk`` median at SS and 25.8 ps ahead of
       it at FF, so the lag shrinks by 48 ps from SS to FF (H4). Run 16's extraction:
       25.4 ps after at SS, 22.0 ps ahead at FF (medians), the same in run 17, whose tree
       and route run 18 repeats; ``cfg_clk`` reaches its latest register at 323.8 ps at SS
       in run 18, against 420.
   * - G4
     - The padding is still sized on the placement estimate, the clock nets are not held
       to the estimated layers, and BUFx2 padding balanced at SS is 10 to 15 ps off per
       100 ps at FF.
     - serious
     - Hold the distribution to its layers under the rule, check the spread below each tap
       on global-route parasitics and pad again, and check the spread at FF.
     - Open, no second padding pass. Tree 3's global-route probe spread the ``core_clk``
       registers from 242.3 (first percentile) to 289.0 ps at SS and from 174.0 to 211.7 ps
       at FF, and run 15's extraction by 42.4 ps at SS and at FF, within the 60 ps that the
       plan holds. Run 16's final extraction: 44.2 ps at SS, 39.1 ps at FF; run 18's:
       43.6 ps at SS, 38.7 ps at FF.
       Run 20's final extraction: 62.8 ps at SS, one tap's six groups 30 to 38 ps after
       the median; the stage ``clock_trim`` after the ECO now takes delay cells out of
       groups above the 99th percentile on the extraction at SS (run record 20).
   * - G5
     - The note does not say whether ``mac_clk`` gets the node buffers too, and reports
       clock slew at FF only.
     - minor
     - State the domains and the ``mac_clk`` insertion, and report clock slew at every
       corner and mode.
     - Both domains are built by the same H-tree script and get node buffers at every
       level. The sign-off clocks check reads clock slew at every corner in both modes
       (run 13: one register clock pin over at TT).
   * - G6
     - Rerouting the nets of the last markers does not remove the cause (a line end 13 nm
       from the notch's obstruction, at the same edge in runs 11 and 12), and rerouting a
       clock net would drop its rule after the last timing repair.
     - minor
     - Find the cause at the notch edge, keep cells and line ends away from it, and
       reroute signal nets only, before the final timing repair.
     - Only signal nets are rerouted (clock nets only for Rect Only markers, as before),
       in the ECO before its extraction. No cell stands within 0.4 um of the notch edge in
       run 12, and the marked net runs along the edge past the notch corner. In run 13 the ECO's new route of that net brought
       the marker back 4 um lower, so the cause stays open. A routing blockage in the
       channel along the notch edge is next. Run 14 closes M2 and M3 in the channels
       between the rows' ends and the notch's inner edges before the first route, and its
       detailed route and ECO left no marker. Open again: in runs 16 and 17 the ECO's
       route stopped with DRT-1231 on one scan enable pin, and the route after it ended
       at 68 and 87 markers on M2 to M4, 36 of run 17's within 8 um of the ``mac_clk``
       root buffers by the notch's inner corner; rerouting their nets in two rounds
       (commit d97a038) reproduced 87 (``runs/run17_release.rst``). Closed in run 18
       (commit ff5a5c1): the ECO routes every signal net that is not prewired again on
       its global route, clock and prewired nets keeping theirs, and keeps its new cells
       5 um from the prewired cells while they are legalised. Its route ended at no
       marker in its ninth pass, without DRT-1231 (``runs/run18_release.rst``). The two
       changes came in one run, so which of them removed the markers was not measured
       apart.
   * - G7
     - The ECO's shift rule was relaxed from room for one cell more than needed to the
       cells' charge plus 10 ps, without a reason, which falls short at three cells under
       the late derate.
     - serious
     - Keep the old rule until the tree change is measured.
     - The rule stays for macro pins, where a delay cell took up to 122 ps at SS in
       run 13. For register pins it is now the cells' charge plus the 10 ps setup margin,
       on setup slack read after the functional cells went in. With the old rule the
       ECO left two register D pins 12.1 and 8.5 ps short in shift at FF, with 100 and
       96 ps of setup slack, where one cell takes 64 to 80 ps at SS.
   * - H1
     - All root buffers stand at the distribution point, so a register there has about
       10 um of wire below its root and one at the far end of the egress strip about
       250 um. With the same cells below the root that is 72 to 83 ps of skew at SS
       (reviewer's model), and the plan said that only ungated groups, small clones and
       macro buffers are padded.
     - serious
     - The padding loop pads every group below its domain's target, gated ones
       included, and the plan now says so. Wide M6 and M7 wire (0.16 um, in the width
       table) was not taken, since it raises the cap that the root buffers drive as much
       as it lowers the wire's resistance.
     - Tree 3 (``runs/tree3_shallow.rst``): ``core_clk`` 285.9 to 313.7 ps on the
       estimate, 242.3 (first percentile) to 289.0 ps on global-route parasitics, at
       SS. On run 15's extracted route 281.4 to 323.8 ps at SS (42.4 ps of skew) and 196.2
       to 238.6 ps at FF.
   * - H2
     - The trunk (150 um of minimum-width M6 and M7 into six BUFx24 inputs) takes 65 ps
       at SS against 50 ps in the budget, and the real trunks are 160 to 180 um.
     - minor
     - The budget gives the trunk 60 ps, and a root buffer takes up to nine branch
       drivers, so that four root inputs load the ``core_clk`` trunk.
     - Tree 3: trunk 60.3 ps on the estimate, 52.7 ps on global-route parasitics. Run 15,
       extracted: 60.6 ps at the median ``core_clk`` register at SS.
   * - H3
     - ``cfg_clk`` has no tap level, and 800 to 1,340 registers behind one BUFx24 would
       see up to 994 ps of slew.
     - minor
     - ``cfg_clk`` clocks 152 registers beside the register block (now stated), whose
       clones and first stages its driver feeds directly.
     - Tree 3: ``cfg_clk`` 277.2 to 310.8 ps on the estimate at SS; run 15, extracted:
       289.4 to 323.5 ps. Clock slew in run 15's sign-off.
   * - H4
     - The 20 ps ``cfg_clk`` lag is set at SS, but the ``core_clk`` path is mostly wire
       and the divider's path cells, so the lag falls to about -14 ps at FF, where
       ``cfg_clk`` to ``core_clk`` paths need hold cells.
     - serious
     - The lag is 35 ps at SS, and the difference is reported at SS and FF.
     - Open. Tree 3 at 20 ps: +4.6 ps at SS and -36.0 ps at FF on global-route
       parasitics. Run 15 at 35 ps, extracted: +22.2 ps at SS and -25.8 ps at FF (medians).
       Run 16: +25.4 and -22.0 ps, and run 17 the same; run 18 repeats run 17's tree and
       route. Hold across the two clocks is met in run 18 (+4.2 ps at FF at worst).
   * - H5
     - The hold budget of 2,200 um² is not 10% of the standard-cell area (about
       1,350 um²), and macro buffers padded to the 90th percentile need about three
       delay cells a macro input at FF.
     - serious
     - The plan now takes 10% of the routed standard-cell area. Macro buffers stay padded
       to their domain's target, and the cell-share script reports the macro pins'
       share of the hold cells.
     - Tree stage of t3: 6,000 endpoints short, 625.8 um² estimated against 1,412.1 um²
       (``hold_causes_tree.rpt``). Run 15's cell share.
   * - H6
     - The hold table says global route repairs nothing, while the clock section says
       shift-mode hold is mended there.
     - minor
     - The table now gives the global-route rounds in a ``func`` and then a ``shift``
       session, and the ECO's rounds in both modes.
     - Run 15's hold in shift at SS, TT and FF.
   * - H7
     - The plan says clock buffers are LVT and SLVT comes only from repair, and the clock
       section makes the distribution and clones SLVT.
     - minor
     - The cells section now names the tree stage's own SLVT cells.
     - Run 15's SLVT share (cell-share script).
   * - H8
     - No clock slew limit is stated for the new stages.
     - minor
     - The plan gives the sign-off's 60 ps at TT on every clock pin.
     - Run 15's sign-off clocks check.
   * - H9
     - ``HB4xp67`` is barred by the platform's ``*xp*`` rule, and the plan lifts only
       ``SDF*`` and ``ICG*``.
     - minor
     - The plan now says that the flow lifts ``HB4xp67`` for hold repair alone.
     - Every hold cell of run 15 is ``HB4xp67`` (cell-share script).
   * - I1
     - The near distribution replaces the trunk's and root net's wire by three BUFx2 delay
       cells, about 65 ps at SS. Cells speed up at FF and wire does not, so the 71 near
       registers would lead the rest of ``mac_clk`` at FF by an estimated 20 to 30 ps, in
       both modes, while the tree stage reports SS only.
     - serious
     - Measure the near registers against the rest of ``mac_clk`` at FF on the routed
       extraction, and pad the near root above the target by part of the SS to FF swing if
       they lead by more than the domain's spread allows.
     - Measured in run 16. On the tree stage's estimate the near registers trail the
       other ``mac_clk`` registers' median by 12.7 ps at SS and lead it by 13.9 ps at FF.
       On the final extraction ``mac_clk`` spreads by 32.8 ps at SS and 36.5 ps at FF, and
       ``scan_clk`` by 64.7 ps at FF (clock script), so the near root keeps its padding.
       Run 18's final extraction: 32.8 ps at SS, 36.5 ps at FF, ``scan_clk`` 64.9 ps at FF.
       Run 20's: the near registers lead the median by 13 ps at SS and 34 ps at FF, and
       ``scan_clk`` spreads 83.4 ps at FF, over the limit; ``clock_trim`` adds a delay cell
       in front of the near root while it brings them nearer the median at SS.
   * - I2
     - The shift loop rounds to the nearest delay cell (about 19 ps) and cannot take one
       back, and the middle-of-range rule ended 7.7 ps late, which on t5's ranges puts the
       latest ``mac_clk`` register about 10 ps after the latest ``core_clk`` register in
       shift, near the 350 ps limit.
     - serious
     - Align the 99th-percentile registers and round down, so that ``mac_clk`` lands at
       or under its lag.
     - Fixed in the tree stage of run 16 (commit f4a54e4). On its final layout
       ``scan_clk`` reaches the chain flops at 287.6 to 337.2 ps at SS, the latest one a
       ``core_clk`` register (clock script, ``runs/run16_route.rst``).
   * - I3
     - The near entries are built with one branch driver per root and only the first near
       root is padded, so more than four near taps would leave some roots unpadded.
     - minor
     - Build one near root for all near branch drivers.
     - Fixed in commit f4a54e4. Run 16 has one near root, branch driver and tap.
   * - I4
     - The plan did not say how the near distance is measured or that near groups are left
       out of the padding target, and the tree report counts the near root's delay cells
       in the gate stage.
     - minor
     - State both in the plan. The report's stage split stays as it is and is read with
       that in mind.
     - Plan updated (Clock structure).
