Rotuma-CRF design plan
======================

Rotuma-CRF is the chain-replication forwarding unit of the storage NIC. A
replicated write comes in from the transport engine as a header beat and 1 to
64 payload beats of 64 bytes. The unit checks the write's sequence against its
chain context, allocates one of 256 write records, writes the payload to local
memory over a 512-bit AXI4 write master, and forwards the frame cut-through to
the successor with a rewritten header. When the local write response and the
successor's acknowledgment are both in, or the response alone on a tail chain,
it acknowledges upstream and sends a completion to the host. What is seen at
the ports and registers is in the interface specification. This plan gives the
architecture, the cycle budgets, the floorplan and the clocking.

The block is one flat level, ``rotuma_crf``, in ASAP7 at 943 ps (1.06 GHz at
SS, 0.63 V, 100 C). It holds about 50,000 cells and ten SRAM macros. A
partition boundary would cut the 512-bit and 1024-bit buses that the floorplan
keeps short, so the block is laid out and signed off flat.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``crf_ingress``
     - rx skid buffer, pipeline stages 1 to 4, header decode, beat count,
       start-of-frame resynchronisation, pad beats, discard of rejected
       frames, header rewrite, flow control of ``rx_tready``
   * - ``crf_crc32c``
     - CRC32C of 512 bits a cycle: partial of the beat in stage 2, state in
       stage 3, compare at the last beat
   * - ``crf_order``
     - ``CHAIN_COUNT`` chain contexts in flops, order check in stage 3,
       context update at the end of stage 3, chain stops, chain counters
   * - ``crf_records``
     - free-record picker, record state flops, per-chain response lists,
       response and acknowledgment flags, ready picker, timeout ages,
       retirement, record shares, pacing of ``axi_bready`` and
       ``ack_in_tready``
   * - ``crf_ackpath``
     - acknowledgment intake, ``ack_out_`` register, completion queue
   * - ``crf_fbuf``
     - forwarding buffer on four macros, line packing, read-slice register,
       egress
   * - ``crf_pbuf``
     - placement buffer on four macros, AW and W generation with the 4 KB
       split, B intake, drain
   * - ``crf_apb``
     - APB4 slave on ``apb_clk``, request side of the handshake
   * - ``crf_regs``
     - request synchroniser and responder on ``clk``, global registers,
       ``EPOCH`` written mark, register bus to the units
   * - ``crf_reset_ctrl``
     - reset synchronisers, core reset sequencing, stream port gating, epoch
   * - wrappers
     - ``crf_sram_64x256``, ``crf_sram_256x64``, ``crf_clock_gate``,
       ``crf_sync``, ``crf_reset_sync``

``CHAIN_COUNT`` sizes the block. It was planned at 16 and may be set from 8 to
32 with throughput unchanged. The first synthesis measured about 930 cells a
chain context, against the 500 planned, and about 75,000 cells that do not
depend on the count, so ``CHAIN_COUNT`` is 8, the nearest the range comes to
the planned 50,000 cells.

Size
----

The planned 50,000 cells rested on about 16,000 flops at some three cells a
flop. The RTL holds about 22,000 flops (21,956 in synthesis), and synthesis
gives about four cells a flop, because nearly every register has a load
enable (a register-level clock gate or a multiplexer) and the wide buses get
repeaters. Our estimate is therefore
86,000 synthesized cells, and about 110,000 placed once taps, port buffers,
hold buffers and the clock tree are in. The table gives the count by unit
from ``make synth-units`` on the RTL after the review of the frozen design
(units kept as modules, which adds about 1% against the flat netlist of
85,476 cells).

.. list-table::
   :header-rows: 1

   * - unit
     - planned flops
     - flops
     - cells
     - where the difference comes from
   * - ``crf_records``
     - 3,800
     - 8,358
     - 41,327
     - 27 flops of state for each of 256 records (6,912), each with its own
       tag compare and enables; per-chain lists, both pickers, pacing
   * - ``crf_pbuf``
     - not given
     - 3,943
     - 11,851
     - line packing and a three-entry W queue of 512 bits behind the
       macros, AW and W generation
   * - ``crf_fbuf``
     - not given
     - 3,529
     - 10,609
     - line packing, read-slice register and a three-entry egress queue
   * - ``crf_ingress``
     - 1,030
     - 3,268
     - 8,992
     - the beat is held in the skid buffer and in each of four stages, not
       in two registers
   * - ``crf_order``
     - 1,440
     - 1,605
     - 7,922
     - as planned in flops; about 930 cells a chain with the counters
   * - ``crf_crc32c``
     - 100
     - 96
     - 3,072
     - fewer XOR cells than the 5,000 to 8,000 planned
   * - ``crf_ackpath``
     - not given
     - 848
     - 2,107
     - acknowledgment intake register, ack-out and completion queues
   * - ``crf_regs``, ``crf_apb``, ``crf_reset_ctrl``, top
     - not given
     - about 250
     - 658
     - as planned

