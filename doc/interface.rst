Rotuma-CRF interface specification
==================================

Rotuma-CRF is the chain-replication forwarding unit of the storage NIC, one per
400G port. It takes replicated writes from the transport engine, checks each
against its chain context, writes the payload to local memory over AXI4,
forwards the frame cut-through to the chain's successor with a rewritten header,
and acknowledges upstream once the local write and the successor's
acknowledgment are both in. A 128-bit completion then goes to the host.

This document gives what is seen at the ports and registers, in enough detail
to verify the block from it. The architecture, floorplan and clocking are in
the design plan.

Ports
-----

All stream and AXI4 ports are on ``clk``. Every output is driven from a
register, and every data and valid input goes into a register before any
logic, so the port budgets of the timing constraints hold at each port. The
ready inputs (``fwd_tready``, ``ack_out_tready``, ``cpl_tready``,
``axi_awready`` and ``axi_wready``) are the exception: each selects the next
value of its channel's output registers, so it drives a buffer tree to their
enables within its budget.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, asynchronous to ``apb_clk``
   * - ``rx_tdata``
     - in
     - 512
     - transport beat
   * - ``rx_tvalid``, ``rx_tlast``
     - in
     - 1, 1
     - AXI4-Stream valid and last
   * - ``rx_tuser``
     - in
     - 2
     - bit 0 start of frame, bit 1 poison
   * - ``rx_tready``
     - out
     - 1
     - ready
   * - ``ack_in_tdata``
     - in
     - 64
     - acknowledgment from the successor
   * - ``ack_in_tvalid``
     - in
     - 1
     - valid
   * - ``ack_in_tready``
     - out
     - 1
     - ready, paced with ``axi_bready`` (see Relay pacing)
   * - ``fwd_tdata``
     - out
     - 512
     - forwarded beat
   * - ``fwd_tvalid``, ``fwd_tlast``
     - out
     - 1, 1
     - valid and last
   * - ``fwd_tuser``
     - out
     - 2
     - bit 0 start of frame, bit 1 poison
   * - ``fwd_tready``
     - in
     - 1
     - ready
   * - ``ack_out_tdata``
     - out
     - 64
     - acknowledgment to the predecessor
   * - ``ack_out_tvalid``
     - out
     - 1
     - valid
   * - ``ack_out_tready``
     - in
     - 1
     - ready
   * - ``axi_awid``, ``axi_awaddr``, ``axi_awlen``
     - out
     - 8, 48, 8
     - write address
   * - ``axi_awvalid`` / ``axi_awready``
     - out / in
     - 1
     - address handshake
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - out
     - 512, 64, 1
     - write data
   * - ``axi_wvalid`` / ``axi_wready``
     - out / in
     - 1
     - data handshake
   * - ``axi_bid``, ``axi_bresp``
     - in
     - 8, 2
     - write response
   * - ``axi_bvalid`` / ``axi_bready``
     - in / out
     - 1
     - response handshake; ``axi_bready`` is paced with ``ack_in_tready``
       (see Relay pacing), and high during a drain
   * - ``cpl_tdata``
     - out
     - 128
     - completion to the host
   * - ``cpl_tvalid`` / ``cpl_tready``
     - out / in
     - 1
     - completion handshake
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB4 control, on ``apb_clk``
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - write data, byte strobes; ``apb_pprot`` is not used
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - read data, ready, error
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable, test mode; both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in / out
     - 16, 16
     - scan chains (``scan_out`` is driven low in the RTL; the chains are
       stitched after placement)

AXI4 write signals that always take their default are left off the port list:
AWSIZE is 64 bytes (6), AWBURST is INCR, AWLOCK, AWCACHE, AWPROT, AWQOS and
AWREGION are zero. The integrator ties them off in the fabric. The streams
carry no TKEEP, since every beat is a whole 64 bytes.

Frame format
------------

