Protocol model checks
=====================

The ordering and acknowledgment protocol of Rotuma-CRF is checked in two
Murphi models, run with rumur before the RTL of ``crf_order`` and
``crf_records`` is final. The first model follows the messages between the
head source, our record manager, the local write fabric, the successor and the
upstream node. The second follows the front-end pipeline cycle by cycle, where
stage 3 reads the chain contexts that its own edge writes. Both run at the
smallest size at which requests collide. ``make model`` builds and runs them
into ``build/model``. It is not part of CI.

Message model
-------------

``model/crf_protocol.m`` holds one unit (node 0) with two chains. Chain 0 is a
middle chain with a successor outside the model, and chain 1 is a tail chain.
Each chain has its own head source that sends its frames in sequence order
into our rx stream. Every step of the model is one message:

- a header, accepted or discarded against the chain context, which allocates a
  record round robin, issues one burst or two (a 4 KB crossing) on AWID equal
  to the chain and forwards the frame with our tag;
- a write applied and answered by the fabric, OKAY or error, in order within
  an ID and in any order across IDs;
- an acknowledgment from the successor, which can be late, duplicated once,
  sent for a corrupt frame, held across a core reset, or never sent;
- a timeout tick, a retirement (acknowledgment upstream, completion, free and
  generation advance), a software restart or configuration of a chain;
- a core reset, which drains the fabric, clears the records and contexts and
  advances the epoch when the drain is done.

A message that its receiver cannot place is an error. A write response is
matched to the head of its chain's response list and must belong to that
record's own burst. An acknowledgment that passes the index, generation and
epoch match must belong to the record's own frame. The model also checks:

- ownership: a record is in one response list at most once and only while it
  is busy and owes a response, the responses a record owes equal its bursts in
  the fabric, and no chain holds more than its share;
- data: an acknowledgment goes upstream only for a record with every response
  in and none in error, and with the successor's acknowledgment of that same
  frame unless the chain is a tail, and at most once for each frame;
- order: each chain's bursts are applied in sequence order, and once all work
  is done every location holds the last write issued to it (or the drained
  value where a core reset cut the write);
- deadlock: no reachable state with work pending has no enabled step.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - chains
     - 2 (one middle, one tail)
     - ``CHAIN_COUNT``
   * - records
     - 2, shares 1 each
     - 256
   * - generation
     - 2 bits
     - 8 bits
   * - epoch, core resets
     - 1 bit, at most one reset
     - 8 bits
   * - frames per head source
     - 2
     - unbounded
   * - timeout
     - 2 ticks
     - 4 ticks
   * - successor acknowledgment queue
     - 1
     - stream

Only chain 0 sends corrupt or split frames. With shares of one record, a
chain never has two records on its AWID, so we also run the model with
``SHARES`` off. Either chain can then hold both records, and responses of two
records share one ID. With four allocations and one
reset per run, neither the generation nor the epoch can wrap, which mirrors
the design's 65,536 allocations per index cycle and 256 resets.

Two nodes replicating to each other
-----------------------------------

Setting ``PAIR`` in the model gives nodes A and B, with chain 0 from A to B
and chain 1 from B to A. Each node is the head of one chain and the tail of
the other, and both chains enter a node through its one rx stream. Ticks are
off (``TICK_PERIOD`` 0) and no frame is corrupt or answered with an error.
``SHARES`` selects the two rules of the interface specification (section
"Record shares"): a share of one record for each chain at each node, and a
head source with at most one write outstanding. Without them, both rules are
off.

Front-end pipeline model
------------------------

``model/crf_order_pipeline.m`` is the ingress front end at one rule per clock
edge: the two-entry skid buffer with ``rx_tready`` high while it has room,
and stages 1 to 3. Stage 4 never holds, so beats are checked as they enter
it. Stage 1 closes a frame that ends early at once and puts the count of
missing beats on the beat that showed the end, marks a late ``tlast`` and
drops the beats after it, also while the stages hold. Stage 3 judges the
header against the live expected sequence and active flag, holds for no free
record or no share, and at its ending edge allocates, advances the expected
sequence and stops the chain on a corrupt last beat. For an accepted frame
that ended early it makes the pad beats, one an edge with line buffer room,
and holds meanwhile. Pads owed before a header come first, and the last pad
stops the chain before that header is judged. A discarded frame gets no
pads. Stages 1 and 2 and the skid buffer move only with stage 3, and stage 1
also waits for line buffer room.

Each edge can also carry one event: a record freed, a stop of chain 0 from
the record side (write error or timeout), a write of chain 0's ``EXPECTED``
or a restart through its ``CTRL``. Register writes land at any edge, also
beside an acceptance or during a share or pad hold, with one write
outstanding at a time (see the sizes below). A register write wins over the
acceptance at the same edge, and a stop wins over a restart.