Area that serves no function was looked for. The taps are placed with a tap
distance of 25 um. With 50 um the floorplan check found 23,113 cells farther
than the kit's 30 um latch-up reach from a tap in their own row, so the
setting stays. Synthesis leaves one tie cell. The
register-level gates drive about six flops each. A gate whose flops
spread over more than 20 um is split at the tree stage (clock tree), so no
buffer stands below a register-level gate.

Front-end pipeline
------------------

The front end is a four-stage pipeline behind a two-entry skid buffer. The
skid buffer takes the ``rx_`` handshake and lets ``rx_tready`` be a register.
That register rises only while the registered free counts of both line
buffers cover every beat held in the skid buffer and stages 1 to 4, a pad
beat about to be made, the beat taken at this edge and one more, and the
local write queue's free entries cover every header held, the beat taken at
this edge if it is a header, and one more.
Room is therefore decided before the handshake, and a beat that is taken
always moves on. The next beat may
be a header, so payload beats also wait while the local write queue is full.
Stages 1 and 2 move every cycle that stage 3 moves.

- Stage 1 registers the beat. A frame that ends early (``tlast`` before its
  length, or a start of frame inside the body) is closed here at once. The
  beat that showed the end carries the number of beats missing before it (a
  truncating header) and after it (an early ``tlast``, or a header with
  ``tlast``), so a truncating header that ends early itself carries both.
- Stage 2 decodes a header, copies the chain's base, successor, enable and
  tail flags, forms the local address and checks it for overflow and a 4 KB
  crossing. The CRC unit forms the partial of the beat.
- Stage 3 runs the order check against the live expected sequence and state
  flops of the chain. An accepted header needs a free record and the chain's
  share: when either is missing, stage 3 holds and stages 1 and 2 and the
  skid buffer hold behind it. The CRC state takes the partial, and at a last
  beat it is compared with the digest.
- When a frame of an accepted header ended early, stage 3 makes its pad
  beats into stage 4, one a cycle, and holds itself and everything behind it
  meanwhile. Each pad beat waits until both line buffers have room for it
  and for every beat held. A header in stage 3 is not judged while pads are
  owed before it, and the last pad beat gives the corrupt verdict, so the
  chain stops before that header is judged. A rejected header's frame gets
  no pad beats, so it never holds the input for missing beats.
- At the edge that ends stage 3, an accepted header allocates its record,
  advances the expected sequence and counts. A corrupt last beat stops its
  chain at the same edge. The next header of the chain is therefore judged
  against the updated context. It reaches stage 3 one cycle later at the
  earliest, so no bypass is needed.
- Stage 4 holds the beat with its record index. The header is rewritten on
  the way into the line buffers.

The order check reads the expected sequence and stopped state from the live
flops, not from the stage 2 copy, because a header of the same chain can
update them while this header is in stage 2.

Line buffers
------------

Each line buffer (forwarding and placement) is 64 lines of 1024 bits in four
``fakeram7_64x256`` macros. Macro ``i`` holds bits ``128i`` to ``128i + 127``
of both beats of a line, so the beat select after a read stays inside the
macro's slice. The forwarding buffer stores every beat of an accepted frame;
the placement buffer stores payload and pad beats only. Sideband bits (last,
poison, pad, start of frame) stay in flops beside the macros.

The macros are single-ported and share a phase bit: even cycles write, odd
cycles read. Each buffer moves one line in and one line out every two cycles.
Beats are packed continuously across frames, so a line can hold one frame's
last beat and the next frame's header.

- A line is written once, in the first write slot after its second beat is
  packed. A second beat that arrives in a write slot is written straight from
  stage 4 together with the line register.