A frame is one header beat, marked by ``tuser[0]``, followed by its payload
beats. Bytes are little-endian within a beat (byte ``k`` is ``tdata[8k+7:8k]``).

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - rule
   * - 7:0
     - version
     - must be 1
   * - 15:8
     - opcode
     - must be 1 (replicated write)
   * - 23:16
     - chain
     - must be below ``CHAIN_COUNT``
   * - 31:24
     - length
     - payload beats, 1 to 64
   * - 63:32
     - sequence
     - must equal the chain's expected sequence
   * - 95:64
     - digest
     - CRC32C of the payload bytes
   * - 143:96
     - offset
     - byte offset into the chain's placement window; bits 5:0 must be 0
   * - 159:144
     - destination
     - node that receives the frame
   * - 223:160
     - return tag
     - the sender's tag, returned as our acknowledgment
   * - 511:224
     - reserved
     - forwarded unchanged

The digest is the CRC32C (Castagnoli polynomial 0x1EDC6F41, reflected, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF) of the payload bytes in order, byte 0
of the first payload beat first. The CRC32C of the ASCII string "123456789" is
0xE3069283.

The local address of a frame is the chain's base plus the offset. The frame
writes ``64 * length`` bytes from there.

Forwarding rewrites two header fields and leaves the rest as received:

- destination becomes the chain's successor node;
- return tag becomes our own tag, below.

.. list-table:: Our tag (forwarded return tag, echoed by the successor)
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - record index
   * - 55:48
     - record generation
   * - 47:40
     - chain
   * - 39:32
     - reset epoch
   * - 31:0
     - sequence

The successor acknowledges with exactly the 64-bit tag it received, on
``ack_in_tdata``. Our own acknowledgment on ``ack_out_tdata`` is the sender's
return tag of the frame, unchanged.

.. list-table:: Completion (``cpl_tdata``)
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - sender's return tag
   * - 95:64
     - sequence
   * - 103:96
     - chain
   * - 111:104
     - length in beats
   * - 119:112
     - record index
   * - 123:120
     - status: 0 good, 1 digest error, 2 write error, 3 timeout
   * - 127:124
     - zero

Normal operation
----------------

A header is accepted when all of these hold:

- version and opcode are 1, and the length is 1 to 64;
- the chain number is below ``CHAIN_COUNT``, and the chain is enabled and
  active;
- the sequence equals the chain's expected sequence;
- the offset is a multiple of 64, and base plus offset plus ``64 * length``
  is at most 2\ :sup:`48`.

An accepted header advances the chain's expected sequence by one and
increments its accepted counter. The frame gets a write record, and its
payload is written locally. The whole frame is forwarded unless the chain is a
tail, whose frames end at this node.

Any other header discards its frame: no record, no local write, no forward.
The discarded counter of its chain is incremented, or the global
``BAD_CHAIN`` counter when the chain number is out of range. Beats of a
discarded frame are dropped up to and including the beat with ``tlast``, or
up to the next start of frame, whichever comes first. A beat without start of
frame outside a frame is dropped.

Free records, buffer room and the local write queue are flow control: while
any of them is short, ``rx_tready`` falls and the beat waits. They are never
grounds to discard.

The local write goes out on the AXI4 write master with AWID equal to the chain
number. A frame whose bytes cross a 4 KB boundary is written as two bursts, the
first up to the boundary, both with the same AWID. Each chain's bursts are
issued in the order of its sequence numbers. Since AXI4 keeps writes of one ID
in order, each chain's writes are applied in sequence order, and responses of
one ID return in order. W beats of a burst are offered no earlier than its AW,
and never wait for AWREADY.

The frame is forwarded cut-through: a beat can leave on ``fwd_`` before the
frame's later beats have arrived.

The record of an accepted frame keeps the tail flag that its chain had when
the header was accepted. It waits for all its write responses and, unless
the chain is a tail or the frame is corrupt, for the successor's
acknowledgment. It then retires:

- an acknowledgment goes upstream on ``ack_out_`` if the status is good;
- a completion goes to the host in every case;
- the record is freed once its completion enters the four-entry completion
  queue.

A tail chain's record retires on its last write response, and acknowledges
upstream on its own.

Corrupt frames
--------------

A frame is corrupt when any of these holds:

- the CRC32C of its payload differs from its digest;
- ``rx_tuser[1]`` (poison) is set on any of its beats;
- ``tlast`` comes before the header's length is reached (early ``tlast``);
- the beat that completes the header's length has no ``tlast`` (late
  ``tlast``);