A reference at the rx port judges every header as the interface rules do,
against the context left by all earlier frames. The model checks:

- every header decided in stage 3 gets the reference's verdict, so an
  accepted header had the expected sequence of a running chain and a header
  after a corrupt frame of its chain is discarded;
- headers are decided in arrival order, once each;
- the beats leaving stage 3 are, for each accepted frame, the header and its
  payload beats in order up to the header's length, the last with ``tlast``,
  pads only after the real beats with the last pad poisoned, and nothing of a
  discarded frame; pads are owed only for an accepted frame;
- after every edge, ``EXPECTED`` holds the value written at that edge, or
  else the value before it advanced by one if a header of the chain was
  accepted, or else the value before it. A header that was in flight when a
  write landed may also be accepted without moving ``EXPECTED``, as if it
  had been judged before the write. So no write is lost to an acceptance;
- after every edge, ``active`` is clear if a stop came at that edge, else
  what a restart at that edge wrote, else what it was;
- stage 3 holds for a record only while a record is held, so the record side
  can always release it. Pad holds end with line buffer room, one pad an
  edge. This is the deadlock argument, since every other stage moves
  whenever stage 3 does and the line buffers have room. It is an invariant
  and not a liveness check: rumur's liveness pass ran past five minutes even
  with frames of one payload beat.

