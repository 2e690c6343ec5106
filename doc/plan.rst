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
flop. The RTL holds 21,800 flops, and synthesis gives about four cells a flop,
because nearly every register has a load enable (a register-level clock gate
or a multiplexer) and the wide buses get repeaters. Our estimate is therefore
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
register-level gates drive three to six flops each, with no buffer behind
them.

Front-end pipeline
------------------

The front end is a four-stage pipeline behind a two-entry skid buffer. The
skid buffer takes the ``rx_`` handshake and lets ``rx_tready`` be a register.
A beat leaves the skid buffer into stage 1 only when both line buffers have
room for it and for every beat already in stages 1 to 4, and the local write
queue has room for a header. Stages 1 and 2 move every cycle that stage 3
moves.

- Stage 1 registers the beat. A pad beat is made here when a frame must be
  closed (see the interface specification), and the skid buffer holds its
  beat meanwhile.
- Stage 2 decodes a header, copies the chain's base, successor, enable and
  tail flags, forms the local address and checks it for overflow and a 4 KB
  crossing. The CRC unit forms the partial of the beat.
- Stage 3 runs the order check against the live expected sequence and state
  flops of the chain. An accepted header needs a free record and the chain's
  share: when either is missing, stage 3 holds and stages 1 and 2 and the
  skid buffer hold behind it. The CRC state takes the partial, and at a last
  beat it is compared with the digest.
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
- The placement buffer keeps an eight-entry local write queue. The front end
  counts headers in stages 1 to 3 against its free entries, so it never
  overflows.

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
   * - ``epoch[7:0]``
     - from reset control
     - current reset epoch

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
gated: the drain holds an offered AW or W until it is accepted. The request
responder in ``crf_regs`` runs through a core reset and answers with PSLVERR
meanwhile, so no APB access hangs. The full reset is ``rst_n`` and
``apb_rst_n`` low together, synchronised to ``clk``; it clears the drain, the
epoch, the ``EPOCH`` written mark and the responder. Until the mark is set
again, ``crf_regs`` refuses a ``CTRL`` write that sets ``enable`` or
``active`` before it reaches the register bus. An ``EPOCH`` write goes to the
epoch flop in ``crf_reset_ctrl``, which a core reset alone still advances.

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

Each unit has one instantiated unit-level clock gate. Its enable is the OR of
the unit's registered busy signal, the input valid that wakes it, a registered
copy of its reset, and the register-bus strobe or tick that writes it, so
neither a first beat, a reset nor a configuration write is lost. Synthesis
infers register-level gates below the unit gates from valid-qualified register
enables. The gates' test enables take ``scan_en``. At least 85% of flops are
behind a gate, and we aim at 92%. Synthesis groups about six flops under a
register gate. A grouping of at least 16 flops a gate was measured and not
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

The clock enters within 10 um of the northwest corner. Skew is at most 80 ps
over all ``clk`` sinks, SRAM clock pins included, at every corner. Port
registers stay within 30 ps of the mean arrival, and port delays count from
that mean, because the neighbours are balanced to the same insertion. The cap
is 350 ps from ``clk`` to the latest sink at SS, with the 5% late derate.

The tree has three parts. The trunk runs from the pin to the seven unit-level
gates, each placed at the centre of what it clocks. Below each unit gate a
tree of two or three buffer levels reaches the register-level gates and the
unit's macros, and each register-level gate drives its three to six flops
through one buffer that the tree builder adds below it. Each macro's clock pin gets a BUFx12f of its own, fed from the net
of its unit's tree whose arrival is that of the register-level gates, so the
macros are clocked with the flops.

The stage budget at SS, from the routed layout of the run that closed the
tree (latest sink, in the placement block):

.. list-table::
   :header-rows: 1

   * - part
     - stages
     - delay (ps)
   * - pin to the unit gate (220 um apart)
     - 6 buffers
     - 199
   * - unit gate (ICGx8DC)
     - 1
     - 28
   * - unit tree
     - 3 buffers
     - 136
   * - register-level gate and its buffer to the flops
     - 2
     - 48
   * - total
     - 12
     - 411