- a start of frame arrives before the header's length is reached
  (truncation).

A corrupt frame is still forwarded and written, and its last forwarded beat
carries ``fwd_tuser[1]`` (poison) with ``fwd_tlast``. No other forwarded beat
carries poison. The chain stops at once,
so the next header of the chain is discarded even when it follows back to back.
The record retires after its local write with status digest error, and no
acknowledgment goes upstream. The chain's digest-error counter is incremented.

A frame of an accepted header always leaves at the header's length, on both
the forward and the local write side. A rejected header's frame is dropped
without pad beats.

- early ``tlast`` or truncation: the unit holds ``rx_tready`` low and adds pad
  beats (all data zero) up to the header's length. Pad beats go to the local
  write with WSTRB all zero, and forward as zero beats. The last of them
  carries ``tlast`` and poison. A start-of-frame beat that caused the
  truncation is then taken as the next header.
- late ``tlast``: the beat that completes the length carries ``tlast`` and
  poison, and the beats after it are dropped up to and including the next
  ``tlast``, or up to the next start of frame.

A frame that stops in mid-payload and never continues stays open. The
unit does not time out a frame that is still arriving.

Write errors, timeouts and restart
----------------------------------

A write response of SLVERR or DECERR marks the record with status write error.
The record retires after its last response with no acknowledgment upstream,
even if the successor's acknowledgment has come, and the chain stops.

A record that has all its responses ages on a global tick, whose period in
``clk`` cycles is set in ``TICK_PERIOD`` (0 turns ticks off). After four ticks
without its acknowledgment it retires with status timeout and no acknowledgment,
and the chain stops. Its age counts ticks seen after its last response, so
it retires on the fourth tick after that response. The tick counter starts
from zero at the core reset and at every write of ``TICK_PERIOD``.

A timed-out record enters the picker only in a cycle in which no port
transfer is on its way to the record flags, no record made ready by a response
or an acknowledgment is ready or in the picker, no other timed-out record is
in the picker, and the retirement path has room. Then the one in the lowest
group of 16 enters. Timeouts therefore never delay a relay, and they retire in
the gaps between relays, at most one every three cycles. While both ports take a transfer every
four cycles without a break, as with one-beat frames at line rate, a timed-out
record waits for the first gap.

A stop for a write error or a timeout lands when the record retires, so
headers of the chain accepted before then stand. A corrupt frame that also
gets a write error completes with status digest error and does not stop its
chain again at retirement, so the stop cause stays 1. With ``TICK_PERIOD`` at
0 a record whose acknowledgment never comes keeps its share for ever, so once
the chain's share is used up its next header holds every chain's traffic.

An acknowledgment held at the port by relay pacing is not yet taken, so a
completion stall longer than four ticks can time its record out.

A stopped chain discards every header. Software restarts it by writing the
expected sequence and then setting ``active`` in the chain's control register.

Acknowledgments
---------------

An acknowledgment on ``ack_in_`` is matched to a record by the record index in
its tag. It is taken when the record is allocated and waiting for its
acknowledgment, and the tag's generation and epoch equal the record's and the
unit's. Any other acknowledgment (a stale one, a duplicate, one for a tail or
corrupt frame, or one from before a core reset) is dropped and counted in
``STALE_ACKS``.

A record's generation advances when it is freed, so a record's generation
repeats only after 256 reuses of that record. Each allocation also chooses the
next record, the first after it that is free at that time, so a record freed
later waits for the next round. A generation therefore repeats after 65,536
allocations while every record is in use in turn. With few records free, as
when one chain's share is full, one index can be reused every few frames. The generation check then
drops an acknowledgment older than the record's last reuse, but not one exactly
256 reuses old. The successor must therefore send each acknowledgment once,
and the epoch covers acknowledgments from before a core reset.

A write response for a chain that has no record owed a response is dropped
and counted in ``STRAY_RESPONSES``. A response that comes before its AW is
accepted is a fabric fault and is taken as the chain's next.

Relay pacing
------------

Records retire one a cycle, while a write response and an acknowledgment can
make two records ready in one cycle. To hold every relay within its bound, the
unit paces the two inputs that make records ready. Outside a core reset and
its drain, ``axi_bready`` and ``ack_in_tready`` are equal, and:

- after each edge at which either port takes a transfer, both are low for the
  next three cycles, so at most one write response and one acknowledgment are
  between the ports and the picker at a time;
- while the ack-out and completion queues have room, they rise again only
  once every record made ready by an earlier transfer has been taken by the
  second picker stage and fewer than two record allocations wait to be
  written to the record macros; with ``ack_out_tready`` and ``cpl_tready``
  high the first is no later than the fifth cycle after a take, and the
  second can hold the readies low, without a take, for up to eight cycles
  after the first is met;
- while ``ack_out_tready`` or ``cpl_tready`` keeps those queues full, they
  rise again on the fourth cycle after a take, whatever waits in the picker.

The ack-out queue holds three entries and the completion queue four, each
counting its port register. The last rule keeps acknowledgment intake
independent of ``ack_out``. Two nodes that replicate to each other would otherwise each hold the other's
acknowledgments behind their own ``ack_out`` for ever.

Each port thus takes at most one transfer every four cycles, and a transfer
offered while the readies are low waits for them. A take closes the ports at
the edge it happens, so the two input valids reach the pacing flop through
one gate; it is the only stream input that meets logic before a register. A
4 KB write needs one response and one acknowledgment every 65 cycles. Frames
of one to three beats, sent back to back for longer than the fabric and the
records can absorb, are slowed to one every four cycles, and to one every
eight when each is split at a 4 KB boundary.

The statement's ack relay bound counts from the moment the write response is
in. We read that as the handshake that takes it: a response offered while the
readies are low is not yet in, and waits at most four cycles with
``ack_out_tready`` and ``cpl_tready`` high.

Record shares
-------------

Each chain has a share of the 256 records, set in its ``QUOTA`` register
(reset value 0). A header of a chain that already holds its share waits, with
``rx_tready`` low, until one of the chain's records is freed. Only a header
that would be accepted waits. One that is to be discarded (stopped or disabled
chain, wrong sequence, bad fields) is discarded at once, whatever its chain
holds. Software keeps
the shares within 256 in total, and writes a chain's share before it enables
the chain, because a header waiting for a share of 0 holds every chain's
traffic behind it.

Two nodes that replicate to each other can otherwise block each other's
records: when every record of both waits for an acknowledgment from the other,
neither accepts the frame that would send it. To avoid this, the source at the
head of each chain keeps no more writes of the chain outstanding than the
smallest share that the chain has at any of its nodes. A write stays
outstanding until every node has freed its record, which for a frame that is
never acknowledged (corrupt, write error or timeout) is when the source sees
its completion or its own timeout. A forwarded frame then always finds a
record. The protocol model check shows the deadlock without shares and its
absence with them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - write response and acknowledgment for the same record in one cycle
     - both are taken; the record becomes ready exactly once
   * - two records become ready in one cycle
     - both retire, one a cycle; the order is free
   * - write response or acknowledgment offered while the readies are low
     - waits for them (relay pacing)
   * - timeout tick while relays are pending
     - the timed-out records retire after the pending relays
   * - write to a chain's ``CTRL`` setting ``enable`` or ``active`` after a
       core or full reset, before any write to ``EPOCH``
     - ends with PSLVERR and has no effect
   * - write to ``EPOCH`` with ``apb_pstrb`` bit 0 set while any record is
       allocated
     - ends with PSLVERR and has no effect
   * - acknowledgment for a record in the cycle it retires or is freed
     - dropped and counted as stale
   * - write response for the last record of a chain's response list in the
       cycle a new record of that chain is allocated
     - both land; the list then holds only the new record
   * - corrupt verdict of a frame and the next header of its chain
     - the stop is written first; the header is discarded
   * - header acceptance and an APB write to the same chain context in one
       cycle
     - the APB write wins for the fields it writes; the acceptance still
       counts
   * - chain stop (error or timeout) and an APB write setting ``active`` in
       one cycle
     - the stop wins
   * - APB write to a chain context and a header of that chain already in the
       pipeline
     - the order is free: the header is judged against the old or the new
       values, never a mix of one field
   * - record free and allocation of the same record
     - cannot happen: a record is allocated only from the free set of the
       cycle before
   * - APB read of a counter in the cycle it increments
     - returns the old value
   * - buffer macro write and read in one cycle
     - cannot happen: even cycles write, odd cycles read
   * - acknowledgment on the edge of a record's fourth tick
     - the record times out; the acknowledgment is counted as stale
   * - acknowledgment for a record that has timed out or been picked for
       retirement
     - dropped and counted as stale
   * - acknowledgment for a record with a write error, up to the edge at
       which the record is picked for retirement (also after its last
       response is in)
     - taken; the record retires with status write error and no
       acknowledgment upstream
   * - chain stop (error or timeout) and an acceptance of the same chain in
       one cycle
     - the order is free; a header still waiting for its share is judged
       again against the live state, so it is discarded once the stop lands
   * - two stops of one chain, or a stop of a stopped chain
     - the chain stays stopped; the stop cause shows the latest stop
   * - write of 0 to ``active``
     - the chain stops with stop cause 0
   * - write response on the edge at which the core enters reset
     - counted by the drain, never by a record
   * - APB access one cycle before a core reset
     - the order is free: it completes normally, or with PSLVERR and no
       effect
   * - header acceptance on the edge at which an ``EPOCH`` write lands
     - the write takes effect; the record carries the new epoch