- A half line is written only in a write slot that no full line claims, which
  happens only after an idle input cycle, so a lone last beat is never held.
  The line is written again when its second beat comes.
- A read moves the line's unread beats on. The second beat's slice is
  registered at the read, because ``rd_out`` is undefined in the following
  write slot.
- A line is read only when the egress has room for the beats it brings,
  counting reads still in flight. The read choice is made a cycle before
  ``fwd_tready`` for that cycle is known, so the forwarding egress holds three
  entries behind its output register: a read can bring two beats while the
  output register waits on a stalled successor. The placement buffer has the
  same queue ahead of its W register.
- The placement buffer keeps an eight-entry local write queue. An entry is
  freed when its last AW is loaded. The front end counts headers in the skid
  buffer and stages 1 to 3 against its free entries, so it never overflows.

Record manager
--------------

Each record has flops for its state (free, waiting, ready, picked), the
number of write responses it still owes (1 or 2), its response, acknowledgment,
error, corrupt, tail and timeout flags, its age (2 bits), its generation (8
bits) and its successor in its chain's response list (8 bits). The record
macro holds sequence, chain and length; the tag macro holds the sender's
return tag.

- The free picker keeps the next free index, searched round robin from the
  last allocation, in a register, so that an allocation takes no search.
- Each chain keeps a list of its records in allocation order, with head and
  tail indices. Bursts of one AWID come back in order, so a write response
  for chain ``c`` belongs to the head of ``c``'s list. The head leaves the
  list when it owes no more responses.
- The response flag and the acknowledgment flag are separate flops, so a
  response and an acknowledgment for the same record in one cycle both land.
- The ready picker has two stages: the first picks one candidate in each
  group of 16 records, the second picks among the 16 groups. A record is
  masked from the cycle the first stage picks it.
- One flop (``relay_open``, on the free-running clock) drives both
  ``axi_bready`` and ``ack_in_tready``. It falls at every take on either port
  and stays low while a take happened in the last two cycles, while any record
  made ready by a response or an acknowledgment has not reached the second
  picker stage, while the allocation write queue holds two or more entries,
  and while the ack path has no room. At most two records are then in the
  picker at a time, and a relay leaves within 5 cycles of its take, or 6 for
  the second of two.
- A record made ready by its timeout alone is a late record. The first stage
  takes late records only when the picker is empty, no port register holds a
  transfer, no relay record is ready and the write queue holds one entry at
  most, and then only from the lowest group that has one, so a late record
  never stands in front of a relay.
- Retirement serves one record a cycle. It reads the record and tag macros
  (both ``fakeram_256x64``), which are not tied to the line buffers' phase.
  Allocation writes go through a four-entry queue that writes in cycles with
  no retirement read, is forced when full, and is bypassed by a read of a
  queued index.
- A read is started only while the ack path has room for its result, since
  the macro data is valid for one cycle. The ack-out queue holds three entries
  (the port register and two behind it) and the completion queue four, so one
  record a cycle flows with both ports ready and a one-cycle stall loses
  nothing. The record is freed when its completion enters the queue, and its
  generation advances.
- When the allocation write queue holds two entries for one index (a record
  freed and taken again before its first write reached the macro), the bypass
  takes the youngest.

Register bus
------------

``crf_regs`` serves each APB request on ``clk`` through a one-cycle register
bus. In cycle ``t`` it drives ``reg_valid``, ``reg_write``, ``reg_addr[11:0]``,
``reg_wdata[31:0]`` and ``reg_wstrb[3:0]``. A unit applies a write at the edge
that ends ``t``, and returns its read data in cycle ``t + 1`` on its own
``reg_rdata[31:0]`` (zero where the address is not its own). ``crf_regs`` ORs
the read data and decodes which addresses exist.

.. list-table:: Register owners
   :header-rows: 1

   * - addresses
     - owner
   * - 0x000, 0x004, 0x00C
     - ``crf_regs`` (0x004 from ``crf_records`` and ``crf_reset_ctrl``
       signals)
   * - 0x008, 0x010, 0x014, 0x600 to 0x67C
     - ``crf_records``
   * - 0x01C
     - ``crf_ackpath``
   * - 0x018, 0x100 to 0x4FC
     - ``crf_order``

Unit interfaces
---------------