The tree builder balances the branches, so every unit gate is reached at about
the time of the farthest one, the forwarding block's in the southeast, and the
trunk to the placement block above wanders to match it. Each level costs 30 to
50 ps at SS, where the wires of 40 to 130 um between levels carry much of it.

Budget for the cap
~~~~~~~~~~~~~~~~~~

To reach about 320 ps at the tree stage, which leaves some 30 ps for routing,
the parts at SS with the 5% late derate would be:

.. list-table::
   :header-rows: 1

   * - part
     - stages
     - delay (ps)
   * - pin to the farthest unit gate, about 410 um
     - 2 or 3 steps of up to 200 um
     - 120
   * - unit gate (ICGx8DC)
     - 1
     - 30
   * - unit tree
     - 3 buffers
     - 105
   * - register-level gate to the flops
     - 1
     - 45
   * - derate and slew
     -
     - 20
   * - total
     - 7 or 8
     - 320

The trunk figure follows from the layer RC. At the minimum width M7 has
12.5 ohm/um and 0.147 fF/um, so a 120 um step with a large buffer costs about
60 ps, as the routed trunk shows. At five times the width the resistance is
2.5 ohm/um, and a 200 um step has 500 ohm and some 50 fF. A BUFx16f drives
that with the next driver's pin in about 45 ps, and the wire adds about 12 ps,
so a step costs some 57 ps. The buffer delays at SS are those of the
Liberty tables (BUFx16f 30.0 ps at 23 fF, 38.4 ps at 46 fF and 54.4 ps at
92 fF).

The unit trees do not fit this budget. Measured behind a drawn trunk, the
large units take 198 to 239 ps mean from their gate's clock pin to their
sinks, and the small units 104 to 146 ps. A trunk of 120 ps therefore puts
the large units near 350 ps mean, and the small units would need 100 ps of
delay added above their gates to meet them. Meeting the cap needs the large
units' trees near 150 ps first.

Three structures were built as designed and balanced, and none met the cap
(clock tree record). Regional copies of the unit gates gained 17 ps at the
tree stage and lost it routed, because the builder pads the shorter trees
back to the slowest. Register gates sized to drive their flops without a
buffer, with the tree built from the deepest gate up, took 20 to 31 ps out
of the large units' trees, but the builder's trunk grew by about 25 ps, and
the latest routed sink came to 428.8 ps. A trunk drawn by script on
five-fold M6 and M7, with delay cells ahead of the units whose trees are
short, reached the farthest unit gate in 165 ps and brought the latest
routed sink to 415.8 ps, while the large units' trees still took 190 to
230 ps. The cap therefore needs both the drawn trunk and unit trees near
150 ps, which none of the three reached, so it stays listed as missed. None
of the three is in the flow, and release 1.1 keeps the builder's
tree.

Port paths to the unit gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A unit gate's enable is timed to the gate's own clock pin, which the trunk
reaches about 210 ps before the mean arrival at the flops, while port delays
count from that mean. The path from ``axi_bvalid`` to the placement buffer's
unit gate therefore has 943 ps less the 515 ps input budget, the 210 ps
between gate and mean, the gate's setup of 90 ps and the 28 ps uncertainty,
which leaves about 100 ps for the port buffer and the OR of the wake terms.
It met by 5.7 ps at sign-off in release 1.0. A faster trunk with unchanged
unit trees leaves this gap as it is, and shorter unit trees widen the
margin, because the gate then arrives closer to the mean.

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
tree aims hold at 5 ps at FF and the routed repair at 10 ps, because
sign-off's extraction read a macro write-data path 0.9 ps under the flow's
estimate and left it at +6.3 ps with one aim of 5 ps for both.

Power is judged at the typical corner. Flops and clock cells stay off SLVT,
since an SLVT flop leaks far more than an RVT one, and SLVT is held to at most
25% of cells.
