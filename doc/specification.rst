=========================
alphorn-rsc specification
=========================

alphorn-rsc coalesces TCP receive segments for one 400GbE port of a server NIC,
and the NIC carries two instances. Flow steering hands the block each segment's
header together with a context index. The block appends the segment's host
buffer descriptor to the context's list, keeps at most one aggregate open per
context, and sends one rewritten header followed by the descriptor list to the
DMA engine when the aggregate closes. Payloads go to host buffers directly and
never enter the block.

The design is one flat level, ``alphorn_rsc``, in ASAP7 at 1.0 GHz, with 14
fakeram macros and about 50,000 placed cells. Its ports and registers are
specified in the interface specification, and the requirements on the NIC top
in the integration notes.


Data flow
=========

A header arrives on the ingress AXI4-Stream in two 48-byte beats on
``mac_clk``. The ingress unit assembles the two beats and writes the whole
header, with the ``tuser`` of its first beat, into a four-entry header FIFO,
which carries it into ``core_clk``. The core pipeline pops one header every two
cycles, parses it, reads the context state, decides what to do with the
segment, and writes the state back. A decision that sends something pushes one
entry into a six-entry emit buffer. The header rewriter takes the entries in
order, reads the context's template from the template store, rewrites the
header fields that change, and hands the header to the egress unit, which
sends two header beats and then the descriptor beats to the DMA engine.

The flush scheduler watches the age of every open aggregate and the flush
commands from the registers, and injects flush operations into the pipeline.
The register block runs on ``cfg_clk``, ``core_clk`` divided by two on the
block, and is read and written over AXI4-Lite.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - unit
     - module
     - work
   * - ingress
     - ``rsc_ingress``
     - beat assembly, beat count check, resync mark, dropped count
   * - header FIFO
     - ``rsc_header_fifo``
     - four whole headers, Gray pointers, ``mac_clk`` to ``core_clk``
   * - pipeline
     - ``rsc_pipeline``
     - P0 to P2, action choice, ordering rule 5
   * - validator
     - ``rsc_validator``
     - sequence, flag and tuple checks, checksum fold, same-context bypass
   * - flush scheduler
     - ``rsc_flush_scheduler``
     - per-context flops, age, pending bits, round robin
   * - descriptor store
     - ``rsc_descriptor_store``
     - eight descriptor banks, appends and flush reads
   * - emit buffer
     - ``rsc_emit_buffer``
     - six entries between decision and rewriter
   * - header rewriter
     - ``rsc_header_rewriter``, ``rsc_template_store``
     - template port, field rewrite, checksums
   * - egress
     - ``rsc_egress``
     - 512-bit AXI4-Stream output with skid buffer
   * - registers
     - ``rsc_regs``
     - AXI4-Lite slave, register values, counters

SRAMs, clock gates, clock muxes, the divider and synchronizers sit behind the
wrappers ``rsc_sram_256x128``, ``rsc_sram_256x64``, ``rsc_regfile_128x64``,
``rsc_clock_gate``, ``rsc_clock_mux``, ``rsc_clock_divider``, ``rsc_sync`` and
``rsc_reset_sync``. The sizing parameter ``CONTEXTS`` sets the scheduler arrays
and the context index width. It may lie between 64 and 128 and is 64 in this
design, chosen from the first synthesis (83,400 cells at 128 contexts against a
planned 50,000; see the run records). The memories keep their sizes whatever
its value (section Memories).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 44

   * - clock
     - source
     - period
     - logic
   * - ``core_clk``
     - port, chip PLL
     - 1.000 ns
     - pipeline, memories, flush scheduler, rewriter, egress, FIFO read side
   * - ``cfg_clk``
     - generated on the block, ``core_clk`` divided by 2
     - 2.000 ns
     - AXI4-Lite slave and register values
   * - ``mac_clk``
     - port, 400GbE MAC, asynchronous to the others
     - 1.280 ns
     - ingress and the FIFO write side
   * - ``scan_clk``
     - port, tester
     - 10.000 ns
     - every scan flop in shift mode

``cfg_clk`` and ``core_clk`` are synchronous, and every path between them is
timed, with no exception. The divider is a flop toggling on ``core_clk``,
followed by a clock buffer cell inside ``rsc_clock_divider``, and the generated
clock is defined on that buffer's output. ``cfg_phase`` is a ``core_clk`` flop
set from a second toggle flop (``phase_toggle``), which has the divider's reset
and holds the divider state from the first reset on. It is 1 in the
``core_clk`` cycle at whose end a ``cfg_clk`` rising edge occurs, and 0 while a
core reset holds the divider.
Register values reach the core as timed paths without synchronizers. The only
asynchronous crossings are the header FIFO pointers, the dropped-transfer count
(Gray-coded, ``mac_clk`` to ``cfg_clk``, with the hold flag of a mac reset
beside it) and the resets.

Each functional clock passes a scan clock mux (``rsc_clock_mux``). With
``scan_mode`` high every branch is driven by ``scan_clk``.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - mode
     - case analysis
     - clocks timed
   * - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - ``core_clk``, ``cfg_clk``, ``mac_clk``
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk``

``scan_en`` is ANDed with ``scan_mode`` inside the block, and the result is the
test enable of every clock gate. ``scan_mode`` is changed only with all three
resets asserted and the functional clocks stopped, and the block is reset after
shift, because shift leaves arbitrary state in valid bits and puts
``phase_toggle`` out of step with the divider.


Resets
======

Three active-low inputs reset the block. Each asserts asynchronously only in
the first two stages of its own synchronizers, and every flop behind a
synchronizer uses a synchronous, active-high reset. A reset reaches logic of
another clock through a synchronizer on that clock.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - clears
     - while asserted
   * - ``mac_rst_n``
     - ingress beat assembly, the dropped-transfer count (two ``mac_clk``
       edges after the rest, behind its hold flag, see Registers), the whole
       header FIFO (both pointer sets and their synchronizers)
     - ``s_axis_tready`` low. Up to the fourth ``core_clk`` edge, at which the
       FIFO read side is cleared at the latest, the core pops and decides
       headers as usual, one completed by a beat 1 taken before
       ``s_axis_tready`` fell included. It then sees an empty FIFO and keeps
       running, so aggregates stay open, decided packets are sent and age
       flushes go on.
   * - ``core_rst_n``
     - pipeline, flush scheduler, emit buffer, rewriter, egress, core counters,
       the whole header FIFO, ingress, the divider, the AXI4-Lite channel state
       and output enable. Register values are kept.
     - ``m_axis_tvalid``, ``s_axis_tready`` and the AXI4-Lite ready and valid
       outputs low, ``cfg_clk`` stopped, ``cfg_phase`` low. Open aggregates and
       an egress packet in progress are discarded.
   * - ``cfg_rst_n``
     - register values, AXI4-Lite channel state and output enable
     - AXI4-Lite ready and valid outputs low. The core keeps running and uses
       the register reset values with the timing of a register write
       (interface specification, section AXI4-Lite).

A core reset clears the header FIFO on both sides, reaching the write side
through a ``mac_clk`` synchronizer. A mac reset likewise reaches the read side
through a ``core_clk`` synchronizer, and in the core domain it clears only the
FIFO read side, never the pipeline.

Synchronizers
-------------

``rsc_reset_sync`` has two flops that the reset input sets asynchronously to
the asserted state (1, since the output is active high) while it is low,
followed by two plain flops, so that the assertion is clocked as well as the
release before it reaches any synchronous reset or the divider. After the input
rises, zeros shift in from the first flop. Its output, counted in edges of its
own clock after the input changes, behaves as follows.

* It asserts after at most three edges (two, plus one when the input changes
  inside the setup window of the first edge).
* It releases after at most five edges (four, plus one for the same reason),
  and never before four.
* Logic that takes the output directly as its reset is cleared at the next
  edge, so at most four edges after the input falls. This holds for the
  ``mac_clk`` domain, both sides of the header FIFO and the register values.
  The dropped-transfer count alone is cleared two edges later, at most six
  edges after the input falls, while the output still stands (see Registers).

The rest of the core domain takes its reset through one more ``core_clk`` flop
(``core_reset``), which also sequences the divider, so it is cleared at most
five edges after ``core_rst_n`` falls.

Core release order
------------------

The divider and the rest of the core domain have separate resets, both derived
from the ``core_clk`` synchronizer of ``core_rst_n``. Let edge s be the
``core_clk`` edge after which the synchronizer output asserts (the second or
third after ``core_rst_n`` falls).

