Design review
=============

The plan was reviewed against the statement of work before design work
started, by reading it with concrete cases: ordinary traffic, limits, errors
and mode changes, and the budgets. Each row gives the failing case, its
severity, the fix now in the plan or the interface specification, and the
bench run or flow run that covers it. Bench runs are named by their
``+test=`` argument.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back-to-back 4 KB writes. Writing a line at its first beat and again
       at its second needs a write slot every cycle, but the macros give one
       every two. Frames that start on a fresh line need 33 lines in 65
       cycles, so throughput halves or beats are lost.
     - serious
     - Continuous packing across frames. A line is written once, when its
       second beat is packed, and read once. A half line is written only in
       a spare write slot after an idle input cycle.
     - ``workload`` (65 cycles per write), ``lengths`` (every length 1 to 64
       back to back, data compared at ``fwd_`` and ``axi_w``)
   * - R2
     - The successor holds ``fwd_tready`` low for 70 cycles. The next header
       finds too little buffer room and its frame is discarded, after which
       every later order check fails and the chain stops. An AXI4 stall or a
       lack of free records does the same.
     - serious
     - Buffer room and free records are flow control on ``rx_tready``,
       never grounds to discard.
     - ``stalls`` (random and 100 to 300 cycle stalls on every output, 1-beat
       frames against a slow successor; discard counters stay zero)
   * - R3
     - Record macro reads only in odd slots. Write responses for four ready
       records in consecutive cycles give relays of 5, 6, 7 and 8 cycles.
     - serious
     - Record macros off the buffers' phase and read on demand; allocation
       writes queued in four entries with bypass; one retirement a cycle;
       acknowledgments ahead of the completion queue.
     - ``responses`` (bursts of 1 to 8 responses, coincident response and
       acknowledgment, ``cpl_tready`` stalls), ``workload``
       (``ack_relay_cycles``)
   * - R4
     - A 4 KB write at offset 0x40, or 2 beats at 0xFC0, is one INCR burst
       across a 4 KB boundary, which AXI4 forbids.
     - serious
     - Split at the boundary into two bursts with the same AWID; the record
       counts the responses it is owed.
     - ``boundary`` (AXI4 assertion on every AW, cases at 0xFC0 and 0x40,
       random aligned offsets)
   * - R5
     - ``rst_n`` alone during a W burst with responses outstanding. The
       fabric still expects the rest of the burst, so later bursts are
       shifted, and an old response can match a reused record.
     - serious
     - A drain, not cleared by ``rst_n``, finishes the open burst with WSTRB
       zero and takes every outstanding response before the core leaves
       reset.
     - ``core_reset`` (``rst_n`` in each cycle of a 64-beat burst with
       responses held; AXI4 checker counts AW, W and B)
   * - R6
     - A late acknowledgment for a frame sent before a core reset matches
       record 0 generation 0 of a new frame, which is then acknowledged
       upstream unconfirmed. The same happens when a generation wraps.
     - serious
     - Reset epoch in the tag, kept through ``rst_n``; round-robin record
       allocation, so a generation repeats only after 65,536 allocations.
     - ``core_reset`` (held acknowledgments released after reuse),
       ``errors`` (record at generation 255)
   * - R7
     - Unit clock gates enabled only by busy or input valid get no edge
       during a synchronous reset, so state stays unknown; an APB write to
       an idle unit is lost.
     - serious
     - Each unit gate's enable ORs a registered copy of its reset and the
       register-bus strobe; the request synchroniser runs ungated.
     - ``apb`` (write and read-back of chain registers with no traffic), the
       four-state reset simulation
   * - R8
     - SLVERR on a record whose acknowledgment is in. The record retires
       good and acknowledges upstream a write that failed.
     - serious
     - Status write error, acknowledgment withheld, chain stopped.
     - ``responses`` (SLVERR and DECERR, one in the same cycle as the
       record's acknowledgment)
   * - R9
     - Port delays written against the ``clk`` pin lose the 270 to 350 ps of
       insertion, and ``axi_wdata`` from the host strip fails its 515 ps
       budget at SS.
     - serious
     - Port delays count from the mean clock arrival at the registers, since
       the neighbours are balanced to the same insertion; port registers
       stay within 30 ps of that mean.
     - sign-off timing (``sdc`` and ``clocks`` checks), port slack at SS
       after placement
   * - R10
     - The second beat of a read line is taken from ``rd_out`` in the next
       cycle, a write slot, whose output the macro views do not define.
     - minor
     - The second beat's slice is registered at the read.
     - macro models that drive X on ``rd_out`` after a write or idle edge;
       every bench run compares data
   * - R11
     - The two-stage ready picker can choose a record again before the first
       choice clears its flag, giving two acknowledgments and a double free.
     - minor
     - A record is masked from the cycle the first stage chooses it.
     - ``responses`` (one retirement per allocation under bursts)
   * - R12
     - The forward bound had one cycle of margin and no stated count.
     - minor
     - Forward latency counted handshake to handshake, every stage listed
       in the interface specification.
     - ``workload`` (``forward_latency_cycles``)
   * - R13
     - Ready stays high until the next edge after an asynchronous reset
       assertion, so one transfer is taken and lost.
     - minor
     - Stream valid and ready outputs gated one cycle ahead of the core
       reset (see S4 below for the AXI4 outputs).
     - ``core_reset`` (``rst_n`` at random phases with valid and ready high)
   * - R14
     - Base 0xFFFF_FFFF_F000 plus offset 0x2000 wraps to low memory.
     - minor
     - Such a frame is discarded and counted.
     - ``boundary``
   * - R15
     - SRAM clock pins hung on the tree after it is built add about 40 ps to
       a leaf, and the SRAM inputs then need about 50 ps of hold padding.
     - minor
     - SRAM clock pins balanced as sinks; hold padding budgeted in the
       channels.
     - skew report with macro clock pins; hold at FF on the macro inputs
   * - R16
     - At 85% gating with SLVT flops, idle power exceeds 15% of full load;
       short frames at 25% load keep whole units clocking.
     - minor
     - Power judged at the typical corner, flops and clock cells off SLVT,
       valid-qualified register enables, 92% gating aimed at.
     - ``idle``, ``load25`` and ``workload`` power runs
   * - R17
     - "Over the macros on M5 to M7" overstated the west-to-east capacity,
       which is M6 alone.
     - minor
     - Corrected to M6, about 1,300 tracks per block height.
     - global-route congestion map after the first placement

Second review of the plan
-------------------------

A second reading of the plan against the statement of work found four more
cases. Each changed the architecture, and the fixes are in the plan and the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Chain 3 writes X at offset 0 (sequence 10) and then Y at offset 0
       (sequence 11). With AWID equal to the record index the two writes
       carry different IDs, AXI4 does not order them, and the fabric may
       apply Y before X. This node ends with X while the successor holds Y.
     - serious
     - AWID is the chain number, and each chain's bursts go out in sequence
       order, so AXI4 applies them in order. Write responses are matched
       through a per-chain list of records in allocation order.
     - ``ordering`` (memory model that reorders writes across IDs and keeps
       one ID in order; the final image must hold the last write)
   * - S2
     - A header says 64 beats, three arrive, then a new start of frame. The
       AW has announced 64 beats and the forwarded frame has no beat left to
       carry ``tlast`` or poison, so the W channel hangs or the next frame
       fills the old burst.
     - serious
     - The unit holds ``rx_tready`` low and adds pad beats up to the
       header's length, written with WSTRB zero and forwarded as zero beats,
       the last with ``tlast`` and poison. A late ``tlast`` gets the same
       treatment at the header's length.
     - ``errors`` (truncation, early and late ``tlast``)
   * - S3
     - Chain 0 runs from node A to tail B and chain 1 from B to tail A. Each
       node takes 256 one-beat writes as head. Every record at A waits for
       B and every record at B waits for A; the forwarded frames find no
       record, so neither tail can acknowledge, and both chains time out.
     - serious
     - Per-chain record shares (``QUOTA``); the head source keeps no more
       writes of a chain outstanding than the chain's smallest share, so a
       forwarded frame always finds a record. A header over its share waits
       and is never discarded.
     - model check of two nodes (deadlock without shares, none with them);
       ``stalls`` (a chain at its share makes rx wait)
   * - S4
     - ``rst_n`` falls while ``axi_awvalid`` is high and ``axi_awready`` low.
       Gating valid outputs by the reset drops AWVALID before its handshake,
       and an asynchronous assertion inside a W beat's setup window lets the
       fabric and the drain disagree on the beat count.
     - serious
     - Reset assertion is synchronised as well as release. The AXI4 outputs
       are not gated; the drain holds an offered AW or W unchanged until it
       is accepted.
     - ``core_reset`` (``rst_n`` in each cycle of a burst; assertion that
       AWVALID and WVALID never fall before their handshake)