Resets
------

Both resets are asserted and released synchronously inside the block: each
passes through its own three-flop synchroniser before it acts, so a reset
must be held for its minimum length to be seen.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - core reset, below
   * - ``apb_rst_n`` alone
     - 4 ``apb_clk`` cycles
     - APB slave reset, below
   * - both together
     - both low together for 4 ``apb_clk`` cycles (40 ns), with ``clk``
       running
     - full reset: everything, including the drain and the epoch

Both resets must be applied together once after power-up.

Core reset (``rst_n`` alone):

- Every stream port's valid and ready (``rx_tready``, ``ack_in_tready``,
  ``fwd_tvalid``, ``ack_out_tvalid``, ``cpl_tvalid``) fall just after the
  third ``clk`` edge after ``rst_n`` falls, so a transfer on that edge is
  still taken, and stay low. A stream transfer is never taken in the cycle
  the core enters reset. A forwarded frame cut off by the reset is ended
  by the successor's start-of-frame rule.
- The AXI4 write master is not cut. A drain finishes it. AWs and W beats
  first offered up to the fourth ``clk`` edge after ``rst_n`` falls (the edge
  at which the core enters reset) are real and are held unchanged until
  accepted. From the fifth edge no AW is offered, and every W beat not yet
  offered of an offered or accepted AW goes out with WSTRB zero and data zero.
  ``axi_bready`` stays high until every outstanding response is in, and
  until the core leaves reset.
- The core stays in reset until ``rst_n`` is high and the drain is done. All
  records, chain contexts, counters and registers on ``clk`` but the epoch
  return to their reset values.
- The epoch advances by one when the core leaves reset, so acknowledgments for
  frames sent before the reset are dropped as stale. The epoch is the one
  register on ``clk`` that keeps its value. The written mark (``STATUS`` bit
  17) is cleared, so no chain is enabled until software writes ``EPOCH``.
- APB accesses to core registers during the core reset end with PSLVERR and
  have no effect.
- After the core leaves reset, ingress drops beats until a start of frame.

APB reset (``apb_rst_n`` alone): the APB slave returns to idle. Traffic goes
on. A request that the core has already seen is completed by the core with its
held address and data, and the APB slave starts no new request until the core
has dropped its acknowledgment.