* On assertion, ``core_reset`` asserts after edge s+1 and the core domain is
  cleared at edge s+2. The divider's reset asserts after edge s+3, three
  cycles after the synchronizer output and two after ``core_reset``, and the
  divider is held from edge s+4. The divider still toggles at edges s+2 and
  s+3, so ``cfg_clk`` delivers exactly one rising edge with ``core_reset``
  asserted. The AXI4-Lite channel state and output enable, which take
  ``core_reset`` as a timed ``core_clk`` to ``cfg_clk`` signal, are cleared
  at that edge.
* On release, the divider starts first. Its reset releases at edge r, the
  ``core_clk`` edge after the one at which the synchronizer output releases,
  so r is the fifth or sixth edge after ``core_rst_n`` rises. ``cfg_clk``
  rises at edges r+1, r+3 and r+5 with the core domain still in reset, so the
  register block is clocked in reset three times. ``core_reset`` releases
  DIVIDER_LEAD = 6 ``core_clk`` cycles after the divider, at edge r+6, and the
  core domain works from edge r+7.
* ``cfg_phase`` is cleared at edge s+3, so it is 0 from the sixth
  ``core_clk`` edge after ``core_rst_n`` falls at the latest. It follows the
  divider again from the restart (1 in the cycle ending at edge r+1).
* The AXI4-Lite channel and its output enable leave reset at edge r+7, the
  first ``cfg_clk`` edge after ``core_reset`` releases. The ready and valid
  outputs are ANDed with the enable, so they stay low until the register
  block has been clocked in reset and released. The enable adds no cycle,
  since the flops behind the ready and valid outputs are cleared by the same
  reset, but it is kept as a second guard on the outputs.

Six cycles of lead are needed for a register reset that starts while the
divider is held. The ``cfg_rst_n`` synchronizer then needs three ``cfg_clk``
edges after the restart (r+1 to assert its first plain stage, r+3 to assert
its output, r+5 to clear the register values), and all three must come
before the core reads the values at r+7.

Power-up
--------

The order above assumes that the divider is running when the reset asserts.
At power-up, and when the block leaves scan shift, every flop holds an
arbitrary value, and the divider's reset flop may already be set together with
the synchronizer output and its delay stages. The divider is then held from the
first ``core_clk`` edge, ``cfg_clk`` gives no edge before the restart, and the
AXI4-Lite channel flops keep their power-up values through the reset and up to
edge r+1. From the all-ones start this showed as ready and valid outputs high
for six ``core_clk`` edges after ``core_rst_n`` rose. No ``core_clk`` sequence
can tell this state from a divider that stopped after clearing the channel, so
the register block's own state decides.

A held divider is released for one cycle whenever the channel output enable
is still set. The divider then toggles twice, ``cfg_clk`` rises once with
``core_reset`` asserted and clears the channel state, its enable and the flush
command, and the divider is held again from the next edge. A release before
``core_reset`` asserts clears nothing and is repeated every second cycle, so
the channel is cleared by edge s+3 at the latest, as from a running divider,
and ``cfg_phase`` is 0 from edge s+3 as well. The enable is cleared in every
core reset before the divider stops, so in a reset from a running divider the
release never occurs, and the restart and the lead are as described above.
The outputs cannot be gated by ``core_rst_n`` itself, because the raw resets
reach only their synchronizers, and gating them with a ``core_clk`` signal
would put a ``core_clk`` to ``cfg_clk`` path of one cycle on the AXI4-Lite
outputs, against their 800 ps output delay.

The enable starts unknown in the four-state simulation, where the release
condition would otherwise leave the divider unknown for good. The release is
therefore written as the first branch of an ``if`` ahead of the stop, which
the simulation takes as not met, and the AXI4-Lite outputs are checked there
only from the seventh ``core_clk`` edge after ``core_rst_n`` rises. The
release itself is exercised by the testbench runs that sign-off's gate-level
simulation starts from all ones.

Minimum lengths
---------------

A reset is long enough when, while its input is still asserted, every domain
that it reaches has been clocked at least once with its synchronized reset
asserted. After the input rises, every synchronizer keeps its output asserted
for at least four more edges of its own clock. This is longer than the
two-stage pointer synchronizers of the header FIFO, so neither FIFO side can
leave reset and read a pointer from before the reset. ``core_clk`` and
``mac_clk`` must run for the whole minimum length of every reset, and
``cfg_clk`` runs as long as the divider is not held.

.. list-table::
   :header-rows: 1
   :widths: 14 50 20 16

   * - reset
     - what must happen while it is asserted
     - cycles
     - minimum
   * - ``mac_rst_n``
     - ``mac_clk`` side (ingress, FIFO write side) cleared at the fourth edge.
       ``core_clk`` FIFO read side cleared at the fourth edge.
     - 4 ``mac_clk``, 4 ``core_clk``
     - 5.12 ns
   * - ``core_rst_n``
     - core domain cleared at the fifth edge. AXI4-Lite channel state and
       output enable cleared by the ``cfg_clk`` edge at or before the sixth
       ``core_clk`` edge, before the divider stops. Ingress and FIFO write
       side cleared at the fourth ``mac_clk`` edge.
     - 6 ``core_clk`` (including one ``cfg_clk`` edge), 4 ``mac_clk``
     - 6.00 ns
   * - ``cfg_rst_n``
     - register values, channel state and output enable cleared at the
       fourth ``cfg_clk`` edge
     - 4 ``cfg_clk`` (8 ``core_clk``)
     - 8.00 ns
   * - all three together
     - as for ``core_rst_n``. The register values are cleared by edge r+5
       after the restart at the latest (see below).
     - 6 ``core_clk``, 4 ``mac_clk``
     - 6.00 ns

The minimum in ns is the longest of the cycle counts at the specified periods
(4 × 1.28 ns for ``mac_clk``, 6 × 1.0 ns for ``core_clk``, 4 × 2.0 ns for
``cfg_clk``). The minimum-length tests hold ``mac_rst_n`` for 5.2 ns,
``core_rst_n`` and a joint reset for 6.1 ns and ``cfg_rst_n`` for 8.1 ns, just
above the figures, which leaves the last edge its setup time.

In a joint reset ``cfg_clk`` can stop before the ``cfg_clk`` synchronizer of
``cfg_rst_n`` has cleared the register values. The synchronizer's
asynchronous stages hold the assertion while the clock is stopped, whether or
not ``cfg_rst_n`` is still low, and every ``cfg_clk`` edge before the stop
only moves it further. After the restart, edges r+1, r+3 and r+5 therefore
clear the register values at the latest at r+5, before the core works at r+7.
This holds whenever ``cfg_rst_n`` falls no later than ``core_rst_n`` rises,
and whether it is released before, with or after ``core_rst_n``. A
``cfg_rst_n`` that first falls after ``core_rst_n`` rises acts as a register
reset alone, and the core may work for some cycles with the values held
before it.

The reaction of each output to each reset, in cycles, is given in the
interface specification, section Resets at the ports.


Interfaces
==========

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - prefix
     - interface
     - clock
     - signals
   * - ``s_axis_``
     - ingress AXI4-Stream from flow steering
     - ``mac_clk``
     - ``tdata[383:0]``, ``tkeep[47:0]``, ``tuser[95:0]``, ``tlast``,
       ``tvalid``, ``tready``
   * - ``m_axis_``
     - egress AXI4-Stream to the DMA engine
     - ``core_clk``
     - ``tdata[511:0]``, ``tkeep[63:0]``, ``tuser[31:0]``, ``tlast``,
       ``tvalid``, ``tready``
   * - ``s_axil_``
     - AXI4-Lite register slave
     - ``cfg_clk``
     - 12-bit byte addresses, 32-bit data, five channels
   * - ``scan_``
     - test
     - ``scan_clk``
     - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * -
     - clocks, resets, phase
     -
     - ``core_clk``, ``mac_clk``, ``scan_clk``, ``core_rst_n``, ``mac_rst_n``,
       ``cfg_rst_n``, ``cfg_phase``

Formats, handshakes and the register map are given in the interface
specification.


Pipeline
========

The core accepts one operation every two cycles. The two cycles of a slot are
called A and B and alternate globally from the release of the core reset. An
operation is a segment popped from the FIFO or a flush injected by the
scheduler. Taking cycle 0 as the A cycle in which an operation is issued:

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - stage
     - cycle
     - work
   * - P0 issue
     - 0 (A)
     - pop one whole header from the FIFO, parse the layout (VLAN, IPv4 or
       IPv6, timestamp option), compute the tuple tag, read the context state,
       and compute the bypass match and compare
   * - P1 decide
     - 1 (B)
     - take the state from the register files or the bypass, check sequence,
       flags and tuple, fold the payload checksum, choose the action, compute
       the next state
   * - P2 commit
     - 2 (A)
     - write the state, push at most one emit buffer entry, update the
       scheduler's flops
   * - append
     - 4 (A)
     - write the segment's descriptor into its bank, in the A cycle of the
       following slot