All internal signals are on ``clk``. ``reset`` is the core reset,
``full_reset`` the full reset, both synchronous and active high. Each unit has
``clk``, its reset, ``scan_en`` for its clock gate's test enable, and the
register bus where it owns registers.

.. list-table:: Front end (``crf_ingress``, ``crf_crc32c``, ``crf_order``) to the other units
   :header-rows: 1

   * - signal
     - to
     - meaning
   * - ``beat_valid``, ``beat_data[511:0]``, ``beat_header``, ``beat_last``,
       ``beat_poison``, ``beat_pad``
     - fbuf, pbuf
     - stage 4 output: one beat of an accepted frame, header already
       rewritten; ``beat_last`` is the forwarded ``tlast``
   * - ``cmd_valid``, ``cmd_addr[47:0]``, ``cmd_beats[6:0]``,
       ``cmd_chain[7:0]``
     - pbuf
     - local write of an accepted frame, at the edge that ends stage 3
   * - ``alloc_valid``, ``alloc_chain[7:0]``, ``alloc_seq[31:0]``,
       ``alloc_length[6:0]``, ``alloc_tag[63:0]``, ``alloc_tail``,
       ``alloc_bursts[1:0]``
     - records
     - allocation of the record ``next_index``, at the edge that ends
       stage 3
   * - ``verdict_valid``, ``verdict_record[7:0]``, ``verdict_corrupt``
     - records
     - verdict of a frame's last beat, at the edge that ends stage 3
   * - ``fbuf_free[7:0]``, ``pbuf_free[7:0]``, ``cmd_free[3:0]``
     - from fbuf, pbuf
     - registered free beats and free local write commands, counting every
       beat and command presented before the current cycle
   * - ``free_ok``, ``quota_ok[CHAIN_COUNT-1:0]``, ``next_index[7:0]``,
       ``next_generation[7:0]``
     - from records
     - registered: a record is free, chain ``c`` is below its share, and the
       record that the next allocation takes
   * - ``stop_valid``, ``stop_chain[7:0]``, ``stop_cause[1:0]``
     - from records
     - stop a chain for a write error (2) or timeout (3)
   * - ``tag_epoch[7:0]``
     - from reset control
     - the epoch an accepted header puts into its tag: the current epoch, or
       the written value in the cycle an ``EPOCH`` write lands

.. list-table:: Other internal signals
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``resp_valid``, ``resp_chain[7:0]``, ``resp_error``
     - pbuf to records
     - a write response registered at the port, outside a drain
   * - ``ackin_valid``, ``ackin_tag[63:0]``
     - ackpath to records
     - an acknowledgment registered at the port
   * - ``drain_busy``
     - pbuf to reset control
     - the drain has work left
   * - ``core_reset``, ``full_reset``, ``port_run``
     - reset control to all
     - core reset, full reset, and the enable that gates every stream valid
       and ready output

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 0.943 ns in ``func``, 10 ns in ``shift``
     - everything but the APB slave
   * - ``apb_clk``
     - 10 ns, asynchronous to ``clk``
     - APB slave and its half of the handshake

An APB access crosses as a four-phase request and acknowledge through
two-flop synchronisers. Address, data, strobes and direction sit in unreset
registers that load only while both the request and the synchronised
acknowledge are low, so they are stable whenever the core samples them. The
read data and error flag sit in core registers that are stable while the
acknowledge is high.

