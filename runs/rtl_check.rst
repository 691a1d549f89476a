RTL check: state machines recoded by synthesis
==============================================

The sign-off ``rtl`` check compares the final netlist with the RTL register by register.
In run 8 it failed on one output, 48 macro inputs and 11,352 of 21,368 register next
states, and noted 47 registers of the RTL and 112 of the netlist without a partner::

    fail outputs: 1 of 653 outputs differ from the RTL: s_axis_tready
    note: 47 registers of the RTL have no partner: u_ingress.dropped_count[31], eg_desc_entry[1], ...
    note: 112 registers of the final netlist have no partner: u_egress.beat[2], u_egress.beat[3], ...

Cause
-----

With ``SYNTH_HIERARCHICAL`` set, the flow runs ``synth -run :fine`` once before it decides
which modules to keep, and that pass includes Yosys's state machine extraction. It found
two state registers and encoded both one-hot::

    Found FSM state register rsc_egress$alphorn_rsc.u_egress.beat.
    Found FSM state register rsc_ingress$alphorn_rsc.u_ingress.state.
    Recoding FSM `$fsm$\beat$3700' from module `\rsc_egress$alphorn_rsc.u_egress' using `auto' encoding:
      mapping auto encoding to `one-hot` for this FSM.

The egress ``beat`` became four flops (``beat[0]`` to ``beat[3]``) and the ingress ``state``
three, of which ``state[0]`` and ``state[2]`` remained. The check paired the netlist's
``beat[0]`` with the RTL's by name and found it different, and could pair no other bit.
``s_axis_tready`` is decoded from the ingress state, so it differed. Every register whose
next state depends on either state register through the dropped count, the header FIFO,
the pipeline, the emit buffer and the rewriter, and the RF and template address pins,
rested on registers without a partner and was counted as differing. The other registers
without a partner (``eg_desc_entry``, ``packet_count``, ``emit_req`` and ``entry_state``
bits) were paired once the state registers matched.

Note that ``-nofsm`` in ``SYNTH_ARGS`` would not have helped, because the first synthesis
pass of the hierarchical flow takes no ``SYNTH_ARGS``.

Fix
---

``SYNTH_CANONICALIZE_TCL`` now runs ``flow/scripts/synth_states.tcl``, which sets
``fsm_encoding`` to ``none`` on every wire of the design as read, so state machine
extraction marks nothing. Both registers keep the RTL's two-bit codes and names
(``beat[1:0]``, ``state[1:0]``). A synthesis-only run of the fixed flow gave 76,848 cells and
21,430 flops, against 76,746 and 21,432 in run 9. The egress unit grew by 130 cells (30.0
um2), the ingress unit shrank by 12. At synthesis, without wires and with ideal clocks at
SS, the worst ``core_clk`` slack into the egress unit moved from +298.8 to +297.8 ps and the
worst of the design from +25.0 to +25.1 ps. These figures rest on typical-only SRAM models,
so they are estimates.

Results
-------

Every row is ``signoff run --only rtl`` with ``-j 1`` or ``-j 2``, with a configuration that
differs from ``signoff/alphorn_rsc.toml`` only in its files. The first three rows compare
with the RTL of commit ccad466, the last two with the RTL after the layout change below.

=============================== ============= ======= ================ ====== ============ ============ ========
netlist                         database      outputs registers differ macros RTL unpaired net unpaired  time (s)
=============================== ============= ======= ================ ====== ============ ============ ========
run 9 synthesis                 global route  1       11,353 of 21,367 48     47           112          323
run 9 synthesis                 synthesis     1       11,352 of 21,369 48     47           12           317
fixed synthesis                 synthesis     0       24 of 21,519     0      4            0            272
layout change                   synthesis     1       6,832 of 21,335  77     30           5            246
layout change, two flops named  synthesis     0       0 of 21,472      0      0            0            537
flop names kept by the flow     synthesis     0       0                0      0            0            549
=============================== ============= ======= ================ ====== ============ ============ ========

After the state encoding fix the check reads::

    OPEN  rtl          5 of 6 items passed, 263 s
            fail registers: 24 of 21519 registers' next states differ from the RTL: u_emit_buffer.entry_layout[118], ...
            note: 4 registers of the RTL have no partner: u_pipeline.p1_layout[22], emit_req[801], emit_req[797], emit_req[804]

Constant layout bits
--------------------