Every change to an aggregate (append, open, close) is decided at P1, one
operation per slot, and each decision sees the effect of every earlier one.
Descriptor banks are written only in A cycles and read for flushes only in B
cycles. P1 decides an action that pushes an entry only when an entry is free,
and the pipeline otherwise stalls with the operation held in P1. P1 counts
the free entries after the push of the previous slot. Pushes happen only in
A cycles, so the count seen in the B cycle is exact.

The FIFO's read mux output is captured in a head register in every B cycle,
so that P0 parses from flops. Pops happen only in A cycles and the read
pointer moves only on a pop, so the head register always holds the entry that
the next pop takes. An entry shown valid in an A cycle had passed the first
pointer synchronizer stage when the B cycle began, and the head register takes
it at the end of that B cycle, at the edge at which the second stage first
shows the pointer. The entry, written at the ``mac_clk`` edge that moves the
pointer, therefore has one ``core_clk`` period plus the pointer's own path. The
bound of 750 ps on ``mac_clk`` to ``core_clk`` paths takes from that period the
skew limit of both clocks (80 ps each), the ``core_clk`` setup uncertainty
(30 ps) and 60 ps for the first stage's sampling window and resolution, with
the pointer's path taken as zero, so the entry settles before that edge.

The pop is decided combinationally in the A cycle from the FIFO's valid
output, CTRL.enable, a held segment, an injected flush and ordering rule 5.
Age and register flushes are injected into slots in which P0 has nothing to
pop, which includes every slot while CTRL.enable is 0. A flush that has
waited eight slots takes the next slot, and P0 does not pop in it. A flush is
never issued into the slot of a segment held after a close first. It waits
for the next slot, and its context stays due.

Same-context bypass
-------------------

The state register files are read at P0 and written at P2, so an operation
issued in cycle 2 reads the row that the operation issued in cycle 0 writes in
the same cycle. The register file model returns unknown data for that read, so
a missed bypass shows in simulation. The bypass covers exactly one slot. When
operation S+1 is issued, S's next state is already in a register, so the
context index match and S+1's sequence compare against S's next sequence
number are computed in P0 and registered. In P1 the registered match selects
S's next state or the register file data for all 192 bits, and the registered
compare replaces the compare against the register file. An operation two
slots later reads the written row normally.

The bypass register keeps the next state of the last decision that wrote a
context until the next such decision. The match must be set for an operation
whose context was written by the decision in the slot just before. A match
with an older decision is harmless, because the register file then returns
the same state. An operation stalled in P1 keeps its read data and its match.

A segment held in P1 after a close first is decided again in the next slot
with the state that its own close left. It reads the register file again in
that slot, in the cycle in which its own close writes the row, so the match
selects the bypass.

Actions
-------

At P1 the first row whose condition holds is taken.

.. list-table::
   :header-rows: 1
   :widths: 4 18 64 14

   * - no.
     - action
     - condition at P1
     - entries pushed
   * - 1
     - close first
     - An aggregate is open and the segment brings the new-flow flag, a
       suspect mark, or a tuple tag different from the template's, or will
       pass through (row 2). The close takes this slot. P1 holds the segment
       and decides it again in the next slot, in which P0 does not pop.
     - 1
   * - 2
     - pass through
     - Not coalescable, coalescing disabled, context index at or above
       ``CONTEXTS``, new-flow flag or suspect mark, tuple tag different from a
       valid template, or a segment that would open (no aggregate open, out
       of sequence, or past the byte limit) and close at once (PSH set,
       segment limit 1, or its own IP length at or above the byte limit). A new-flow flag, suspect mark or tag change also clears the
       context's template-valid bit.
     - 1
   * - 3
     - close and open
     - An aggregate is open, and the segment is out of sequence, or its
       payload would take the aggregate's IP length past the byte limit. The
       template is reused.
     - 1
   * - 4
     - append and close
     - An aggregate is open, the segment is in sequence, and it has PSH set,
       or the segment count reaches at least the segment limit, or the IP
       length reaches the byte limit.
     - 1
   * - 5
     - append
     - An aggregate is open, the segment is in sequence, and no limit is
       reached.
     - 0
   * - 6
     - open
     - No aggregate is open and the segment is coalescable. When the
       context's template-valid bit is clear, the entry carries the header as
       a template write, the bit is set and the tuple tag is stored.
     - 0 or 1

A segment with the new-flow flag is therefore always passed through, and the
next coalescable segment of the flow opens the aggregate and writes the
template. Rebinding thus runs at the pass-through rate. The template is never
written from a SYN. The layout flags are part of the tuple tag, so a segment
whose layout differs from the template's (VLAN tag, IP version, timestamp
option) is rebound in the same way. A segment is in sequence when its sequence
number equals the state's next sequence number. The IP length of an aggregate
is its IP header, TCP header and payload bytes together (the IPv6 header's 40
bytes included). The segment limit is compared with at least, so a limit
lowered during an aggregate closes it at its next segment. An open aggregate
never holds more than 16 descriptors.

A flush operation closes its context's aggregate if the aggregate is open
when the flush is decided, and otherwise does nothing. The scheduler picks
only a context whose aggregate is open and whose expired or pending bit is
set, and it drops the picked flush if any decision opens or closes that
context before the flush is issued. The check includes the decision whose
state is written in the issue cycle, and no other decision lies between the
issue and the flush's own decision. Every open and every close clears the
context's expired and pending bits, so a flush never closes an aggregate
opened after it was requested.

Coalescable segments
--------------------

A segment is coalescable when all of these hold:

* EtherType IPv4 or IPv6, with at most one 802.1Q tag
* IPv4 (version 4) with protocol 6 and a 20-byte header, DF set, MF clear and
  fragment offset zero, or IPv6 (version 6) with next header TCP (no extension
  headers)
* ECN field not CE
* TCP flags ACK and possibly PSH, and no other, with NS and the reserved bits
  clear
* TCP header of 20 bytes, or of 32 bytes carrying exactly NOP, NOP and a
  timestamp option (kind 8, length 10)
* payload length in ``tuser`` above zero
* the checksum-verified flag (``tuser[89]``) set
* the header length given by ``tkeep`` equal to the parsed header length

The largest coalescable header (Ethernet, VLAN, IPv6, TCP with timestamps) is
90 bytes.

Tuple tag
---------

The tuple tag is a 10-bit hash of every header field that the rewriter
leaves unchanged and that identifies the flow, so a change in any of them
(MAC addresses, VLAN tag, traffic class, TTL or hop limit, flow label,
addresses, ports, layout) closes the aggregate and invalidates the template.
It is computed at P0. The source vector is the concatenation, most
significant field first, of:

.. list-table::
   :header-rows: 1
   :widths: 50 14

   * - field
     - bits
   * - header bytes 0 to 11 (destination and source MAC), byte 0 in the low bits
     - 96
   * - VLAN TCI as a big-endian word, zero without a VLAN tag
     - 16
   * - traffic class (IPv4 TOS byte)
     - 8
   * - TTL or hop limit
     - 8
   * - IPv6 flow label, zero for IPv4
     - 20
   * - source address, big-endian, IPv4 in the low 32 bits
     - 128
   * - destination address, likewise
     - 128
   * - source port, destination port, big-endian
     - 32
   * - VLAN present, IPv6, timestamp option present
     - 3

The 439-bit vector is zero-extended to 440 bits and cut into 44 chunks of 10
bits, chunk k holding bits 10k to 10k+9. The tag is the XOR of all chunks,
chunk k first rotated left by k mod 10 bits. Fields that change from segment
to segment (lengths, identification, checksums, sequence and acknowledgement
numbers, flags, window, timestamps) are not in the tag. The IPv4
identification is the template's and is not rewritten.