Full reset (both): everything starts from its reset state, the drain and the
epoch (0) included. Leaving a full reset does not advance the epoch, so
``STATUS`` reads 0x00010000 after it. An AXI4 transfer in progress is cut, so
the host fabric must be reset with the block, and ``axi_bready`` is low from
the eighth ``clk`` edge after both resets are low until the full reset ends.
The full reset ends three ``clk`` edges after the first of the two reset pins
rises. ``axi_bready`` is high from then, as in a core reset, while the core
may still be in reset. The epoch and the generations
start again from 0, while the successor, a node across the network, is
normally not reset and may still send acknowledgments for frames from before
the reset. The unit therefore refuses to enable a chain after any core or full
reset until software has written ``EPOCH``: a write to a chain's ``CTRL`` with
``apb_pstrb`` bit 0 set and data bit 0 (``enable``) or 2 (``active``) set ends
with PSLVERR, and no field of it is written, until then. Software keeps the
last epoch it wrote, in memory that outlives the block's resets, and after
every reset writes the next one (modulo 256) before it enables a chain, so
every acknowledgment from before the reset carries another epoch and is
dropped as stale. After a power-up, when no earlier epoch is known, software
takes the epoch from a boot counter kept elsewhere, or waits until no
acknowledgment from the node's earlier life can still arrive. The two resets
may overlap only for a full reset. An overlap that any ``clk`` edge samples
acts as a full reset. Because the reset wires may differ by up to one ``clk``
period, one reset must be released at least two ``clk`` cycles before the
other is asserted.

An access is accepted from the first cycle after each reset ends. The stream
readies rise within six ``clk`` edges of ``rst_n`` rising when no drain is
pending, and a beat offered earlier waits. An APB access started in any cycle
after ``apb_rst_n`` rises waits with ``apb_pready`` low until the slave's
synchroniser has released it, and then completes.

Registers
---------

The registers are 32 bits wide and live on ``clk``. An APB access crosses to
``clk`` by a request and acknowledge handshake and takes about five
``apb_clk`` cycles. Writes honour ``apb_pstrb``, and a write to ``CTRL`` or
``EPOCH`` without bit 0 set ends normally and changes nothing in byte 0. An
access to an address not in the map ends with PSLVERR and has no effect.
Counters are 32 bits, wrap, and are cleared by the core reset. A read-only
field ignores writes, and bits that no field names read 0 and ignore writes.

.. list-table:: Global registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x43524601
     - block identifier and version
   * - 0x004
     - ``STATUS``
     - RO
     - 0x00010000 at epoch 0
     - bits 7:0 epoch, bits 16:8 free records, bit 17 epoch written since
       the last core or full reset
   * - 0x008
     - ``TICK_PERIOD``
     - RW
     - 0
     - ``clk`` cycles per timeout tick, 0 for none
   * - 0x00C
     - ``CHAINS``
     - RO
     - ``CHAIN_COUNT``
     - number of chain contexts
   * - 0x010
     - ``STALE_ACKS``
     - RO
     - 0
     - acknowledgments dropped
   * - 0x014
     - ``STRAY_RESPONSES``
     - RO
     - 0
     - write responses for a chain that is owed none
   * - 0x018
     - ``BAD_CHAIN``
     - RO
     - 0
     - headers with a chain number out of range
   * - 0x01C
     - ``COMPLETIONS``
     - RO
     - 0
     - completions sent
   * - 0x020
     - ``EPOCH``
     - RW
     - 0
     - bits 7:0 epoch; a write with ``apb_pstrb`` bit 0 set sets the epoch
       and the written mark (STATUS bit 17); such a write while any record is
       allocated ends with PSLVERR and has no effect, while a write without
       that bit always ends normally; reads the current epoch

Chain ``c`` (0 to ``CHAIN_COUNT`` - 1) has eight registers at
``0x100 + 0x20 * c`` and a share register at ``0x600 + 4 * c``.

.. list-table:: Chain registers
   :header-rows: 1

   * - offset
     - name
     - access
     - content
   * - 0x00
     - ``CTRL``
     - RW
     - bit 0 enable, bit 1 tail, bit 2 active (write 1 to restart; reads 0
       once stopped), bits 5:4 stop cause (RO: 0 none, 1 digest error,
       2 write error, 3 timeout)
   * - 0x04
     - ``EXPECTED``
     - RW
     - expected sequence
   * - 0x08
     - ``SUCCESSOR``
     - RW
     - bits 15:0 successor node
   * - 0x0C
     - ``BASE_LO``
     - RW
     - placement base bits 31:0 (bits 5:0 read 0)
   * - 0x10
     - ``BASE_HI``
     - RW
     - placement base bits 47:32 in bits 15:0
   * - 0x14
     - ``ACCEPTED``
     - RO
     - headers accepted
   * - 0x18
     - ``DISCARDED``
     - RO
     - frames discarded
   * - 0x1C
     - ``DIGEST_ERRORS``
     - RO
     - corrupt frames
   * - 0x600 + 4c
     - ``QUOTA``
     - RW
     - bits 8:0 share of records (0 to 256), bits 24:16 records held (RO)