A register write or a record-side stop makes the order free for frames of
that chain already in the pipeline (interface specification, "Where requests
meet"). The reference then stops judging that chain until none of its beats
is in flight, and takes the live context again. Meanwhile each header of the
chain in flight notes whether it passes or fails the context just before
the write or stop lands and after every edge that follows, and its verdict
must be one it has seen. A header is therefore judged against the old or the
new value, never a value the chain did not hold while the header was in
flight.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - model
   * - chains
     - 2, events on chain 0 only
   * - sequence numbers
     - mod 4, shifted after each edge so that each expected sequence is 0
   * - records, shares
     - 2, shares 2 and 1 (so that both holds occur)
   * - payload beats a frame
     - 1
   * - skid buffer
     - 2 entries
   * - ``EXPECTED`` writes
     - the current value + 1 (the next header passes) or + 2 (none passes)
   * - register writes outstanding
     - 1; the source sends no chain 0 header until the chain is quiet again
   * - headers with ``tlast``
     - none (``LAST_HEADERS`` 0)

Results
-------

The runs below are from ``make model`` on the commit that brings this table,
on two threads (``-O2 -mcx16``). Compiling each checker takes about a minute
more, and the whole target about fifteen minutes; the pipeline model has a
limit of 900 s, the others 300 s. The pair without shares stops at its first
error, so its counts vary a little between runs.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - message model
     - 2,656,488
     - 13,696,729
     - 69 s
     - no error
   * - message model, shares off
     - 5,749,440
     - 31,334,738
     - 142 s
     - no error
   * - pair with shares and source rule
     - 54,513
     - 156,511
     - 1 s
     - no error
   * - pair without them
     - about 48,000
     - about 152,000
     - 1 s
     - deadlock, as expected
   * - front-end pipeline
     - 8,288,267
     - 90,558,122
     - 383 s
     - no error

To see that the checks can fail, we also ran two changed copies once. With
the epoch left out of the acknowledgment match, the message model reports an
acknowledgment taken by another frame: chain 0 frame 0 is accepted and
forwarded, its write fails, the successor acknowledges it, a core reset
drains the fabric, software restarts chain 0, frame 1 is accepted into record
0 with generation 0, and the old acknowledgment is then taken for it. With
the corrupt verdict not stopping the chain, the pipeline model reports a
verdict that differs from the reference. With the sequence compared in stage
2 and the result held to stage 3, as the front end did before, it reports
"write of EXPECTED lost to an acceptance" after 13,813 states: chain 0
headers are taken back to back, the first, with sequence 0, passes the
compare as it leaves stage 2 with ``EXPECTED`` at 0, software writes 2 at
that same edge,
and at the next edge stage 3 accepts the header on the held result and sets
``EXPECTED`` to 1. The repaired pipeline judges that header against 2 and
discards it.

Counterexample
--------------

The pair without shares deadlocks as follows. It becomes a testbench case
with two units connected back to back, ``QUOTA`` 256 for both chains at both
units, ``TICK_PERIOD`` 0, and each head source sending without waiting for
acknowledgments until every record is taken.

#. The source at A sends chain 0 frames 0 and 1 (one burst each). The source
   at B sends chain 1 frames 0 and 1.
#. A accepts both chain 0 frames into records 0 and 1 and forwards them to B.
   B accepts both chain 1 frames into its records 0 and 1 and forwards them
   to A.
#. All four local writes respond OKAY.
#. A's rx stream now starts with chain 1 frame 0 from B, which needs a record,
   and every record of A waits for B's acknowledgment. B is blocked the same
   way by chain 0 frame 0 from A. Both ``rx_tready`` outputs stay low and no
   acknowledgment can ever be sent.

With a share of one record for each chain and at most one write outstanding
at each source, no state of the pair is blocked. The testbench case for this
half keeps ``QUOTA`` at 128 for both chains at both units and limits each
source to 128 outstanding writes.

We also ran the pipeline model once by hand with a share of 0 for chain 1,
the reset value of ``QUOTA``. It fails the hold invariant at once. As a
testbench case:

#. After a full reset, software sets ``enable`` and ``active`` for chains 0
   and 1 and writes ``QUOTA`` for chain 0 only.
#. The transport engine sends a chain 1 frame of one payload beat with the
   expected sequence, then a chain 0 frame.
#. The chain 1 header passes the order check in stage 3 and holds for its
   share, which no record can ever free. ``rx_tready`` stays low, and the
   chain 0 frame is never taken.

No other counterexample was found.

Decisions
---------

The specification leaves these points open. The models use the choices below.

- An acknowledgment for a record that has timed out but not yet retired is
  dropped as stale, and the record retires with status timeout.
- An acknowledgment that arrives before the record's last write response is
  taken, and an acknowledgment for a record with a write error is taken but
  changes nothing.
- A write error stops the chain when the response is taken. The design stops
  it later, when the record retires, as the interface specification now says.
  The model therefore discards some headers that the design accepts; the
  properties it checks hold for every accepted frame either way, but the
  window between the response and the retirement is not explored.
- A stop from the record side at the edge where stage 3 accepts a header of
  the same chain does not undo the acceptance. The header was judged on the
  context before the edge, and the next header is discarded.
- Software restarts a stopped chain by writing the expected sequence that the
  head source will send next, and after a core reset it writes the share
  before it sets ``enable`` and ``active``.
- A core reset returns the generations to 0, so the epoch alone keeps the
  acknowledgments from before the reset apart.

What the models leave out
-------------------------

- Frames of two payload beats in the pipeline model. With them it ran past
  five minutes (over 10 million states at the limit). A 2-beat frame is the
  only way to get an early ``tlast`` with a pad after a real beat, so that
  case rests on the testbench.
- In the pipeline model: events on chain 1; more than one register write
  outstanding, and new chain 0 headers while one is; writes of ``EXPECTED``
  to the value it holds or to + 3, byte-masked writes, and a software clear
  of ``active``. Records are freed only while a header is in stage 3, and
  record-side stops come only while a header is in stage 2 or 3.
- Headers with ``tlast`` in the pipeline model, so with frames of one beat
  no pads are owed after a beat. With one chain 0 header with ``tlast``
  (``LAST_HEADERS`` 1) the run passed 14 million states in six and a half
  minutes without an error and was stopped. Pads before a truncating header
  are covered.
- The room logic of ``rx_tready``. The model takes line buffer room as a free
  choice at each edge, and ``rx_tready`` as skid buffer room.
- ``enable``, ``tail`` and the address check, which stage 2 copies and which
  the order check does not read from the live flops.
- The ack-out register, the completion queue and their back pressure. A
  retirement sends its acknowledgment and completion in the same step.
- AWs not yet offered when a core reset comes, which the drain drops. Every
  burst of an accepted frame is taken as offered.
- The APB reset and the full reset, and the ready picker's timing, which the
  cycle tables of the interface specification cover.
- In the pair, corrupt frames, write errors, timeouts and resets.

Notes for the specification
---------------------------

- ``QUOTA`` resets to 0. A header that passes the order check of a chain with
  share 0 waits forever with ``rx_tready`` low and blocks every other chain
  behind it (the second counterexample). The specification should say that
  software sets the share first, or a share of 0 should discard.
- With ``TICK_PERIOD`` 0, a record whose acknowledgment never comes (the
  successor discarded the frame, for example) keeps its share for ever. Once
  the chain's share is used up, its next header blocks the rx stream for every
  chain. We did not model this, because the message model keeps ticks on.
- The source rule does not define when a write stops being outstanding if its
  acknowledgment never comes (corrupt frame, write error, timeout). The rule
  holds only if the source waits until every node has freed the record.
- The generation and epoch protect acknowledgments only while the successor
  never holds one across 256 reuses of a record (65,536 allocations) or 256
  core resets. The specification should state this bound on the successor.
- Status when a corrupt frame also gets a write error is not given. We
  propose digest error, since the chain has already stopped for that cause.
- With the shares within 256 in total, a free record always exists when a
  chain is below its share, so ``free_ok`` never holds stage 3 on its own.