Each reset goes through ``crf_reset_sync``, three flops that assert and
release synchronously. Synchronous assertion keeps the drain's beat counts in
step with the fabric: an asynchronous assertion inside a W transfer's setup
window could let the fabric take a beat that the drain does not count.
``crf_reset_ctrl`` holds the core in reset while ``rst_n`` is low and while the
drain has work, and gates the stream valid and ready outputs with the
synchroniser's output one cycle ahead of the core reset, so no stream transfer
is taken on the edge at which the core enters reset. The AXI4 outputs are not
gated: the drain holds an offered AW or W until it is accepted, and sends
every W beat not yet offered of an offered or accepted AW with WSTRB zero.
The placement buffer counts the responses owed to each chain from the write
command on (one or two by the 4 KB split, as the records count them), takes
one off only for a response that the chain is owed, and counts the bursts not
yet offered. A core reset takes those bursts off, never below zero, since
their AWs are dropped, and the drain is done when no response is owed. A
response taken on the edge at which the core enters reset is counted by the
drain. Strays and responses that come before their AW therefore leave the
count exact. ``axi_bready`` comes from the pacing flop of the record manager,
which a core reset holds high. The request responder in
``crf_regs`` runs through a core reset and answers with PSLVERR meanwhile, so
no APB access hangs. It decides an access's error in the register bus step
that applies or refuses the write, so PSLVERR always means no effect. The full reset is ``rst_n`` and
``apb_rst_n`` low together, synchronised to ``clk``; it clears the drain, the
epoch, the ``EPOCH`` written mark and the responder. Until the mark is set
again, ``crf_regs`` refuses a ``CTRL`` write that sets ``enable`` or
``active`` before it reaches the register bus. An ``EPOCH`` write goes to the
epoch flop in ``crf_reset_ctrl``, which a core reset alone still advances. It
is refused in the register bus step when the records' free count
(``free_count``), which covers every allocation up to that cycle, shows a
record allocated. One signal (``epoch_write``), set only for a write with
``apb_pstrb`` bit 0 that is not refused, loads the epoch flop and the
written mark and selects the written epoch for the tag, so a header accepted
on the edge at which the write lands takes the new epoch.

In ``scan_mode`` each synchroniser's output is replaced by its raw reset pin,
so the tester controls the resets. Two timing modes are signed off:

- ``func``, with ``scan_en`` and ``scan_mode`` at 0.
- ``shift``, with ``scan_mode`` at 1, ``scan_en`` free and both clocks at
  10 ns. Shift and capture are both timed, and so is the change of
  ``scan_en`` between them at every scan flop and every clock gate's test
  enable. ``scan_en`` takes the scan ports' input budget of 40% of the period,
  which leaves it 6 ns inside the block.

The layout flow uses a third set of constraints, in which ``scan_en`` is free
so that the shift paths get hold repair. Its paths there are bounded at the
6 ns that ``shift`` leaves them, not at the functional period. At 943 ps they
had drawn a timing tree of 13,445 buffers on the port.

Scan and clock gating
---------------------

Full scan uses synchronous resets throughout, since no ASAP7 scan flop has an
asynchronous reset. The reset synchronisers' flops are left out of the chains.
Sixteen chains are stitched by location after the first global placement,
fifteen on ``clk`` and one on ``apb_clk``; none ends on a synchroniser's first
stage. Once the clock tree is built, each chain keeps its flops, its ports and
its last flop but is stitched anew leaf by leaf, from the latest clock arrival
at the slow corner to the earliest, so that no scan input is clocked after the
flop that feeds it. That took the routed layout from 10,201 hold buffers
(841 um\ :sup:`2`) to 8,746 (729 um\ :sup:`2`), and those on scan inputs from
2,659 to 652.

Each unit has one instantiated unit-level clock gate. The clock tree stage
copies it by region in four units, before the tree is built, and each copy
takes the gate's clock, enable and test enable nets (section Clock tree and
power grid). Sign-off's equivalence and RTL checks and the own scan shift
and reset checks run on the routed netlist, which holds the copies. The
gate's enable is the OR of
the unit's registered busy signal, the input valid that wakes it, a registered
copy of its reset, and the register-bus request, read or write, or the tick, so
neither a first beat, a reset nor a configuration write is lost. Synthesis
infers register-level gates below the unit gates from valid-qualified register
enables. The gates' test enables take ``scan_en``. At least 85% of flops are
behind a clock gate, counted as flops whose clock passes a register-level or
unit-level gate, and every register-level gate lies below a unit-level gate.
We aim at 92%. In release 1.6, 21,921 of the 21,956 flops (99.84%) are
behind a gate, and all 3,783 register-level gates lie below one of 18
unit-level gates: the 14 that head the unit trees, the three small gates on
``clk`` (register bus, record tick and acknowledgment intake) and the APB
slave's gate on ``apb_clk``. Synthesis groups about six flops under a register gate. A grouping of at least 16 flops a gate was measured and not
taken, because it raised the latest clock sink by 21 ps for 268 um\ :sup:`2`
of routed area.

Floorplan
---------