The fields are read at fixed positions that follow only the VLAN tag and the
EtherType, and no length field. Let l be 18 when bytes 12 and 13 hold 0x8100
and 14 otherwise, so the EtherType is in bytes l − 2 and l − 1. The tag is
computed for every segment, coalescable or not, from these positions.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - field
     - EtherType 0x86DD
     - any other EtherType (IPv4 or not IP)
   * - traffic class
     - low half of byte l, high half of byte l+1
     - byte l+1
   * - TTL or hop limit
     - byte l+7
     - byte l+8
   * - flow label
     - low half of byte l+1, bytes l+2 and l+3
     - zero
   * - source and destination address
     - bytes l+8 to l+23 and l+24 to l+39
     - bytes l+12 to l+15 and l+16 to l+19
   * - source and destination port
     - bytes l+40 to l+43
     - bytes l+20 to l+23
   * - timestamp flag
     - byte l+52 is 0x80 and bytes l+60 to l+63 are 1, 1, 8, 10
     - byte l+32 is 0x80 and bytes l+40 to l+43 are 1, 1, 8, 10

The IPv6 flag is set only by EtherType 0x86DD. A header with any EtherType
other than 0x86DD is read as IPv4 with a 20-byte header, so for a non-IP
EtherType the tag takes whatever bytes stand at the IPv4 positions. For an
IPv4 header with options the type of service, TTL and addresses are the real
ones, but the ports are read from the first four option bytes. A timestamp
option anywhere else than after NOP, NOP at the start of a 32-byte TCP header
leaves the timestamp flag clear. None of these segments is coalescable.

The tag of a segment that is not coalescable never changes its action. It
passes through, closing an open aggregate of its context first. It is still
compared with a valid template's tag, so when the two differ the pass-through
clears the template-valid bit and counts as a rebind, and the context's next
coalescable segment opens with a template write. A pure ACK of the flow with
the template's layout leaves the template valid. A segment of the flow with
IPv4 options almost always differs, because its ports are read from the
options, and so does one whose timestamp flag differs from the template's (a
SACK block beside the timestamp option clears the flag, for example). Either
makes the context write its template again.

Where a byte that the tag reads lies outside ``tkeep``, the tag, and so whether
the segment counts as a rebind and clears the template-valid bit, is free. Only
a segment that is not coalescable can have such a byte, and AXI4-Stream gives
null bytes no value.

Checksums
---------

All sums are 16-bit ones' complement sums, in which the carry out of bit 15 is
added back in (the fold) until 16 bits remain.

* The payload checksum in ``tuser[39:24]`` is the sum of the segment's payload
  taken as big-endian 16-bit words from its first byte, an odd last byte
  padded with zero, not complemented.
* The aggregate's payload checksum starts as the first segment's. Each
  appended segment's checksum is added, after swapping its two bytes when the
  aggregate's payload bytes before it add up to an odd number.
* The TCP checksum is the complement of the sum of the pseudo-header, the
  rewritten TCP header with the checksum field zero, and the aggregate's
  payload checksum. The IPv4 pseudo-header holds the source and destination
  addresses, a zero byte, protocol 6 and the 16-bit TCP length. The IPv6
  pseudo-header holds the source and destination addresses, the 32-bit TCP
  length, three zero bytes and next header 6. The TCP length is the TCP header
  length plus the aggregate's payload bytes.
* The IPv4 header checksum is the complement of the sum of the rewritten IPv4
  header with the checksum field zero.

Context state
-------------

.. list-table:: State of one context, 192 bits over the three register files
   :header-rows: 1
   :widths: 40 10 50

   * - field
     - bits
     - updated
   * - next sequence number
     - 32
     - sequence number plus payload length of each segment taken
   * - last acknowledgement number
     - 32
     - from each segment taken
   * - last TSval, last TSecr
     - 64
     - from each segment taken
   * - last window
     - 16
     - from each segment taken
   * - payload bytes in the aggregate
     - 16
     - sum of payload lengths
   * - payload checksum
     - 16
     - see Checksums
   * - segment count
     - 5
     - 1 to 16
   * - PSH
     - 1
     - set by a segment with PSH
   * - tuple tag
     - 10
     - written when the template is written

The scheduler keeps, in flops, for every context an open bit, a template-valid
bit, an expired bit, a pending bit, a suspect bit and a 12-bit age stamp.
Register file contents of a context that is not open are ignored, except the
tuple tag, which stands while the template is valid.


Flush scheduler
===============

An age tick is 64 ``core_clk`` cycles, counted from the release of the core
reset. The age stamp of a context is the tick count at which its aggregate
opened, and its age is the number of ticks since, modulo 4,096. The expiry
check compares eight contexts a cycle with ``AGE_LIMIT`` (a limit of 0 acts
as 1), so every context is compared once in ``CONTEXTS``/8 = 8 cycles. The
expired bit of an open aggregate is set at the first compare at which its age
is at least the limit. An aggregate whose open is written in cycle t reaches
age L at a tick boundary between 64L − 63 and 64L cycles later, so its
expired bit is set between cycles t + 64L − 63 and t + 64L + 8. The bit stays
set until the aggregate closes, so the wrap of the stamp cannot hide an
expiry and an aggregate cannot stay open for ever under saturated ingress.

A FLUSH register write for one context sets that context's pending bit if it
has an open aggregate. A write with bit 31 set sets the pending bit of every
context that has an open aggregate when the scheduler takes the command.
Aggregates opened later are not flushed by it. The scheduler takes each write
once, at the first ``core_clk`` edge that sees the command, and a close
written in the same cycle clears the bit that the write sets.

The scheduler picks among contexts with the expired or pending bit set by
round robin, starting after the context it picked last, or at the lowest due
context after a core reset. It takes the lowest due context above the last
pick, else the lowest due context, and the last pick stands until the next
pick, however long nothing is due. It injects one flush operation per pick as
described under Pipeline. The pick is registered at the end of the first cycle
in which the bit stands, and the flush takes the next A cycle. A flush is
therefore issued at most two ``core_clk`` cycles after that first cycle while
no other context is due, P0 has nothing to pop, P1 holds nothing and no row
2c+1 read waits (section Forced flush latency), or after at most eight slots
more while P0 pops, and its first header beat follows its issue as a forced
flush's follows its pop. STATUS[9] is set while any expired or pending bit is
set or a picked flush waits to be issued.

When the pipeline pops a FIFO entry that carries the resync mark, every
context's suspect bit is set. The marked segment and each context's next
segment are decided as if they carried the new-flow flag. The suspect bit is
cleared by the decision that passes that segment through, and never by a close
first ahead of it or by a flush. A segment held after a close first therefore
still carries the mark in its second slot and cannot open under the old
template. Each such segment with a context index below ``CONTEXTS`` is counted
as a rebind. The mark guards against a lost new-flow flag. After a mac reset or
a dropped transfer, a new flow's flagged first header may be missing, and a
10-bit tag alone would let one flow's data leave under another flow's header
one time in 1,024.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 19 19

   * - store
     - macros
     - organisation
     - written
     - read
   * - template
     - 3 × ``fakeram_256x128``
     - context c in rows 2c and 2c+1, 384 bits a row (header bytes 0 to 47
       and 48 to 95)
     - by the rewriter, from a template write entry, two rows
     - by the rewriter, two rows a flush
   * - descriptor lists
     - 8 × ``fakeram_256x64``
     - descriptor i of context c in bank i mod 8 at row 2c + i/8
     - one append a slot, in cycle 4 (A)
     - row 2c in the B cycle after the decision, row 2c+1 in a later free B
       cycle, all eight banks at once
   * - context state
     - 3 × ``fakeregfile_128x64``
     - 192 bits a context, write mask tied to all ones
     - every slot at P2
     - every slot at P0

The template is kept for the flow and reused by its following aggregates. The
rewriter fills every field that changes. Bytes 90 to 95 of the template hold
the 48-bit layout code, which the rewriter uses in place of a second parse.
It holds the VLAN, IPv6 and timestamp flags, six 7-bit fields (L3 offset, L4
offset, header length, TSval offset, IP header length and TCP header length)
and 3 spare bits. The TSval offset is 0 for a header without the timestamp
option. A fakeram's read data is captured in flops in
the cycle after the read, and descriptor read data is valid two cycles after
the request. The kit's register file model has the wrong ports, so the block
uses its own model of ``fakeregfile_128x64``, with a read port and a write
port, which returns unknown data for a read of the row being written.

The macros are sized for 128 contexts, and ``CONTEXTS`` is 64, so the upper
half of every row range is unused: template rows 128 to 255, descriptor rows
128 to 255 in each bank, and state rows 64 to 127. Template and state
addresses are built from the 6-bit context index with the top address bit
tied to 0. Descriptors are written and read only for contexts with an
aggregate, which are below 64.


Ordering rules
==============

These rules are checked by the protocol models and by the testbench.

