=====================
alphorn-rsc interface
=====================

This document gives everything that can be seen at the ports and registers of
``alphorn_rsc``. The internal rules behind it (actions, checksums, scheduler,
budgets) are given in the specification. Byte i of a header or of a beat is
``tdata[8i+7:8i]``, AXI4-Stream byte lane order.


Ports
=====

Ports are listed in the order of the module header.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``mac_clk``
     - in
     - 1
     -
     - ingress clock, 781.25 MHz, asynchronous
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``mac_rst_n``
     - in
     - 1
     - asynchronous
     - ingress reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - register reset, active low
   * - ``cfg_phase``
     - out
     - 1
     - ``core_clk``
     - 1 in the ``core_clk`` cycle at whose end a ``cfg_clk`` rising edge
       occurs
   * - ``s_axis_tdata``
     - in
     - 384
     - ``mac_clk``
     - header bytes, 48 a beat
   * - ``s_axis_tkeep``
     - in
     - 48
     - ``mac_clk``
     - header byte valid
   * - ``s_axis_tuser``
     - in
     - 96
     - ``mac_clk``
     - segment fields, sampled on the first beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``mac_clk``
     - last beat of a transfer
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``mac_clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``mac_clk``
     -
   * - ``m_axis_tdata``
     - out
     - 512
     - ``core_clk``
     - header bytes or descriptors, 64 bytes a beat
   * - ``m_axis_tkeep``
     - out
     - 64
     - ``core_clk``
     -
   * - ``m_axis_tuser``
     - out
     - 32
     - ``core_clk``
     - packet fields, constant over a packet
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of a packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     -
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     -
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``cfg_clk``
     - byte address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - byte enables
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - ``cfg_clk``
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_araddr``
     - in
     - 12
     - ``cfg_clk``
     - byte address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     -
   * - ``s_axil_rresp``
     - out
     - 2
     - ``cfg_clk``
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``cfg_clk``
     -
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` on every clock branch
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable, effective only with ``scan_mode`` high
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs, low in the RTL and driven by the chains in the netlist

``cfg_clk`` is not a port. The AXI4-Lite ports are timed against it, and a
master on ``core_clk`` steps with it by ``cfg_phase`` (see the integration
notes). Every control output (valid, ready, ``tlast``, ``tkeep``, ``tuser``,
responses, ``cfg_phase``) comes from flops with reset. ``s_axis_tready`` is
decoded from such flops, and the AXI4-Lite ready and valid outputs are ANDed
with an output enable flop. No output depends combinationally on an input.


Ingress
=======

A header arrives as one transfer of two beats. Beat 0 carries header bytes 0
to 47 and beat 1 bytes 48 to 95, with ``tlast`` on beat 1. ``tkeep`` is set from
lane 0 upwards without gaps, on beat 0 in full and on beat 1 for the bytes
beyond 48. A header of fewer than 48 bytes has ``tkeep`` set from lane 0 on
beat 0 and all zero on beat 1. The header length is the number of set
``tkeep`` bits over both beats (1 to 96). ``tuser`` is sampled on beat 0, and beat 1's ``tuser`` is ignored.

.. list-table:: Ingress ``tuser``
   :header-rows: 1
   :widths: 14 30 56

   * - bits
     - field
     - use
   * - [7:0]
     - context index
     - from flow steering, 0 to ``CONTEXTS`` − 1 (0 to 63). A larger index
       passes the segment through.
   * - [23:8]
     - payload length
     - bytes of TCP payload in the host buffer
   * - [39:24]
     - payload checksum
     - 16-bit ones' complement sum of the payload as big-endian words from
       its first byte, not complemented
   * - [87:40]
     - host buffer address
     - 48 bits
   * - [88]
     - new flow
     - set by flow steering on the first segment after it binds the context to
       a new flow
   * - [89]
     - checksum verified
     - the payload checksum has been checked against the segment
   * - [95:90]
     - unused
     - ignored

A transfer with a wrong beat count is dropped and counted once in DROPPED, at
the beat that makes the count wrong: a beat 0 with ``tlast``, or a beat 1
without it. A transfer of one beat (``tlast`` on beat 0) is dropped. A transfer without
``tlast`` on its second beat is dropped together with every following beat up
to and including the next beat with ``tlast``. The beat after that is taken as
beat 0. The first header after a dropped transfer, a mac reset or a core reset
carries the resync mark, and the block then treats the next segment of every
context, that header's included, as the first of a new flow.

``s_axis_tready`` is low while the mac domain is in reset. Otherwise it is low
only while the ingress waits for a beat 1 and the header FIFO is full. Beat 0
is always accepted and waits in the assembly register, and beats being
discarded after a wrong count are always accepted. ``s_axis_tready`` is decoded
from ``mac_clk`` flops and does not depend on ``s_axis_tvalid``. With coalescing
traffic at the specified periods it stays high, except while three or more
contexts close in consecutive slots (the specification, section Budgets). It
also falls under pass-through traffic above 333 Mpps, while CTRL.enable is 0,
and while a core reset holds the FIFO.


Descriptor
==========

A descriptor is 64 bits: ``[15:0]`` the payload length and ``[63:16]`` the host
buffer address, both from the segment's ``tuser``.


Egress
======

Every packet is two header beats followed by ceil(n/8) descriptor beats, where
n is the descriptor count (1 to 16). ``tlast`` is set on the last beat.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - beat
     - ``tdata``
     - ``tkeep``
   * - 0
     - header bytes 0 to 63
     - bit i set for i < min(L, 64)
   * - 1
     - header bytes 64 to 127 (only 64 to 95 can be nonzero)
     - bit i set for i < L − 64, all zero when L ≤ 64
   * - 2 and 3
     - descriptor i in lane i mod 8 (``tdata[64l+63:64l]`` for lane l),
       descriptors 0 to 7 in beat 2 and 8 to 15 in beat 3
     - eight bits set for each used lane

L is the header length. Bytes outside ``tkeep`` are zero. Beat 1 is always
sent, even with ``tkeep`` all zero.

.. list-table:: Egress ``tuser``, constant over a packet
   :header-rows: 1
   :widths: 14 30 56

   * - bits
     - field
     - value
   * - [7:0]
     - context index
     - as received in ingress ``tuser[7:0]``
   * - [12:8]
     - descriptor count n
     - segments in the packet, 1 to 16
   * - [19:13]
     - header length L
     - for an aggregate, the parsed length of the segment that wrote the
       template. For a pass-through packet, the ingress header length.
   * - [20]
     - kind
     - 0 aggregate, 1 pass-through
   * - [31:21]
     - zero
     -

An aggregate's header is the template rewritten as the specification, section
Flush, rewrite and egress, states. A pass-through packet carries its header
unchanged, with its own single descriptor. Descriptors of an aggregate are in
arrival order. Packets leave in the order in which they were decided, so the
segments of each flow leave in arrival order while the flow stays on one
context.

``m_axis_tvalid`` stays high from the first to the last beat of a packet, and
``tdata``, ``tkeep``, ``tuser`` and ``tlast`` are held while ``m_axis_tready`` is
low. ``m_axis_tvalid`` does not depend on ``m_axis_tready``. Only a core reset
ends a packet early, without ``tlast``.


AXI4-Lite
=========

The slave runs on ``cfg_clk`` and decodes all 12 address bits, so an address
whose bits ``[1:0]`` are not zero is not in the map.

* ``awready`` and ``wready`` are registered and rise together, for one cycle,
  in the cycle after one in which ``awvalid`` and ``wvalid`` are both high and
  no write response is pending. The master must hold both valid signals until
  then. ``bvalid`` is high from the next cycle until ``bready`` is high.
* ``arready`` is registered and rises for one cycle in the cycle after one in
  which ``arvalid`` is high and no read response is pending. ``rvalid`` with
  ``rdata`` is high from the next cycle until ``rready`` is high.
* A write therefore takes at least three ``cfg_clk`` cycles from the valid
  signals to the response handshake, and the next write can be accepted only
  after ``bvalid`` has fallen. A read likewise takes at least three cycles.
* The write and read channels are independent. One write and one read can
  complete at the same ``cfg_clk`` edge. A read of a register written at the
  same edge returns the old value.
* A write takes effect at the ``cfg_clk`` edge of its handshake.
* A write updates only the bytes enabled by ``wstrb``. A write with
  ``wstrb`` zero to a writable register changes nothing and gets OKAY.
* An address not in the map gets SLVERR, and a read of it returns zero. A
  write to a read-only register gets SLVERR and has no effect. Unused bits read
  as zero.

CTRL and AGE_LIMIT act from the ``core_clk`` cycle after the ``cfg_clk`` edge
that writes them. SEG_LIMIT and BYTE_LIMIT act on operations issued from that
cycle, whose decisions follow one cycle later. A register reset acts with the
same timing.


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 10 60

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0x3
     - [0] enable. With 0 the core pops nothing and ingress backs up, while
       decided packets and age and FLUSH flushes go on.
       [1] coalescing enable. With 0 every segment passes through, an open
       aggregate of its context being closed first.
   * - 0x004
     - SEG_LIMIT
     - RW
     - 16
     - [4:0] segments per aggregate, 1 to 16, written with ``wstrb[0]``
   * - 0x008
     - BYTE_LIMIT
     - RW
     - 65,535
     - [15:0] bound on the aggregate's IP length, IP and TCP headers included
   * - 0x00C
     - AGE_LIMIT
     - RW
     - 64
     - [11:0] age limit in ticks of 64 ``core_clk`` cycles, stored as
       written, 0 acting as 1
   * - 0x010
     - FLUSH
     - WO, reads 0
     - none
     - write [31] to flush every open aggregate, else [7:0] is the context to
       flush
   * - 0x014
     - STATUS
     - RO
     - 0x500
     - [7:0] open aggregates (0 to 64), [8] emit buffer empty, [9] an
       expired or pending bit is set or a picked flush waits, [10] ingress
       FIFO empty
   * - 0x020
     - SEGMENTS
     - RO
     - 0
     - segments popped from the FIFO, each counted once when it is decided
   * - 0x024
     - AGGREGATES
     - RO
     - 0
     - aggregate packets decided
   * - 0x028
     - PASSTHROUGH
     - RO
     - 0
     - pass-through packets decided
   * - 0x02C
     - OOS_CLOSES
     - RO
     - 0
     - closes caused by out-of-sequence segments
   * - 0x030
     - REBINDS
     - RO
     - 0
     - segments with a context index below ``CONTEXTS`` treated as a new flow
       (new-flow flag, resync mark, or tuple tag change on a valid template),
       coalescable or not (the specification, section Tuple tag)
   * - 0x034
     - DROPPED
     - RO
     - 0
     - ingress transfers dropped for a wrong beat count. A mac or core reset
       sets the count to 0 at the first ``mac_clk`` edge at which it acts on
       ingress. A read returns the count before the reset for at most three
       ``cfg_clk`` cycles after that edge and 0 from then on, through the
       reset and after it until the next dropped transfer, and never another
       value.

Clamping and wrap rules:

* SEG_LIMIT stores 1 for a written field value of 0 and 16 for a field value
  from 17 to 31. Bits [31:5] are ignored, so a write of 32 stores 1.
* BYTE_LIMIT and AGE_LIMIT store any value of their field. AGE_LIMIT reads back
  0 when 0 was written, and acts as 1.
* A FLUSH write flushes every open aggregate when ``wstrb[3]`` is set and
  bit 31 is 1. Otherwise it flushes the context in [7:0] when ``wstrb[0]`` is
  set and the index is below ``CONTEXTS``, and it issues no command in every
  other case. A FLUSH write for a context without an open aggregate has no
  effect. Every FLUSH write gets OKAY.
* The six counters are 32 bits and wrap from 2^32 − 1 to 0. The core counters
  are cleared by ``core_rst_n`` and DROPPED by ``mac_rst_n`` (and by
  ``core_rst_n``, which resets the ingress). ``cfg_rst_n`` clears none of them.
* A close first and the decision of its held segment in the next slot count
  one segment. An aggregate closed by a FLUSH or age flush counts in
  AGGREGATES.
* OOS_CLOSES counts a close decided by an out-of-sequence segment that has no
  other cause to pass through. This is a close and open, or a close first
  ahead of a segment that passes through only because it would open and
  close at once (PSH set, segment limit 1, or its own IP length at or above
  the byte limit). A close first ahead of a segment that is not coalescable,
  arrives with coalescing disabled, or is treated as a new flow is not
  counted, in or out of sequence. The held segment's own pass-through in the
  next slot does not count in OOS_CLOSES.
* DROPPED crosses from ``mac_clk`` as a Gray code through a two-stage
  synchronizer on ``cfg_clk``, so it lags the ``mac_clk`` count by the two
  synchronizer stages, and a read returns a count at most three ``cfg_clk``
  cycles old. A reset's clear crosses as a hold flag beside the count, so that
  the many bits that it changes are never sampled (the specification, section
  Registers).
* STATUS is sampled at the ``cfg_clk`` edge of the read. It reads 0x500 when the
  block is idle after a reset.


Resets at the ports
===================

A reset's minimum length and its effect inside the block are given in the
specification, section Resets. Times below are counted in edges of the named
clock after the reset input changes, with ``core_clk`` and ``mac_clk`` running.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - on assertion
     - on release
   * - ``mac_rst_n``
     - ``s_axis_tready`` low within 3 ``mac_clk`` edges. A header in the FIFO,
       including one whose beat 1 is taken before ``s_axis_tready`` falls, is
       either popped by the fourth ``core_clk`` edge after ``mac_rst_n`` falls
       and decided as usual, or discarded. A partial header is discarded.
       Egress and AXI4-Lite go on.
     - ``s_axis_tready`` rises between the fourth and sixth ``mac_clk`` edge.
       The first header carries the resync mark.
   * - ``core_rst_n``
     - ``m_axis_tvalid`` low within 5 ``core_clk`` edges and ``s_axis_tready``
       within 3 ``mac_clk`` edges. AXI4-Lite ready and valid outputs low
       within 6 ``core_clk`` edges. ``cfg_phase`` low from the sixth
       ``core_clk`` edge, and ``cfg_clk`` stopped from the seventh at the
       latest.
     - The divider restarts at ``core_clk`` edge r, the fifth or sixth, and
       ``cfg_phase`` is 1 in the cycle ending at edge r+1. The core works from
       edge r+7. ``s_axis_tready`` rises between the fourth and sixth
       ``mac_clk`` edge. AXI4-Lite outputs can rise from edge r+7. The first
       header carries the resync mark.
   * - ``cfg_rst_n``
     - AXI4-Lite ready and valid outputs low, and register values at reset,
       within 4 ``cfg_clk`` edges (8 ``core_clk`` edges). Ingress and egress
       go on.
     - AXI4-Lite outputs can rise from the fifth or sixth ``cfg_clk`` edge.

At power-up, with the resets asserted before the clocks start, the bounds on
assertion hold counted from the first ``core_clk`` and ``mac_clk`` edge,
whatever state the flops start in. ``cfg_phase`` can be 1 for one cycle before
``cfg_clk`` stops, since a divider that starts held first gives the register
block one ``cfg_clk`` edge in reset.

A request presented in the first cycle after a reset ends waits until the
port's ready rises, and is then served normally. An ingress header that
arrives while the core domain is still in reset after ``s_axis_tready`` has
risen waits in the FIFO until the core works.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - case
     - outcome
   * - read and write of one register at one ``cfg_clk`` edge
     - Both complete. The read returns the value before the write. The order
       of accesses to different registers is free.
   * - configuration write during traffic
     - The new value acts as section AXI4-Lite states. A segment limit lowered below an open aggregate's count closes it
       at its next in-sequence segment. At the ports the order between the
       write and a segment is free.
   * - counter read while its event occurs
     - The read returns the count at the ``cfg_clk`` edge of the read. Order
       free.
   * - FLUSH write for a context that closes in the same ``core_clk`` cycle
     - The close clears the pending bit, so the aggregate leaves once, from
       its own close, and an aggregate opened by the same decision (close and
       open) is not flushed. At the ports the write and the segment cannot be
       placed in one cycle, so the order is free. If the flush comes first, the
       segment then finds no open aggregate. If the segment comes first and
       appends, the flush closes the aggregate with that segment in it.
       Either way every descriptor leaves once and in order.
   * - two FLUSH writes in a row
     - Each write is taken once. Pending bits of both stand, and a context
       marked twice is flushed once.
   * - flush of all contexts during traffic
     - Every context open when the command is taken is marked and flushed
       once, unless its own segment closes it first. Aggregates opened later are
       not flushed. Segments keep flowing. A flush waits at most eight slots,
       so with ``m_axis_tready`` high all marked aggregates are closed within
       9 × ``CONTEXTS`` slots (1,152 ``core_clk`` cycles at 64 contexts).
       STATUS[9] then reads 0 unless an aggregate has expired or a new
       FLUSH write has been taken since.
   * - two closes in consecutive slots
     - Both packets are sent, in decision order. If the emit buffer has no free
       entry, the second waits in P1. For one context the second close can
       only close the aggregate that the first opened, whose descriptor is
       written before the second close reads it.
   * - a segment arrives while its context is being age-flushed
     - The flush and the segment take different slots, in an order that is
       free at the ports. If the flush comes first, the aggregate leaves
       without the segment, which then opens a new aggregate or passes
       through. If the segment comes first, an append is closed by the flush
       together with the segment, and a close leaves the flush with nothing to
       do. Either way every descriptor
       leaves once and in order.
   * - a flow moved to another context
     - The block keeps a flow's order only while flow steering keeps the flow
       on one context. An aggregate left open on the old context leaves on its
       own close or flush, so the order between the flow's packets from the
       old and the new context is free. Where the order matters, flow
       steering must not move a flow until its packets from the old context
       have left.
   * - reset during an ingress transfer
     - ``mac_rst_n`` or ``core_rst_n`` discards the partial header. After
       ``mac_rst_n`` the headers in the FIFO, one completed by a beat 1 taken
       before ``s_axis_tready`` falls included, are popped and decided as usual
       or discarded, as the ``mac_rst_n`` row of section Resets at the ports
       states. ``core_rst_n`` resets the core with them. If the source resumes inside a header, the block
       takes its first beat as beat 0 and the wrong-count rule drops the
       transfer and counts it.
   * - reset during an egress packet
     - ``core_rst_n`` ends the packet without ``tlast``. The DMA engine is reset
       with ``core_rst_n`` and discards it. The other resets do not touch
       egress.
   * - reset during an AXI4-Lite access
     - ``core_rst_n`` or ``cfg_rst_n`` clears the channel state, and an
       accepted access gets no response. A write whose handshake completed has
       been applied, and a FLUSH command already issued is carried out by the
       core. The master must be reset by both ``core_rst_n`` and ``cfg_rst_n``.
   * - reset during a FIFO transfer between clocks
     - Either reset that reaches the FIFO clears both sides, whatever the phase
       of the pointers, and no header is popped after the read side is
       cleared.