The data flows west to east, so the long axis of the 2:1 outline runs west to
east. The outline is sized from the synthesized netlist's cell area at 47%
utilisation, with flops counted at the size of their scan twins. The first
estimate of 8,000 to 10,000 um\ :sup:`2` of cells gave a core of about
310 x 155 um. The 8-chain netlist has 14,291 um\ :sup:`2` of cells, and with
the macros' 13,853 um\ :sup:`2` that is 28,144 um\ :sup:`2`; at 47% the core
is 59,906 um\ :sup:`2`, which on the site grid at 2:1 is 346.14 x 173.07 um.
The clock tree and the repair and hold buffers add about 2,050 um\ :sup:`2`,
so the routed layout fills 50.4% of that core, and an outline at 47% of the
routed area would be 358.5 x 179.2 um.

.. code-block:: text

               N: clk (NW corner), apb_*, scan_*, resets
      +---------------------------------------------------------------+
      | regs, CDC | north corridor: 512-bit beat bus to the east block |
    W | ingress   |  P0 |ch| P2     records      F0 |ch| F2   egress  | E
   rx | CRC       |  P1 |  | P3   R0 | R1       F1 |  | F3   fwd,    | fwd
   ack_in order   |  host strip: AW, W, B, completion      ack_out   | ack_out
      +---------------------------------------------------------------+
               S: axi_*, cpl_*

- Each line buffer is a 2 x 2 block of macros. The left column is mirrored
  (pins east) and the right column unmirrored (pins west), facing a 24 um
  channel that holds the buffer's packing, read-slice registers and the
  macro inputs' hold buffers. The two macros of a column stand 2.16 um apart,
  because abutted the upper macro's lowest pin lies 0.048 um from the lower
  macro's M4 obstruction and cannot be routed clean. Halos are 2 um.
- The placement block sits west of centre above a 20 um host strip, its
  channel mouth facing the ``axi_w*`` pins. The forwarding block sits east,
  15 um short of the east edge, with the egress registers in that strip.
- The record macros face each other between the two blocks, with the record
  manager and the ack path around them.
- The 512-bit beat bus reaches the forwarding block through the north
  corridor on M4 and M6. Over a macro only M6 runs west to east, which gives
  about 1,300 tracks per block height after the straps.
- Pins on the west and east edges use M4 and M6, and on the north and south
  edges M5 and M7. Signals stay on M1 to M7; power uses M8 and M9 as well.

Clock tree and power grid
-------------------------

The clock enters within 10 um of the northwest corner (the pin's layer and
place are in the integration notes). Skew is at most 80 ps over all ``clk``
sinks, SRAM clock pins included, at every corner. Port registers stay within
30 ps of the mean arrival, and port delays count from that mean, as sign-off
counts them. The figure that a neighbour balances to is therefore the mean
arrival of the registers at each corner, which the integration notes give
with the latest. We read the 350 ps of the statement of work as a cap on the
late arrival of the latest sink at SS, with the 5% late derate, since that is
the most the neighbour must wait for. In the figures below a sink's arrival
is the middle of its early and late arrival (5% early and 5% late derate on
cells and wires), and skew is the spread of these middles. The latest sink is
its late arrival. It lies at least 5% of the nominal arrival above the
middle at SS, and more where the early and late paths see different slews
(25.4 ps at the latest sink of release 1.6). Figures marked late are late
arrivals, the rest are middles.

Every cell of the clock network is SLVT: the tree buffers, the unit gates,
the register-level gates and the macros' leaf buffers. Flops stay on RVT. At
SS and 20 ps of input slew an SLVT BUFx16f takes 32.4 ps at 46 fF against
38.4 ps for the LVT buffer it replaces, 16% less, and an SLVT ICGx2 takes
25.9 ps at 5.8 fF against 40.9 ps for the RVT gate it replaces, 37% less.