1. Descriptors are written one slot late (cycle 4), so a close reads row 2c
   (cycle 3) before an aggregate opened in the same or the next slot writes
   it. The closing segment's own descriptor goes from the pipeline straight
   into its emit entry. The row 2c read of a close is never delayed. It takes
   the B cycle after the push, which is always free of other row 2c reads
   because at most one entry is pushed a slot. Row 2c+1 reads are served
   oldest first in B cycles without a row 2c read. One waits behind at most
   five others (six entries), while a later aggregate of the same context
   needs eight appends, each of which leaves its B cycle free, before it
   writes row 2c+1, so the read comes first.
2. The rewriter owns the template port and serves reads and writes in
   decision order, so a template write never passes an earlier flush of the
   same context.
3. The emit buffer holds six entries. An entry holds a state snapshot with
   either the descriptors, a pass-through header or a template write. Every
   operation pushes at most one entry.
4. Egress packets leave in decision order, so each flow's segments stay in
   order while flow steering keeps the flow on one context. When a flow is
   moved to another context, the order between its packets from the old and
   the new context is free.
5. P0 holds the pop while a flush forced by the head segment could not put its
   first header beat out within 12 cycles of the pop.

Rule 5 rests on the unloaded latency L of the section Budgets, which is at
most 10 cycles, so an entry's first header beat leaves no earlier than
L − 2 = 8 cycles after its push. The backlog B is counted in cycles from the
head's pop and is the larger of two counts kept by the core.

* W is the number of cycles until the egress has sent every entry already
  pushed, with ``m_axis_tready`` high and no entry starting earlier than 8
  cycles after its push. The push of a packet of n beats (3, or 4 for more
  than eight descriptors) sets it to max(W, 8) + n − 1 for the next cycle.
  In every other cycle, including the push of a template write, which sends
  no beat, it counts down by one to zero. It saturates at 63.
* Q is the number of beats pushed and not yet taken by the egress, including
  a packet held by a low ``m_axis_tready``, which W does not see, as it stood
  one cycle earlier. A template write adds nothing to it.

Q is read from a register in P0, a cycle late, because the egress flops sit at
the bottom edge and the state register files in the upper arm, and the pop
drives the files' read enables. No egress flop and no ``m_axis_tready`` path
reaches the read enables in one cycle. Pushes and pops happen only in A cycles,
so no beat is pushed in the B cycle before a pop, and at the pop the late count
is never below the present one and at most one beat above it (the beat taken in
that B cycle). A pop can therefore be held one slot longer than the present
count needs, but never released early. The RTL asserts this at every pop.

Let n be what the entry pushed by the operation in P2 in the head's pop cycle
adds: its egress beats (3 or 4) for a packet, 2 for a template write, whose
two rows occupy the template port ahead of the head's own flush, and 0 when
nothing is pushed. That operation was issued two cycles before the head, so
its beats start no earlier than cycle L − 2 and no later than cycle
max(B, L − 2) counted from the head's pop. A flush forced by the head puts its
first beat out in cycle max(L, max(B, L − 2) + n). With L at most 10 and n at
most 4, L − 2 + n is at most 12, so the flush meets 12 cycles exactly when
B + n is at most 12.

P0 therefore holds the pop while B + n exceeds 12 and the head's context holds
an open aggregate. The open bit is the one left by the decision of the
previous slot (now in P2) when that decision wrote the head's context, taken
from the bypass register, and otherwise the scheduler's open bit. A head
whose context index is at or above ``CONTEXTS``, or whose context has no open
aggregate, cannot force a flush and is never held by this rule. The threshold
is 12, the same figure as the latency limit, for every rewriter depth that
keeps L at 10 or less.

With two flows interleaved at segment limit 16, the two closes fall in
consecutive slots and the segments after them find no open aggregate, so
rule 5 costs no slot. Three or more contexts closing in consecutive slots are
limited by the egress (see Budgets).


Flush, rewrite and egress
=========================

The rewriter takes the emit buffer's entries in order. For an aggregate it
reads the two template rows, takes the state snapshot, and writes these
fields. Every other header byte is the template's.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - field
     - value
   * - IPv4 total length
     - IP header, TCP header and aggregate payload bytes
   * - IPv4 header checksum
     - recomputed (see Checksums)
   * - IPv6 payload length
     - TCP header and aggregate payload bytes
   * - TCP sequence number
     - next sequence number minus payload bytes, modulo 2^32
   * - TCP acknowledgement number
     - last acknowledgement number
   * - TCP window
     - last window
   * - TCP flags
     - ACK, and PSH when the state's PSH bit is set
   * - TSval, TSecr
     - last TSval, last TSecr
   * - TCP checksum
     - recomputed (see Checksums)

The rewriter is a pipeline of at most three registers between the template
capture flops and the egress output register. A pass-through header goes
through the same stages unchanged. A template write entry writes the two rows
and sends nothing. The egress sends the two header beats and then the
descriptor beats of each packet back to back, and the first beat of the next
packet follows the last beat of the previous one without a gap when its header
is ready. The egress starts a packet only once every descriptor row read that
its entry needs has been issued to the banks: row 2c when the aggregate has
descriptors in the banks, and row 2c+1 as well when it has more than eight
there. The read data is captured two cycles after its request, in time for
the first descriptor beat two cycles after the first header beat, so
``m_axis_tvalid`` never falls inside a packet. The second header beat is always sent. ``m_axis_tready`` reaches only
the output skid buffer's control and clock-gate enables. The packet format is
given in the interface specification, section Egress.


Registers
=========

The register block on ``cfg_clk`` holds the enable, coalescing enable, segment
limit, byte limit and age limit, the FLUSH command, STATUS, and 32-bit
counters of segments, aggregates, pass-through packets, out-of-sequence
closes, rebinds and dropped transfers. Core events are counted on ``core_clk``
and read over the synchronous crossing. The dropped-transfer count is made on
``mac_clk`` and crosses as a Gray-coded value, which changes in one bit at a
time. A reset of ingress would change it in many bits at once, so ingress
first raises a hold flag, which crosses beside the count, and clears the count
two ``mac_clk`` edges later, at an edge where the reset stands and stood at the
two edges before. The register block reads
0 while it sees the flag. The flag crosses within 1000 ps, well inside the
2560 ps by which it leads the clear, so no sample that the register block uses
holds bits from both sides of the clear. The map, reset values, clamping
and wrap rules are given in the interface specification, section Register
map.


Budgets
=======

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - figure
     - target
     - how it is met
   * - coalescing rate
     - 2 cycles a segment
     - one slot a segment, appends in A cycles and flush reads in B cycles,
       the one-slot bypass, close and open in one slot, rule 5 free of cost
       for one or two interleaved flows
   * - pass-through rate
     - 3 cycles a segment
     - three egress beats a segment, and six emit entries. Rebinding traffic
       pushes three entries for every two segments (close first,
       pass-through, and the template write of the next open), one every two
       cycles at this rate, and each is held about nine cycles because
       entries are released in order, so five leave no margin (design review,
       V1)
   * - ingress line rate
     - 390.6 Mpps
     - a two-beat header every 2.56 ns at ``mac_clk``, below the core's 500
       Mpps, so ``s_axis_tready`` stays high while segments coalesce

The egress sends one beat a cycle, and a packet of n descriptors takes 2 +
ceil(n/8) beats. When three or more contexts close in consecutive slots, the
closes are therefore limited to one per 2 + ceil(n/8) cycles (four cycles at 16
descriptors), rule 5 holds the pop, and ``s_axis_tready`` can fall at line
rate. Three or more flows sent round robin with equal segment limits close in
this way once per aggregate, which costs up to 2 more cycles per close at 16
descriptors, or up to 2.125 cycles a segment on average. This is a limitation
of the design. Spreading the closes over time would change the aggregate sizes
that the host sees, so it is not done.

Forced flush latency
--------------------

The latency L of a flush forced by a segment is counted in ``core_clk`` cycles
from the cycle in which the segment is popped (cycle 0) to the cycle in which
the first header beat of the flush is on the egress port and taken. It must be
at most 12 cycles with ``m_axis_tready`` high. Unloaded, with the emit buffer
empty, it is at most 10.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - step
   * - 0
     - P0 pops the segment
   * - 1
     - P1 decides the close
   * - 2
     - P2 pushes the emit entry
   * - 3
     - the rewriter takes the entry and reads template row 2c
   * - 4
     - template row 2c+1 read, row 2c leaves the macros
   * - 5
     - row 2c+1 leaves the macros and is captured at the end of the cycle
   * - 6 to 9
     - rewriter logic, with at most three registers
   * - 10
     - the egress output register holds the first header beat on the port

