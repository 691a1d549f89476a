Protocol models
===============

The ordering rules of the coalescing engine are checked by two Murphi models
under ``model/murphi``, run by the explicit-state checker rumur. The first,
``coalesce_protocol.m``, follows the messages between flow steering, the
decision, the flush scheduler, the emit buffer, the template store and egress,
one action at a time. The second, ``pipeline.m``, follows P0, P1, P2 and the
append cycle core cycle by core cycle, with the state register file, the
descriptor banks, the emit buffer and the template port. Both are kept at the
smallest size at which requests collide.

``make model`` builds and runs both. It is not part of CI. Each model is turned
into C by rumur (``--threads 4 --deadlock-detection off``), compiled with
``cc -O2 -mcx16`` and run under a limit of 300 s. A model that finds an error,
or runs past the limit, fails the target. Products go to ``build/murphi``
(``BUILD`` in ``model/murphi/Makefile``). ``make -C model/murphi broken``
builds every broken variant listed below and fails unless each one ends in an
error trace.

Deadlock is checked as a rumur liveness property: from every reachable state, a
state with nothing decided, queued or pending must be reachable. Fields that
hold no meaning (an empty FIFO slot, the state of a closed context, a
descriptor already read) are undefined, which keeps the state count down and
makes any read of them an error.

Message model
-------------

Flow steering binds a context to a flow and marks the next segment that it
sends for the context with the new-flow flag. A segment reaches the FIFO, is
dropped as a wrong-length transfer, or arrives after a gap (a segment lost
before the port). A mac reset empties the FIFO but not a segment held in P1.
A drop or a mac reset sets the resync mark on the next header written. Segments
are data, data with PSH, or not coalescable. The tuple tags of the two flows are
either equal (a hash collision) or different. The choice is made in the start
state, so both cases are explored.

Each decision takes the head of the FIFO and applies the action table of the
specification, section Pipeline, with the rebinding rule: a segment with the
new-flow flag, with a suspect mark or with a tuple tag other than that of a
valid template passes through and clears template-valid, after closing an open
aggregate in a slot of its own. Only an opening segment of a context without a
valid template pushes a template write. The scheduler marks an open context due
(age expiry or a register flush of that context) or marks every open context due
(flush of all). It picks a due context into a flush operation, which is
decided after at most one more segment decision, the one already in P1. The
rewriter takes emit entries in order, applies template writes to the template
store and sends each packet under the template that it finds there.

The following are checked when a packet leaves:

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - every descriptor of an aggregate belongs to the flow of the template
       under which the aggregate leaves
   * - data
     - the descriptors of an aggregate have contiguous sequence numbers, and a
       close never carries an empty aggregate
   * - order
     - every descriptor that was popped leaves exactly once and in pop order
       for its flow, and packets leave in decision order
   * - flush
     - a flush operation closes only an aggregate that is due
   * - unexpected message
     - a packet whose template was never written, a push into a full emit
       buffer, an append past the segment limit
   * - deadlock
     - once everything decided has left, all popped descriptors have left,
       and that state stays reachable

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - parameter
     - model
     - design
   * - contexts, flows
     - 2, 2
     - 64, any
   * - sequence numbers
     - 4 values
     - 2^32
   * - segment limit
     - 2
     - 1 to 16
   * - FIFO entries
     - 2
     - 4
   * - emit buffer entries
     - 2
     - 6
   * - descriptors of one flow in flight
     - 2
     - no limit
   * - segments, bindings, losses per run
     - 5, 2, 2
     - no limit

It explores 2,154,938 states and fires 6,783,876 rules in 28 s on four threads.

The model leaves out the byte limit, whose close and open follows the same path
as an out-of-sequence segment, and coalescing enable, which acts like a segment
that is not coalescable. The descriptor read of a close is taken at its
decision. The pipeline model shows that the reads happen before any later write
to those rows. Core resets, register resets, timing and rule 5 are outside this
model.

Pipeline model
--------------

One rule firing is one core cycle, and the cycles alternate between A and B.
P0 issues in an A cycle and reads the context's row of the state register file,
which returns undefined data when P2 writes that row in the same cycle. P0
registers a match when the operation's context equals that of the decision
made in the B cycle just before. P1 decides in the B cycle, taking the bypass
register when the match is set and the read data otherwise. Every state used is
compared with a reference that is updated at each decision. P2 writes the
register file and the scheduler flops in the next A cycle, pushes the emit
entry and hands the append to the descriptor store, which writes it in the A
cycle of the following slot. An emit entry of a close asks for row 0 in the B
cycle after its push and for row 1 in a later B cycle without a row-0 read,
oldest first. A close first holds its segment in P1 for the next slot, and an
operation that needs an entry while none is free stalls in P1 with its inputs
kept. The rewriter takes the oldest complete entry in any cycle in which egress
is ready, and owns the template port. Each operation is chosen freely in each
A cycle: a segment in sequence, out of sequence, with PSH or with the new-flow
flag, for either context, or a flush of an open context.

Checked properties:

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - rule 1
     - every descriptor read by a close was written by that aggregate, and was
       written at all
   * - rule 2
     - an aggregate leaves under the template that was valid at its decision
   * - rule 3
     - no push into a full emit buffer
   * - rule 4
     - packets leave in decision order
   * - register file
     - no read of a row that was being written is used, and no stale state
       is used
   * - deadlock
     - an empty pipeline stays reachable

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - parameter
     - model
     - design
   * - contexts
     - 2
     - 64
   * - descriptor banks (lanes)
     - 2
     - 8
   * - segment limit
     - 4
     - 1 to 16
   * - emit buffer entries
     - 3
     - 6
   * - operations per run
     - 8
     - no limit
   * - sequence numbers
     - 1 bit
     - 32 bits