The tree has three parts. The trunk runs from the pin to the unit-level
gates: the seven unit gates and regional copies of four of them. Records has
four regions, ingress three, and the placement buffer and the forwarding
buffer two each, so 14 unit-level gates head the unit trees. A copy has the unit's clock,
enable and test enable and takes the loads (register-level gates, flops and
macros) of its region. The unit's own gate keeps the region that holds most
of the unit's macros (the first of them on a tie, and the first region in a
unit without macros). Macros never go below a copy, because sign-off
compares a macro's clock pin with the RTL's gate, where a copy has no
partner, so a macro that falls in another region stays on the own gate,
however far its tree then lies (release 1.4). The regions come from k-means on
the load positions,
started from the load farthest from the loads' centre and then from the load
farthest from the centres chosen so far, so the split repeats exactly. Each
unit-level gate is an ICGx8DC placed at the centre of what it clocks. Below
each a tree of one to seven buffer levels reaches the register-level gates
and the unit's macros. A register-level gate drives its flops directly.
Where placement spreads the flops of a register-level gate over more than
20 um (the half-perimeter of their box), the tree stage splits them by
k-means, with the group count rising from two until every group stays
within 20 um and the centres started as for the unit regions. Each further
group gets a copy of the gate on the same clock net, enable and test enable,
so the copy hangs in the same unit-level gate's tree as the original. Every
such gate and copy stands at the centroid of its flops. Without the split
the builder puts one or two buffer levels below a spread gate, and those
flops come out later than the rest of their unit. On the present
netlist 192 gates get 210 copies, and 3,783 register-level gates hang below
the unit-level and small gates.
Since the pin sits in the corner, the trunk's first buffers form one chain
from the pin to its first branching near the middle of the core, which every
sink passes. Each of them that the builder made smaller than a BUFx12f
becomes a BUFx12f, so the insertion delay falls by the same amount at every
sink. Each macro's clock pin gets a BUFx12f of its own. It is fed from a net
of its own unit-level gate's tree above the register-level gates, the one
nearest the macro among those whose driver's output arrives when the leaf
buffers that drive flops take their input (the mean over the unit's gate and
its copies), so the macro's buffer stands level with those leaf buffers and
the macro is clocked with the flops. In release 1.6 the chosen nets pass
3.4 to 21.8 um from the macros. The three small gates on ``clk`` (register bus,
record tick, acknowledgment intake), which count as unit-level gates, and
the 30 ungated flops are sinks of the same tree. The nets from the pin to the unit-level gates are routed at twice
the spacing and minimum width.

The tree builder balances every sink of ``clk`` to the latest, within a skew
limit of 50 ps of its own, and pads the branches that come out early. A
regional copy therefore lowers the latest sink only where it shortens the
slowest branches, and the copies are kept to the four units whose trees were
slowest below their gates. The number of regions of each unit was settled on
routed layouts of one placement, which the clock tree record lists. Skew
limits of 30 and 63 ps in place of 50 gave the same tree.

The router's clock layer range is M5 to M7. It applies to every clock net
that reaches no clock pin of a register or macro, which is the trunk and the
upper tree levels, and the leaf nets keep the signal layers M2 to M7. A
register-level gate's net counts as a leaf net. The platform's layer
resistance is 46 ohm/um on M2 and 36 on M3, about 20 on M4 and M5, and 11.9
and 12.5 on M6 and M7, all at minimum width. The range is a preference, and
pin access and congestion leave part of the upper levels' wire below M5. In
release 1.6, 98.0% of the trunk's wire and 68.7% of the upper levels' lies on
M5 to M7, against 4.3% of the leaf nets' (``make clock-layers``). The tree builder is not given the
range, since with it the tree came out 12.6 ps later at the tree stage and
28 ps later routed.

The clock tree is built and repaired on the platform's wire estimates. The
routed stages, the hand-off parasitics and the timing models use the
parasitics that sign-off's extraction gives: OpenROAD's extractor on the
stage's DEF, with the platform's one rules file and its via resistances. The
rules file has a single RC model, so the same parasitics serve SS and FF.
All routed clock figures below are read on that extraction.

The stage budget at SS, from the routed layout of release 1.6. The latest
sinks, at 353.8 ps, are flops below the acknowledgment intake gate, one of
the small gates on ``clk``, and flops of a records region. The first path:

.. list-table::
   :header-rows: 1

   * - part
     - stages
     - arrival, late (ps)
   * - pin to the trunk's first branching
     - 3 buffers (BUFx12f)
     - 77
   * - on through the trunk
     - 3 buffers
     - 152
   * - padding that the builder adds to balance the branch
     - 6 buffers
     - 244
   * - leaf buffer
     - 1
     - 263
   * - acknowledgment intake gate (ICGx2)
     - 1
     - 285
   * - its tree
     - 2 buffers
     - 333
   * - register-level gate (ICGx2), to the flop
     - 1
     - 354