Under load, rule 5 keeps L at 12 or less. No flush is injected while a row
2c+1 read of any emit entry is still unread. Otherwise injected closes, whose
row 2c reads take every following B cycle, could hold back the row 2c+1 read
of a forced flush of more than eight descriptors, and the egress, which starts
a packet only once both its reads are issued, would send its first beat late.
The latency run sweeps age and register flushes across such a forced flush.

Header FIFO depth
-----------------

The FIFO holds four whole headers (768 header bits, 96 ``tuser`` bits, the
7-bit length and the resync mark, 872 bits in all). A write becomes visible to
P0 after two or three ``core_clk`` edges, P0 waits up to one cycle for an A
cycle, and the pop becomes visible to the write side after two or three
``mac_clk`` edges, which makes a round trip of six to seven ``mac_clk`` cycles.
At line rate a header takes two ``mac_clk`` cycles, so four entries (eight
cycles) cover the round trip. ``s_axis_tready`` is decoded from the write
pointer and the synchronized read pointer flops without a further register, and
beat 0 of the next header is held in the assembly register while the FIFO is
full, so a full FIFO costs no line-rate cycle.

Bypass loop
-----------

The loop from the register file outputs through the bypass select,
sequence compare, checksum fold and next-state select back to the bypass
register must close in 1 ns at SS. The register file's clock to output is
218 ps in its typical Liberty, 252 ps with the 10% derate for a typical-only
view and 5% OCV. With the select registered, about 600 ps remain for the mux,
compare, fold and next-state select. This needs LVT cells and adders mapped for
speed (no full-adder chains). The figure is an estimate because the register
file has only a typical view, and placed timing at SS gives the real one.


Size estimate
=============

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - unit
     - module
     - flops
     - cells
   * - ingress and header FIFO
     - ``rsc_ingress``, ``rsc_header_fifo``
     - 4,000
     - 8,000
   * - parse and pipeline registers
     - ``rsc_pipeline``
     - 2,000
     - 5,000
   * - validator and bypass
     - ``rsc_validator``
     - 300
     - 4,000
   * - flush scheduler
     - ``rsc_flush_scheduler``
     - 2,400
     - 7,000
   * - template and descriptor control
     - ``rsc_template_store``, ``rsc_descriptor_store``
     - 300
     - 2,500
   * - emit buffer, six entries
     - ``rsc_emit_buffer``
     - 7,600
     - 10,800
   * - header rewriter
     - ``rsc_header_rewriter``
     - 3,500
     - 11,000
   * - egress
     - ``rsc_egress``
     - 1,200
     - 3,500
   * - registers
     - ``rsc_regs``
     - 800
     - 3,000
   * - total
     - ``alphorn_rsc``
     - 22,100
     - 54,800

The counts are the estimate before repair at 128 contexts, with about 1,260
flops and 1,800 cells for each emit entry. The first synthesis, at 128
contexts and with five emit entries, gave 83,426 cells and 20,421 flops, and
``CONTEXTS`` was set to 64, which halves the flush scheduler's per-context
flops and its expiry scan. The synthesis count at 64 contexts replaces the
estimate before the outline is fixed.


Floorplan
=========

The outline is an L in a 1.5:1 bounding box of width W and height H, with the
notch for flow steering in the upper right, 0.4 W wide and 0.45 H tall. The
die is drawn as the L polygon, whose area is 0.82 W H.

The estimate gives 22,100 scan flops at 0.36 um² (``SDFHx1``) and 32,700
other cells at about 0.10 um², or about 11,200 um² of cells. The macros take
10,674 um² (3 × 1,404 um², 8 × 702 um², 3 × 281 um²). At 53% starting
utilization the L needs about 41,300 um², so 1.23 H² = 41,300 gives H of about
183 um and W of about 275 um. W and H are fixed at RTL freeze from the trial
synthesis, and are not changed after it.

RTL freeze
----------

The RTL is frozen at the registered egress backlog of rule 5 (77,027 cells and
21,431 flops at synthesis). The outline is 286.362 by 190.890 um (5,303 sites
by 707 rows, 54,664 um² of bounding box), with the notch from x = 171.828 um
and y = 105.030 um. The L holds 44,830 um², and the frozen RTL fills it to
53.0% at the start: 11,539 um² of cells, 1,555 um² more once the flops become
scan flops, and 10,674 um² of macros. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit and in the run
records.

Three changes have been made since the freeze. In run 7 the hold report at FF
showed ``cfg_phase`` at -282.7 ps, on the path from the divider flop, whose
clock is ahead of the core tree, through the divider's output inverter. The
flow keeps that net as built, so hold repair cannot reach the path.
``cfg_phase`` was therefore moved to its own toggle flop on the core tree, as
described in section Clock structure. The change adds one flop, and leaves the
ports, the function of ``cfg_phase`` and the outline as they were.

In run 8 the sign-off gate-level simulation of the synthesized and the final
netlists failed every testbench run from the all-ones start, while the three
random starts passed:

.. code-block:: text

   BENCH FAIL at 12.500 ns: AXI4-Lite output high 1 core_clk edges after core_rst_n rose
   BENCH FAIL at 17.500 ns: AXI4-Lite output high 6 core_clk edges after core_rst_n rose
   BENCH FAIL at 17.500 ns: AXI4-Lite bvalid without an outstanding write

The RTL fails in the same way from all ones. The divider was held from the
first edge, so the register block saw no ``cfg_clk`` edge in reset (section
Power-up). A held divider now runs one more ``cfg_clk`` edge while the
AXI4-Lite channel enable is still set. The change adds one term to the
divider's reset and one output of ``rsc_regs``, and leaves the ports, the
release order, ``cfg_phase`` and the outline as they were.

The sign-off RTL comparison of a synthesis-only netlist failed on 24 register
next states. They were the emit entry copies of four bits of the layout code
registered at P1 (bit 1 of the L3 offset, bits 1 and 5 of the L4 offset and
bit 1 of the header length), which are 1 for every header class. That register
has no reset, so synthesis took its power-up value to be the constant and
removed the four flops, while the comparison leaves the RTL's power-up value
free. P1 now registers only the three class flags (VLAN, IPv6, timestamp), and
the layout code is built from them where the emit request is assembled, in the
same way as at P0. The change removes 45 flops from the RTL and 16 from the
netlist, and leaves the ports, the layout code written to the template and the
outline as they were.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - region
     - contents
     - reason
   * - bottom edge strip
     - egress registers and skid buffer, lanes in ``tdata`` order
     - egress pins on the bottom edge
   * - above the strip, middle and right
     - eight descriptor banks in one row of four facing pairs
     - their read data goes a short way up into the emit buffer
   * - left end, beside the bank row and up into the upper arm
     - three template macros side by side, pins facing east
     - the 768-bit template reads reach the rewriter without crossing the
       core
   * - lower band, between the templates and the notch
     - rewriter
     - between templates, emit buffer and egress
   * - under the notch, above banks 4 to 7
     - emit buffer, and the FIFO write side along the notch's bottom edge
     - between the banks and the rewriter, ingress pins on the notch's inner
       edges
   * - upper arm, at the inside corner and left of it
     - FIFO read mux, P0 to P2, validator, the three state register files
       facing one channel
     - the 872-bit FIFO read goes straight into the head register ahead of
       P0, and the bypass loop sits between the register files
   * - upper left
     - flush scheduler arrays, registers
     - AXI4-Lite and scan pins on the left edge

The band under the notch is 0.55 H, about 100 um, too low for an 84 um
template above a 42 um bank, so the templates stand beside the bank row's left
end and reach into the upper arm. The line below the notch's inside corner is
the most crowded cut of the block (FIFO read, descriptor reads, lane wiring),
so the FIFO read mux sits on the P0 side of it and the emit buffer on the bank
side. The first global route checks this cut.

Macros are placed only as R0 or MY, pins facing their logic, with a channel of
at least 10 um on the pin side. Pins are placed one by one with ``place_pin``,
because ``place_pins`` with side constraints crashes on the L-shaped die in
OpenROAD 26Q2. Signals route on M1 to M7. The block's grid ends on M7, whose
straps are its supply pins, and M8 and M9 stay free for the top's grid.


Clock structure
===============