It explores 2,966,390 states and fires 35,104,054 rules in 82 s on four
threads. With two emit entries it explores 1,311,994 states in 29 s. Six
entries were not tried, because three already take most of a minute and a
half.

The banks are cut to two, so that row 1 starts at descriptor 2 and a segment
limit of 4 reaches it with a flush, an out-of-sequence close or a close first.
With a single bank a new aggregate would reach row 1 after one append, which the
design with eight banks never allows, and the model would report an overwrite
that cannot happen. The model leaves out rule 5 and the eight-slot wait of a
flush, and lets a flush take any slot that is not held. It also leaves out the
template rows' two port cycles, the rewriter's stages, the capture cycle of the
bank read data and the FIFO. The expired and pending bits are reduced to the
choice of any open context.

Decisions
---------

Each rule below was needed for the models to pass and belongs in the
specification.

#. The resync mark marks every context suspect when its entry is popped.
   A context's suspect mark is cleared by the decision that passes its segment
   through, never by the close first before it.
#. Every close (flush, close first, close and open, append and close) clears
   the context's expired and pending bits.
#. A flush is stale when the context is not open or its open epoch differs
   from the one seen at the pick. The epoch is one flop per context, toggled at
   every open. One bit is enough because the pick at P0 is one decision ahead
   of P1.
#. A flush that the scheduler would put into the slot of a held segment is not
   issued, and its context stays due.
#. The block keeps a flow's order only while flow steering keeps the flow on
   one context. The model moves a flow only after all its descriptors have left.
   The order between a flow's packets from an old and a new context is free,
   and the interface must say so.
#. The row-0 read of a close is never delayed. At most one entry is pushed in
   a slot, so the B cycle after the push is always free for it.
#. Row-1 reads are served oldest first in B cycles without a row-0 read.
   A row-1 read waits behind at most five others (six entries). A new
   aggregate in the same context needs eight appends, each of which leaves its
   B cycle free, before it writes row 2c+1, so the read comes first.
#. The bypass register keeps the last decision's next state until the next
   decision. The P0 match is set only against a decision in the slot just
   before. A stalled operation keeps its read data and match.
#. A held segment reads the register file again in its second slot. That row
   is being written by its own close, so the match selects the bypass.
#. P1 counts free emit entries after the previous slot's push. Pushes happen
   only in A cycles, so the count at P1 is exact.

Counterexamples
---------------

The models as written find no error. Each broken variant below is selected by
a constant at the top of its model, and each shows the failure that the
corresponding rule prevents. Each becomes a directed case in the named bench
run.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - variant
     - trace
     - bench run
   * - ``BUG_NO_RESYNC_MARK``
       (message model)
     - Tags collide. Context 0 is bound to flow 0, whose second segment opens
       an aggregate and writes the template. The context is rebound to flow 1,
       whose flagged segment is dropped. Flow 1's next segment carries the
       resync mark, which this variant ignores, and its sequence number equals
       the aggregate's next one. It is appended and closes the aggregate, so
       flow 1's descriptor leaves under flow 0's header.
     - ``errors``: rebind with an open aggregate, flagged header sent with a
       wrong beat count, colliding tag
   * - ``BUG_CLEAR_MARK_AT_CLOSE``
       (message model)
     - Context 0 holds flow 0's aggregate and is rebound to flow 1, whose
       flagged segment is dropped. The next segment carries the resync mark,
       closes first, and loses the mark. In its second slot it opens with the
       old template valid, so flow 1 leaves under flow 0's header.
     - ``errors``: resync mark on a segment whose context has an open
       aggregate
   * - ``BUG_TEMPLATE_AT_DECISION``
       (message model)
     - Context 0 holds flow 0's aggregate and is rebound to flow 1. Flow 1's
       flagged segment closes flow 0's aggregate and passes through. Flow 1's
       next segment opens and writes its template at the decision, while flow
       0's aggregate still waits in the emit buffer, which then leaves under
       flow 1's header.
     - ``stalls``: rebind with an open aggregate while ``m_axis_tready`` is
       low
   * - ``BUG_NO_STALE_CHECK``
       (message model)
     - Context 0's aggregate is due and the scheduler picks it. The segment
       ahead in P1 is out of sequence and closes and opens. The flush then
       closes the new aggregate, which was not due.
     - ``limits``: age expiry in the slot after an out-of-sequence segment
       under saturated ingress
   * - ``BUG_SAME_SLOT_APPEND``
       (pipeline model)
     - Context 1 opens with descriptor 0. An out-of-sequence segment closes
       and opens in the next slot. Its descriptor is written to row 2c in
       cycle 2, before the close reads row 2c in cycle 3, so the close sends
       the new descriptor in lane 0 (R1).
     - ``ordering``: out-of-sequence close and byte-limit close, every
       descriptor compared
   * - ``BUG_NO_BYPASS``
       (pipeline model)
     - Two in-sequence segments of context 0 in back-to-back slots. The second
       reads the row in the cycle in which the first's P2 writes it, and P1
       uses the unknown data.
     - ``saturation``, with the register file model returning unknown data
   * - ``BUG_ROW1_PRIORITY``
       (pipeline model)
     - Context 1 holds three descriptors, so its close needs row 1. Two
       out-of-sequence segments close and open in back-to-back slots. The
       first close's row-1 read takes the B cycle of the second close's row-0
       read, which is then served after the new aggregate's descriptor 0 was
       written in cycle 4.
     - ``ordering``: two out-of-sequence closes in back-to-back slots on one
       context, the first with more than eight descriptors