The four registers are unreset flops of ``p1_layout``: bit 1 of ``l3_offset``, bits 1 and 5
of ``l4_offset`` and bit 1 of ``hdr_len``. The layout code is a function of the VLAN, IPv6
and timestamp flags alone, and these bits are 1 for all eight classes (offsets 14 or 18, 34
to 58, header lengths 54 to 90). Yosys's ``opt_dff`` in the last synthesis pass takes their
undefined power-up value to be that constant and removes them::

    Setting constant 1-bit at position 1 on $driver$p1_layout.hdr_len ($dff) from module rsc_pipeline$alphorn_rsc.u_pipeline.

The 24 differing registers are the copies of these four bits in the six emit entries
(``entry_layout`` bits 22, 29, 33 and 36 of each). The difference exists only from a
start state in which the flops hold 0 before their first load.

P1 now registers the three flags (``p1_layout_class``), and the pipeline builds the layout
code from them with the same function that P0 uses for its header length compare. The
constant bits are then constants in the RTL as well. Synthesis of the changed RTL gave
76,946 cells and 21,414 flops, against 76,848 and 21,430. The pipeline module itself lost
16 flops and 9 cells, and other modules moved by up to 78 cells with unchanged RTL,
because Yosys visits their cells in another order. At synthesis, with ideal clocks at SS,
the worst path into the emit entries' layout flops has +682.1 ps of slack (+734.0 ps
before), through five cells after ``p1_layout_class``. The worst ``core_clk`` slack of the
design is +31.2 ps (+25.1 ps before). These figures rest on typical-only SRAM models, so
they are estimates.

Testbench, mutants, coverage and the four-state reset check pass on the changed RTL.

Flop names lost in synthesis
----------------------------

On the netlist of the changed RTL the check no longer fails on any layout register, but it
fails on the emit buffer's ``head`` pointer, and from there on most of the design::

    OPEN  rtl          3 of 6 items passed, 236 s
            fail outputs: 1 of 653 outputs differ from the RTL: s_axis_tready
            fail registers: 6832 of 21335 registers' next states differ from the RTL: u_egress.m_axis_tdata[192], ...
            fail macros: 77 of 1455 macro inputs differ from the RTL: u_pipeline.g_state_file[2].state_file.u_macro/raddr_in[0], ...
            note: 5 registers of the final netlist have no partner: u_emit_buffer._39089_, u_emit_buffer._39090_, u_emit_buffer.head[0], u_ingress.state[0], u_ingress.state[1]

The flow's synthesis script names every flop after its output wire (``renames -wire``) and
then runs ``opt -purge``. In that pass ``opt_dff`` found a new enable for ``head[1]`` and
``head[2]`` in the logic that ABC had produced, and rebuilt both flops as new cells without
the names. A dump of the emit buffer before and after the pass shows it::

    cell $_SDFFE_PP0P_ \head[1]$_SDFFE_PP0P_
      connect \E \release_head
    cell $_SDFFE_PP0P_ $auto$ff.cc:337:slice$683591
      connect \E $abc$632726$new_n14066

The emit buffer's RTL did not change. The old netlist has no flop without a name and the new
one has these two. With the two cells renamed to ``head[1]`` and ``head[2]`` in a copy of the
netlist and database, the check proves every output, macro input, clock and reset, and
21,350 of 21,472 register next states. The other 122 (96 ``entry_layout`` bits of the
varying fields, 16 ``s1_layout`` bits and 10 ``p1_tag`` bits) rest on 64 random runs of
20,000 cycles, which found no difference. The renamed copy only shows where the failure
comes from.

The flow's synthesis script is now wrapped (``flow/scripts/synth_named.tcl``) so that cells
are named after their wires again right after ``opt -purge``. Yosys's ``rename -wire`` only
renames cells with automatic names, so flops that kept their names are untouched. The
synthesis netlist then has no flop with an automatic name, and ``head[1]`` and ``head[2]``
come out as ``head[1]$_SDFFE_PP0P_`` and ``head[2]$_SDFFE_PP0P_``. The check on that netlist
(last row) passed every item but the stale pending row::

    FAIL  rtl          7 of 8 items passed, 549 s
            fail pending/*: nothing fails under the pending row alphorn_rsc:rtl: remove the row
            note: compared only with scan_en = 0, scan_mode = 0
            note: not a full proof: 121 of 66258 compare points rest on 20000 random cycles (u_pipeline.p1_tag[0], ...)

The pending row is removed. The synthesis had 77,129 cells and 21,414 flops.

Not run
-------

Neither synthesis was placed or routed, so no layout database of them was checked, and
``equiv``, ``gatesim`` and the timing checks were not run on them. Run 8's layout was not
checked again.