The clock pins sit low on the left edge, just above the templates, and the
three scan muxes stand beside them. ``scan_clk`` drives the muxes through a
BUFx12f at its pin (the placer's input buffer there is taken out), and ``core_clk`` and ``mac_clk`` drive their muxes
directly. The divider is clocked straight from the ``core_clk`` mux output,
ahead of the core tree and outside its balancing, so the ``cfg_clk`` path from
the pin to the registers stays short. A data path from the divider flop to a
``core_clk`` register would see that lead as hold skew, on nets that the flow
keeps as built, so the divider state drives only the clock buffer and the
flop's own input. ``cfg_phase`` is taken from ``phase_toggle`` on an ordinary
``core_clk`` leaf instead. Both toggle flops leave reset on the same edge and
then stay in step.

Each mux drives a BUFx24 beside it, and from there a trunk runs to the
distribution point of its domain (``core_clk`` at the centroid of its
entries, ``mac_clk`` at the inside corner). Below the trunk the distribution
has three buffered levels:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - cell
     - drives
   * - root
     - BUFx24
     - up to nine branch drivers (``core_clk``) or two (``mac_clk``), from the
       distribution point
   * - branch
     - BUFx24
     - up to four taps, from the centre of their part
   * - tap
     - BUFx24
     - up to 24 gate clones, first stages and macro buffers within 80 um
       (width and height together)
   * - gate clone, first stage or macro buffer
     - ICGx4, BUFx8 or BUFx16f
     - up to 16 registers within 30 um, or one macro clock pin

Every register is four buffers and a gate below its trunk. An entry that lies
within 90 um of the ``mac_clk`` trunk's first driver (x and y distance
together), and nearer to it than half its distance to the distribution point,
is left out of that domain's distribution and given one of its own from the
trunk's start (a root, a branch driver and a tap, the same three levels), with
BUFx2 delay cells in front of its root that bring those entries to the
domain's target. Their groups are left out of the target's percentile. These are the
ingress registers beside the mux on the left edge, which the distribution at
the inside corner would reach only by running its wire back the trunk's way.
The parts are made
by splitting the entries, then the taps, then the branch drivers in halves
across their longer spread, so a domain with 1,831 entries (``core_clk``) gets
130 taps, 34 branch drivers and four root buffers. The root buffers stand side
by side at the distribution point, so the trunk ends on a few inputs of
2.3 fF each. Each stage is loaded mostly by its wire, and the fanouts keep
each net short enough that the stage stays near 40 ps at SS, with up to
50 ps more in the root nets' wire to the farthest branch drivers.

The trunk and root nets are routed first, on their own and on M6 and M7, and
their wires are then fixed, so that later global routes count them against
the capacity and the detailed router leaves them as they are. Their cells may
no longer move or change size after that. The branch, tap and gate nets route
on M4 to M7 with the other clock nets, and the leaf nets as signals on M2 to
M7. Every net above the leaves takes the minimum width and twice the spacing
on M6 and M7, because the width tables of those layers allow no even multiple
of the minimum width. The distribution buffers, the port buffer, the macro
buffers and the gate clones are SLVT, which saves about 8 ps a stage at SS.

A register group is split further while its registers' box overlaps a macro, so
that no leaf net runs round one. Each group is padded with BUFx2 delay cells in front
of its entry (clone,
first stage or macro buffer) until its mean arrival is within half a cell of
its domain's target, the 90th percentile of the gated groups' arrivals. The
groups near the distribution point, gated or not, are the ones padded, and
the latest groups get none, so the padding sets the skew and leaves the
insertion delay to the farthest branches.

The padding is sized on the placement estimate. After the ECO, on the routed extraction at
SS without derates, the flow's clock trim stage takes the delay cell out of each group
whose registers all arrive after its domain's 99th percentile, where that brings them
nearer the domain's median, and adds delay cells in front of the ``mac_clk`` near root
while each brings its registers nearer the median. Run 20's extraction, before the stage,
had one tap's six ``core_clk`` groups 30 to 38 ps after the median and the near
``mac_clk`` registers 34 ps ahead of theirs at FF.

``cfg_clk`` clocks 152 registers beside the register block. Its mux's driver
feeds their gate clones and first stages directly, without taps, and it is
padded in front of that driver until its median register trails the median
``core_clk`` register by 35 ps at SS. The ``core_clk`` trunk and root nets
are wire, which does not speed up at FF, while the divider's path is cells,
so the lag shrinks by about 35 ps from SS to FF and stays at or above zero
there.

.. list-table:: Insertion delay budget at SS, nominal, latest register
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - ``core_clk``
     - ``mac_clk``
     - ``cfg_clk``
   * - pin and scan mux
     - 30 ps
     - 30 ps
     - 30 ps
   * - trunk (BUFx24, 150 to 180 um of M6 and M7, up to five root inputs)
     - 60 ps
     - 60 ps
     -
   * - root, branch and tap, with their wire
     - 165 ps
     - 150 ps
     -
   * - trunk driver tap, divider flop, clock buffer, ``cfg_clk`` mux and
       its driver, with the lag's delay cells
     -
     -
     - 240 ps
   * - gate clone or first stage, and leaf wire
     - 30 ps
     - 30 ps
     - 45 ps
   * - latest register
     - 285 ps
     - 270 ps
     - 315 ps
   * - limit
     - 350 ps
     - 350 ps
     - 420 ps

The budget leaves about 65 ps between the latest register and the limit for
what the estimate of the routed wire misses, mostly coupling. Skew is held
within 60 ps at SS. In shift mode ``scan_clk`` reaches the three muxes' scan
inputs from one net. Nothing there stands for the divider's path, and the
``mac_clk`` tree below its mux is shorter than the ``core_clk`` tree, so
delay cells on the ``cfg_clk`` and ``mac_clk`` muxes' scan inputs bring the
``cfg_clk`` median register 35 ps after the ``core_clk`` median, and the
99th-percentile ``mac_clk`` register to at most the 99th-percentile ``core_clk``
register. The late registers set the insertion, and the ``mac_clk`` median sits
lower in its range than the ``core_clk`` median does. ``scan_clk``
then reaches every chain register within the same 80 ps skew and 350 ps
insertion as the functional clocks, through its port buffer (about 15 ps).
The divider flop is on no chain and is clocked ahead of the ``core_clk`` tree
on purpose, so it is not counted in the ``scan_clk`` figures. Hold in shift
mode is mended at global routing in a session of that mode, because the
functional session leaves the crossings between the domains without a hold
check.

The NIC top balances its clocks to the insertion of the routed block, which
the integration notes give per domain and corner.


Scan and clock gating
=====================

Flops are swapped to ``SDFH`` scan flops by a script on the database after
floorplan, and stitched by location after global placement into 16 chains.
The chains are allotted to the ``core_clk``, ``mac_clk`` and ``cfg_clk``
branches in proportion to their flops (about 12, 3 and 1 at the estimate). No
chain crosses branches, so no lockup latch is needed. ``SDFH`` has only an
inverted output, so each chain's parity is known and is checked by the shift
simulation. Synchronizer and reset synchronizer flops (``DFFASRHQNx1`` for the stages that
are set asynchronously) are left out of the chains, and so is the divider flop,
whose clock is tapped ahead of the ``core_clk`` tree. ``phase_toggle`` and
``cfg_phase`` are ordinary ``core_clk`` registers and are in the chains. The
core reset that follows shift clears ``phase_toggle`` and the divider on the
same edge.

``scan_en`` reaches the flops through a buffer at its port, one buffer per chain and
one per run of 32 flops along the chain. ``scan_mode`` and every ``scan_in`` also get
a buffer at the port when the chains are stitched, because the ports were buffered
before the chains joined them, and ``buffer_ports`` leaves inputs under case analysis
alone.

Wide load-enabled registers (FIFO entries, pipeline header registers, emit
buffer entries, egress registers) are clock-gated through ``rsc_clock_gate``
(``ICG`` cells), whose test enable is ``scan_en`` ANDed with ``scan_mode``. The
platform's dont-use list bars ``SDF*`` and ``ICG*``, so the flow lifts it for
these cells.


Cells and repair
================

LVT is the main threshold (flops, the trunk's muxes, most logic). The tree
stage places SLVT cells of its own for the distribution buffers, the port
buffer and the gate clones (about 1,900 cells). Other SLVT cells are barred
through synthesis and placement and are taken only by repair after the tree,
mostly as swaps on the paths that need them. All SLVT cells together stay
within 25% of cells. Adders are mapped for speed, not as full-adder chains.

Hold is repaired with ``HB4xp67``, which gives the most delay per area of the
kit's buffers and delay cells at the fast corner (about 35 ps for 0.102 um²,
64 ps at the slow corner). The platform bars every ``*xp*`` cell, so the
flow lifts ``HB4xp67`` for hold repair alone. Every other buffer is barred
while hold is repaired, and ``HB4xp67`` is barred everywhere else. The plan
is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - hold repair
   * - clock tree stage
     - ``repair_timing -hold`` at the slow and fast corners together, margin
       5 ps, with ``scan_en`` left free so that the shift paths along the
       chains are repaired with the functional clocks
   * - global route
     - up to three rounds of one ``HB4xp67`` in front of each short endpoint,
       on global-route parasitics, first in a ``func`` session and then in a
       ``shift`` session, where the crossings between the domains are timed
       on ``scan_clk``; an endpoint needs 130 ps of setup slack
   * - ECO on the extracted routed database
     - one ``HB4xp67`` in front of each short endpoint a round, four rounds,
       in both modes, except where the endpoint's setup slack is under 80 ps
   * - sign-off
     - hold judged at SS, TT and FF in ``func`` and ``shift``, one corner at
       a time