Every chain register resets to 0. A write of 1 to ``active`` clears the stop
cause.

Latency and throughput
----------------------

Throughput is one beat a cycle in and out. A 4 KB write is 65 beats and takes
65 cycles, and frames of any length follow each other without a gap cycle
while records are free and the fabric can hold the write responses that relay
pacing keeps waiting (see Relay pacing for frames of one to three beats). Records cover the acknowledgment round trip: at line
rate 256 records last 512 cycles (483 ns) of one-beat frames and 16,640
cycles (15.7 us) of 4 KB frames, and a chain's share covers its own part of
that.

Forward latency is counted from the ``rx_`` handshake edge of a beat (E0) to
the ``fwd_`` handshake edge of the same beat with ``fwd_tready`` high. It is
at most 10 cycles. The bound does not hold for a beat taken behind pad beats,
nor for a header that waits for a record or its share and the beats taken
behind it, because these are taken before the unit can know. A held pipeline
holds a header before stage 3, so its order check runs when it reaches stage
3, however long after its handshake.

.. list-table:: Forward path, beat at E0 with the input flowing
   :header-rows: 1

   * - edge
     - first beat of a line
     - second beat of a line
   * - E0
     - ``rx_`` handshake, beat into the skid buffer
     - same
   * - E1
     - stage 1: beat registered
     - same
   * - E2
     - stage 2: header decoded, chain context copied, address formed, CRC
       partial of the beat
     - same
   * - E3
     - stage 3: CRC state updated; a header's order check runs in this stage
       against the live chain context
     - same
   * - E4
     - stage 4: an accepted header has its record and has advanced its
       chain; a last beat's verdict is known, so poison is set; pad beats of
       an accepted frame that ended early enter here while stage 3 holds
     - same
   * - E5
     - beat (a header rewritten) into the line register
     - line written from the line register and stage 4 if E5 is a write
       slot, else beat into the line register
   * - E6
     - line written at E6 or E7, when the second beat is written
     - line written at E6 if not at E5
   * - E7
     - line read at E7 or E8 (the first read slot after the write)
     - line read at E6 or E7
   * - E8
     - beat in the egress register at E8 or E9
     - beat in the read-slice register, then the egress register at E8 or E9
   * - E9, E10
     - ``fwd_`` handshake at E9 or E10
     - ``fwd_`` handshake at E9 or E10

A first beat followed by an idle input cycle is written as a half line in the
next write slot that no full line claims, and read from it, with the same
bound. The line is written again when its second beat comes.

Ack relay latency is counted from the edge at which the later of the record's
last write response and the successor's acknowledgment is taken at the port,
to the edge at which ``ack_out_tvalid`` is first high. With ``ack_out_tready``
and ``cpl_tready`` high it is at most 6 cycles for every record, in every
pattern of arrivals and timeouts: 5 for a record that becomes ready alone and
6 for the second of two that become ready in one cycle. Records taken while a
full queue held retirement up are ready behind the stall, and a record made
ready after the stall waits behind them; the bound holds again once they have
gone. The count ends at the edge that loads the ``ack_out_`` register. Relay pacing keeps any
third record out of the picker until both have gone, and timed-out records
wait for relays. The order among records that are ready together is free.

.. list-table:: Ack relay, event taken at E0
   :header-rows: 1

   * - edge
     - step
   * - E0
     - response or acknowledgment registered at the port
   * - E1
     - record's response or acknowledgment flag set
   * - E2
     - first picker stage (one candidate in each group of 16 records)
   * - E3
     - second picker stage (one record)
   * - E4
     - record and tag macros read
   * - E5
     - ``ack_out_`` register loaded, ``ack_out_tvalid`` high
   * - E6
     - a second record that became ready at E1 follows one cycle later

The picker masks a record from the cycle its first stage chooses it, so no
record is picked twice.