The middles of all sinks lie within 47.6 ps, the mean is 306.8 ps, and the
latest sink is 353.8 ps late, 3.8 ps over the cap. The port registers lie
within 21.6 ps of the mean, the farthest of them a flop behind the
acknowledgment intake gate. The macros arrive at 328.6 to 347.8 ps late,
the latest of them the record macro.

Budget for the cap
~~~~~~~~~~~~~~~~~~

The unit-level gates are reached at 170 to 225 ps late, and the CRC unit's
gate, whose tree is shallower, at 269 ps late, since the builder pads its
branch. The small gates are reached at 257 to 285 ps late. The builder
balances its branches on its own wire estimates. On the placement estimates
at the tree stage the sinks lie at 350.0 to 385.9 ps late, and routed on
sign-off's extraction each arrives at 85 to 93% of that. Branches of long
wires lie at the low end and padded branches, whose buffers stand close
together, at the high end, so the latest sinks are flops behind padding.
Within each unit the late arrivals spread over up to 50 ps. 191 sinks lie
over 350 ps late, 143 of them in records, 33 in ingress and 15 behind the
acknowledgment intake gate, and 450 within 5 ps of the latest. The present
trees allow no less than about 347 ps late, the forwarding buffer's own gate
at 170 ps and its tree with the macros at 177 ps below it. A buffer chain
straight from the pin, at 26 ps a stage, would reach that gate at about
181 ps, no sooner than the builder's trunk. Padding cannot be taken out of
the late branches on the routed layout without widening the skew, since
every late branch shares its padding with sinks near the earliest arrival.

Port paths to the unit gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A unit gate's enable is timed to the gate's own clock pin, while port delays
count from the mean arrival at the flops. In release 1.6 the unit-level
gates are reached at 170 to 225 ps late and the mean (a middle) lies at
306.8 ps. A gate's early arrival, at which its enable is checked, lies some
25 to 30 ps before its late one (175.2 and 203.9 ps at the placement
buffer's gate), so a gate is clocked about 105 to 165 ps before the mean on
the early arrival. The path from ``axi_bvalid`` to a placement buffer gate
therefore has 943 ps less the 515 ps input budget, that gap, the gate's
setup and the 28 ps uncertainty. Each regional copy, and each copy of a
register-level gate, adds a load to its enable net, which the repairs
buffer. The register-level gates are reached some 30 ps before their flops,
and their enables from the ports are among the worst setup paths. On the
routed layout of release 1.6 the flow's timer, on sign-off's extraction,
reads the worst setup from a port at SS as 41.7 ps to a unit-level gate,
32.1 ps to a register-level gate and 30.9 ps to a copy, all three from
``ack_in_tvalid``.

The grid has M1 and M2 rails, M5, M6 and M7 straps at a pitch that leaves
signal tracks, and an M8 and M9 mesh. Bumps sit on a 50 um grid over the
block, VDD and VSS alternating, and each bump is modelled as source points on
the M9 straps under its pad. The drop limit is 3% per rail at 1.25 times
full-load power, which is 2.4% at full-load power, with 3.0 mW for each
enabled 64x256 macro and 1.5 mW for each enabled 256x64 macro added.

The SRAM views are typical only. Their timing at the slow and fast corners
takes a 10% derate, and figures that rest on them are estimates. The fast
corner's hold on the macro inputs is expected to need a few thousand hold
buffers in the channels, beyond the 50,000-cell estimate. The repair after the
tree aims hold at 5 ps at FF and the routed repair at 10 ps. The routed
repair reads sign-off's extraction, on which the flow's timer read the worst
hold path of release 1.2 as sign-off did (+12.05 ps); the layout tool's own
extractor had read that path 4.5 ps better. The 10 ps keep room for the top's
flat timing, which may read a block's hold a few ps lower.

Power is judged at the typical corner. Flops stay off SLVT, since an SLVT
flop leaks a hundred times what an RVT one does and there are about 22,000
of them.
The clock cells are SLVT. In the typical Liberty an SLVT ICGx2 leaks 18 nW
and an SLVT BUFx16f 51 nW. The 3,801 gates and 696 tree buffers of release
1.6 (303 of them BUFx4f) leak at most 0.10 mW, counting every buffer at the
BUFx16f's figure. That is 1.5% of the idle budget of 15% of 47 mW, 7.05 mW,
and the own power check
gives the idle and 25% load shares with the clock tree toggling. SLVT is held
to at most 25% of cells, and release 1.6 has 5.57%.