The typical corner is not loaded in the flow, since it lies between the other
two. The own cell-share script reports hold-buffer area against 10% of the
routed standard-cell area (about 1,500 um² at run 14's 14,900 um²), by cause:
macro pins, the divided clock, shift chains and other.

Clock slew is limited to 60 ps at TT on every register and macro clock pin,
which the sign-off's clocks check reads. The SDC sets no clock-path slew
limit of its own. Each stage's wire is kept short enough for its driver, so
that the limit holds with room at TT.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - limit
   * - setup and hold at SS with 5% OCV, both modes
     - met
   * - hold at TT and FF
     - met
   * - forced flush latency, ``m_axis_tready`` high
     - 12 ``core_clk`` cycles (10 unloaded)
   * - coalescing rate, one or two interleaved flows
     - 2,000 cycles per 1,000 segments
   * - pass-through rate
     - 3,000 cycles per 1,000 segments
   * - hold buffers
     - 10% of standard-cell area
   * - skew per domain
     - 80 ps
   * - insertion delay
     - 350 ps, 420 ps for ``cfg_clk``
   * - SLVT cells
     - 25% of cells
   * - static IR drop per rail
     - 2%, of which the block takes 1%
   * - starting utilization over the L
     - 53%

No target has been measured yet. The runs that give them are named under
Verification and in the design review.


Verification
============

The specification and a Python reference model come before the RTL. The
self-checking testbench is written from this specification by someone other
than the RTL's author. It compares each flow's egress stream with the model
where the outcome is deterministic, and otherwise checks that every descriptor
of a flow leaves exactly once and in order, that every header checksum is
valid, and that sequence numbers are contiguous. Each run has a watchdog and
ends with ``BENCH PASS``, and all twelve together take less than 40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - content
   * - ``workload``
     - every specified period (``core_clk`` 1.0 ns, ``mac_clk`` 1.28 ns,
       ``scan_clk`` 10 ns toggling), mixed coalescing traffic at line rate
       with age flushes, ``s_axis_tready`` high at line rate. Gives the
       activity for power.
   * - ``saturation``
     - ``mac_clk`` at 0.5 ns. Prints ``FIGURE coalesce_cycles_per_kseg N``,
       the larger of one flow and two interleaved flows at segment limit 16,
       and ``FIGURE passthrough_cycles_per_kseg N``, the largest of PSH on
       every segment, non-coalescable segments, and rebinding traffic, each
       over 1,000 segments.
   * - ``latency``
     - forced flushes with closes queued ahead. Prints
       ``FIGURE flush_latency_cycles N``, the largest seen.
   * - ``ordering``
     - out-of-sequence close, byte-limit close, rebind with an open aggregate,
       SYN with the new-flow flag and then data, coalescing disabled and
       enabled during traffic, CE segment in an aggregate, TTL change, 54-byte
       header, tag change on a valid template, flush round robin after an
       idle spell (aggregates on contexts 2, 23 and 48, FLUSH of 23, 23
       opened again, FLUSH of all: the packets must leave for 48, 2, 23)
   * - ``limits``
     - segment limit changed during an aggregate, limits 1 and 16, jumbo
       segments up to the byte limit, age expiry under saturated ingress,
       FLUSH writes of one context and of all during traffic
   * - ``stalls``
     - long ``m_axis_tready`` stalls, FIN and pure ACK on open aggregates, emit
       buffer full
   * - ``errors``
     - wrong beat counts at full rate, malformed headers, DROPPED read back,
       resync mark after a drop
   * - ``reset_mac``
     - ``mac_rst_n`` alone during traffic at minimum length, an access in the
       first cycle after release, DROPPED read back to back across a reset
       from counts of 2 and 4 (each read the count before or 0)
   * - ``reset_core``
     - ``core_rst_n`` alone during traffic at minimum length, an AXI4-Lite
       write in flight, an access in the first cycle after release
   * - ``reset_cfg``
     - ``cfg_rst_n`` alone with a read outstanding, an access in the first
       cycle after release
   * - ``reset_joint``
     - all resets together at minimum length from a random start, and each
       reset in each cycle of a FIFO transfer between clocks
   * - ``random``
     - random mixed traffic and random ``tready`` stalls, compared flow by
       flow with the model (``+seed=1``)

The saturation figures count ``core_clk`` cycles between the acceptance of the
second beat of header k and of header k + 1,000 while the FIFO stays full,
since each pop frees one entry. With ``mac_clk`` at half the ``core_clk``
period the acceptance edges fall on ``core_clk`` edges, so the count is exact.
In the latency run the pop is not visible at the ports. The run takes the pop
as the A cycle starting at the second ``core_clk`` edge after the ``mac_clk``
edge that accepts the header's second beat, the earliest that the FIFO
crossing allows, so its figure is an upper bound on L.

Assertions in the RTL, active from the first divider reset, check at every
``core_clk`` edge that ``phase_toggle`` equals the divider state, and that
``cfg_phase`` was 1 in exactly the cycles that ended with a rising edge of the
divider state. Another checks at every ``mac_clk`` edge that the Gray-coded
dropped-transfer count changes in at most one bit, except where the reset's
hold flag stood at the two edges before (section Registers); it is active from
the third ``mac_clk`` edge after the first reset that it sees. Synthesis removes
them and the flops that serve them.

Beyond the bench, sign-off runs the testbench on the synthesized and final
netlists, coverage (90% of lines and branches) and mutants. The project's own
scripts run a scan shift simulation through every chain, a four-state Icarus
simulation in which no control output is unknown after reset, run twice: from
an unknown start, and from a start in which the ``mac_clk`` reset
synchronizers show the reset as 1, 0, 1 at the first three edges and the
dropped-transfer count and its check copy hold nonzero values, through which
the RTL checks must hold; and the insertion-delay, skew, SLVT share,
hold-buffer area and utilization checks.


Protocol models
===============

Two Murphi models check the coalescing protocol at the smallest size at which
requests collide. ``make model`` compiles them with rumur, builds the C with
``-O2 -mcx16`` and runs each under a limit of 300 s on four threads, outside
CI. Fields without meaning (an empty FIFO slot, the state of a closed context,
a descriptor already read) are undefined, so any read of them is an error.
Deadlock is checked as a liveness property: a state with nothing decided,
queued or pending stays reachable.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - model
     - what it checks
     - size and run
   * - message model
     - Decisions one action at a time, with the action table, rebinding,
       resync mark, age and FLUSH requests, emit buffer, template store and
       egress. Every descriptor leaves once, in pop order, under its own
       flow's template. A flush closes only a due aggregate. A message that a
       state does not expect is an error.
     - 2 contexts, 2 flows, 4 sequence numbers, segment limit 2, FIFO 2, emit
       buffer 2, 5 segments per run. 2,154,938 states in 28 s.
   * - pipeline model
     - P0 to P2 and the append cycle by cycle, with the state register file,
       the bypass, descriptor banks in A and B cycles, emit buffer and
       template port. Ordering rules 1 to 4, no use of a register file read of
       a row being written, no stale state.
     - 2 contexts, 2 banks, segment limit 4, emit buffer 3, 8 operations per
       run, 1-bit sequence numbers. 2,966,390 states in 82 s.

The message model leaves out the byte limit and coalescing enable, which take
the same paths as an out-of-sequence and a non-coalescable segment, as well as
resets, timing and rule 5. The pipeline model leaves out rule 5, the
eight-slot wait of a flush, the two port cycles of the template rows, the
rewriter stages, the capture cycle of the bank read data and the FIFO, and
reduces the expired and pending bits to the choice of any open context. It was
run with three emit entries, not six, because three already take 82 s.

The rules that the models needed are stated in this specification (suspect
mark, stale flush, held slot, bypass, row reads, free entry count, flows moved
between contexts). Each model has broken variants that must end in an error
trace, and each trace is a directed case of a bench run, listed in the design
review. The models, their variants and the traces are described in the
document Protocol models.
