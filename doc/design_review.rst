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

Review of the changed plan
--------------------------

The changed plan (the design plan and the interface specification after S1 to
S4) was read again with only the statement of work beside it, working cases by
hand. Nothing was simulated or timed in that reading. Rows whose fix is marked
"already in the design" were found to be handled by the units as written, and
the documents now say how.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - A line read at E7 puts beat a in the egress and beat b in the
       read-slice register. ``fwd_tready`` falls for one cycle after the next
       read is chosen, so a one-register egress loses a beat, and reading only
       into an empty egress halves throughput. The W side has the same shape.
     - serious
     - Already in the design: a three-entry queue behind each output register,
       with reads counted against its room. Now stated in the plan.
     - ``stalls``; buffer unit bench (random ready at every phase)
   * - C2
     - Two records ready together; ``ack_out_tready`` low for one cycle when
       the second tag is on ``rd_out``. A single ack-out register loses it or
       misses the 6-cycle bound.
     - serious
     - Already in the design: reads start only with room promised, and the
       ack-out queue holds three entries. Now stated in the plan.
     - ``responses``; record unit bench (stalled ``ack_out``)
   * - C3
     - Shares of 255 and 1, so every frame of the second chain reuses one
       record. After 256 frames its generation repeats, and a duplicate of the
       first acknowledgment is taken for frame 257.
     - serious
     - Claim corrected in the specification. No change to the design: an
       exact check needs each record's sequence in flops (about 2,000 flops
       and 4,000 cells on an already large record manager). The successor
       must send each acknowledgment once; listed as a known weakness.
     - ``errors`` (stale and duplicate acknowledgments, generation 255)
   * - C4
     - WVALID high with WREADY low when the core enters reset. "Every owed beat
       goes out zero" would change the offered beat before its handshake.
     - serious
     - Already in the design: an offered beat is held; only beats not yet
       offered go out zero. Wording corrected.
     - ``core_reset`` (W stable until its handshake)
   * - C5
     - A 40 ns APB reset with a 4-cycle core reset inside it acts as a full
       reset, clears the drain while the fabric runs, and hangs W.
     - minor
     - Rule added: the resets overlap only for a full reset.
     - integration notes
   * - C6
     - A full reset returns the epoch and generations to 0, so a delayed
       acknowledgment from before it can match.
     - minor
     - Rule added: neighbours reset with the block or idle.
     - integration notes
   * - C7
     - The epoch after the power-up reset could read 0 or 1.
     - minor
     - Stated: leaving a full reset does not advance the epoch.
     - ``apb`` (reset values)
   * - C8
     - 32 records of each of two chains made ready at two a cycle retire one
       a cycle, so the last relays in about 37 cycles; the bound had no
       conditions.
     - minor
     - Conditions stated: 5 alone, 6 for the second of two, one more for each
       record ahead.
     - ``workload``, ``responses``
   * - C9
     - Order of two records ready together in different groups was
       ambiguous.
     - minor
     - Stated as free.
     - ``responses`` (scoreboard accepts either order)
   * - C10
     - A record freed and taken again while its first allocation write is
       still queued leaves two queue entries for one index.
     - minor
     - Already in the design: the youngest entry wins. Now in the plan.
     - record unit bench (bypassed reads)
   * - C11
     - Two headers two cycles apart both see one free local write entry.
     - minor
     - Already in the design: headers in flight are counted. Depth (8) now in
       the plan.
     - ``lengths`` (1-beat frames at line rate), ``stalls``
   * - C12
     - 256 records cover only 483 ns of one-beat frames at line rate.
     - minor
     - Round-trip limits stated in the specification.
     - none; a property of the record count
   * - C13
     - An enabled chain with a share of 0 holds every chain's traffic.
     - minor
     - Programming order stated: share before enable.
     - ``apb``
   * - C14
     - "Every input into a register first" cannot hold for ready inputs.
     - minor
     - Exception stated; ready inputs drive only output-register enables.
     - timing at SS on the ready paths
   * - C15
     - About 455 um from the clock pin to the far sinks needs eight or nine
       stages at SS, 440 to 550 ps against the 350 ps cap.
     - minor (serious if unmet)
     - Open until the first clock tree. Trunk on M6 and M7 with large
       buffers.
     - clock tree report at every corner
   * - C16
     - Typical-only SRAM views; hold into the macros at FF needs thousands of
       hold buffers, outside the cell estimate.
     - minor
     - Stated in the plan; SRAM figures marked as estimates.
     - FF hold after placement and after the tree
   * - C17
     - The first cycles after each reset were not exact, and an APB access in
       the first cycle after release met the synchroniser.
     - minor
     - Windows stated; an early APB access waits with PREADY low.
     - ``apb``, ``core_reset``
   * - C18
     - A truncated header with length 0xFF could hold rx for 255 pad beats.
     - minor
     - Stated: only accepted frames (length 1 to 64) get pad beats.
     - ``errors``
   * - C19
     - A write response before its AW is accepted was a stray by the
       specification but the head's response by the plan.
     - minor
     - Stray now means a response for a chain with no record owed one; a
       response before its AW is a fabric fault.
     - ``responses``
   * - C20
     - Whether a tail chain forwards was not stated.
     - minor
     - Stated: a tail chain does not forward.
     - ``errors`` (tail chains)

The reading also listed outcomes that the specification left open: an
acknowledgment on the edge of a fourth tick or for a timed-out or errored
record, a stop meeting an acceptance, repeated stops, a write of 0 to
``active``, tick phase, APB accesses around either reset, and a write
response on the edge of a core reset. Each now has a row in the table of
outcomes where requests meet.

Review of the frozen design
---------------------------

The routed layout of the frozen RTL was read as a block owner's hand-off. The
functional rows changed the RTL after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Records 1 and 3 have their acknowledgments and wait for responses,
       records 2 and 4 have their responses and wait for acknowledgments. The
       response for 1 and the acknowledgment for 2 are taken at edge t, those
       for 3 and 4 at t+1. Retiring one a cycle, the fourth relays 7 cycles
       after it was complete, and a timeout tick adds more. The bound had
       been made conditional (row C8).
     - serious
     - Relay pacing of ``axi_bready`` and ``ack_in_tready`` from one flop;
       timed-out records enter the picker only when no relay is on its way.
       The unconditional 6-cycle bound is back in the specification.
     - ``relay`` and a relay monitor in every bench run; record unit bench
       (every relay, pacing at every take)
   * - F2
     - Write P takes record 0 and is forwarded; both resets; the chain is
       enabled again; write Q takes record 0 with the same generation and
       epoch; P's late acknowledgment completes Q.
     - serious
     - No chain can be enabled after a reset until software writes
       ``EPOCH`` (STATUS bit 17), and software writes a new epoch after every
       reset.
     - ``core_reset`` (epoch case); control unit bench
   * - F3
     - The front end's placement bases were declared from bit 6, so the
       register-by-register comparison could not pair them and an
       equivalence exception stood in for a naming choice.
     - minor
     - Declared from bit 0 as line addresses; the exception is gone.
     - sign-off ``rtl`` check
   * - F4
     - The latest ``clk`` sink arrived 407.9 ps after the clock pin at SS,
       against 350.
     - serious
     - Unit gates at their sinks' centre, larger leaf clusters and shorter
       steps cut the stock tree by 35 ps at the tree stage; the routed
       latest sink is 434.8 ps, so the cap is still missed after three
       structures and stays open. The routed tree is drawn by
       ``make picture-clock``.
     - own clock report; runs/clock_tree.rst
   * - F5
     - The routed layout filled 50.4% of a core sized from the synthesized
       netlist.
     - minor
     - The core is sized from the routed area at 47%, capped by the die-area
       goal; the own check holds 47% within one point. The routed layout of
       the release fills 49.31%, and a fourth attempt with the delay cells
       freed for repair 48.83%, so the target stays open, listed with its
       figure.
     - own utilisation check (and its failing case); runs/closure.rst
   * - F6
     - The plan kept the estimate of 50,000 cells against about 82,000
       synthesized.
     - minor
     - The plan states the measured counts by unit and the reasons.
     - ``make synth-units``
   * - F7
     - The sign-off record listed no paths.
     - minor
     - Each closure record gives the worst paths at SS and FF and the reason
       for each check that was not applicable.
     - runs/
   * - F8
     - The pictures were grey, washed out or without a scale.
     - minor
     - Cells coloured by unit, macros named, IR map with a scale in mV.
     - ``make picture``, ``make ir-map``

Review of the changed plan after the freeze
-------------------------------------------

A reader with only the statement of work, the specification and the plan
worked cases through the relay pacing and the epoch rule.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Node A forwards chain X to B and B forwards chain Y to A. B's
       ``ack_out`` is held for a while, its picker stops, and pacing holds
       its ``ack_in_tready`` low; A's acknowledgments back up and A does the
       same. Once the hold ends, neither takes the other's acknowledgments.
     - serious
     - While ``ack_out_tready`` or ``cpl_tready`` keeps the retirement queues
       full, the ports go on at the paced rate whatever waits in the picker.
     - record unit bench (stalled ``ack_out``: ports still open; ports never
       low for more than 12 cycles)
   * - D2
     - "Waiting to be picked" could mean chosen by the first picker stage;
       then a timed-out record could pass a relay at the second stage.
     - serious
     - Specified as taken by the second stage; a timed-out record enters
       only an empty picker.
     - record unit bench (rise check at every rise)
   * - D3
     - A ready flop that sees a take only from registered inputs falls a
       cycle late and lets a third transfer in.
     - serious
     - The two input valids reach the pacing flop through one gate; stated
       as the one exception to registering stream inputs first.
     - record unit bench (three low cycles after every take)
   * - D4
     - Back-to-back frames of one to three beats need a response and an
       acknowledgment every two to four cycles; pacing takes one of each
       every four, so they slow down once the records are used up.
     - serious
     - No change to the design: the statement fixes throughput by the 4 KB
       write, which needs a relay every 65 cycles. The short-frame rates
       are stated in the specification.
     - ``workload`` (65 cycles per 4 KB write)
   * - D5
     - Counted from when a response is offered, pacing can push a relay past
       6 cycles.
     - serious
     - The specification reads "once the write response is in" as its
       handshake, and states the wait at the port (at most four cycles with
       the outputs ready).
     - ``relay``
   * - D6
     - Software writes epoch 5, a core reset advances it to 6, a full reset
       follows, and software writes 6 again: an acknowledgment from before
       the full reset matches.
     - serious
     - Every core reset clears the written mark too, so software writes the
       epoch after every reset and always owns its value.
     - control unit bench; ``core_reset``
   * - D7
     - An ``EPOCH`` write while records are allocated, with ``TICK_PERIOD``
       at 0, leaves those records waiting for ever.
     - serious
     - Refused with PSLVERR unless all 256 records are free.
     - control unit bench
   * - D8
     - The core-reset text returned every register to its reset value and
       also advanced the epoch.
     - minor
     - The epoch is stated as the one register that keeps its value.
     - control unit bench
   * - D9
     - The refused ``CTRL`` write was not defined by strobe and bits.
     - minor
     - Defined: ``apb_pstrb`` bit 0 with data bit 0 or 2 set; no field is
       written.
     - control unit bench
   * - D10
     - The timeout rate followed from other rules and could starve.
     - minor
     - The admission rule is stated. Under takes every four cycles without a
       break a timed-out record waits for the first gap; listed as a known
       weakness.
     - ``relay`` (timeout tick with relays pending)
   * - D11
     - Some pacing rules named internal state, and offers in the fourth
       cycle were not covered by the table of meeting requests.
     - minor
     - Rules restated by queue state; the table row covers every offer while
       the readies are low.
     - ``relay``
   * - D12
     - The plan did not name the pacing or the epoch's owner.
     - minor
     - Unit table updated.
     - none

Review of release 1.0
---------------------

Release 1.0 was read against its two open targets, the 350 ps insertion cap
and 47% routed utilisation. The rows name the run that answers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The clock structures tried did not count as three designed attempts:
       two were never balanced and three were the stock tree with other
       settings. Every sink was over the cap.
     - serious
     - Three structures were built as designed and balanced, each judged at
       the tree stage and routed. Regional copies of the unit gates gained
       17 ps at the tree stage and lost it routed. Register gates sized to
       drive their flops, with the tree built from the deepest gate up,
       shortened the large units' trees by 20 to 31 ps and reached 428.8 ps
       routed. A trunk drawn by script on five-fold M6 and M7, with delay
       cells ahead of the short unit trees, reached 415.8 ps routed (skew
       50.2 ps). The earlier drawn trunks that could not be balanced are not
       counted. The stage budget is in the plan. The cap stays listed with
       the release's 436 ps, because none of the three is in the flow, and
       meeting it needs the drawn trunk and unit trees near 150 ps together.
     - clock tree record, regional gates, register gates without a tree
       below them, balanced drawn trunk
   * - G2
     - The register-level gates were not weighed.
     - minor
     - At least 16 flops a gate: 788 gates for 3,409, 3,965 more cells, 268
       um\ :sup:`2` less routed, the latest sink 21 ps later. Not taken.
     - closure record, area recovery
   * - G3
     - Hold buffers on scan paths, because the chains were ordered before the
       tree.
     - serious
     - Each chain is stitched again after the tree, leaf by leaf from late to
       early arrival. Hold buffers fell from 10,201 to 8,746 and those on scan
       inputs from 2,659 to 652. Delay cells for hold alone were measured and
       not taken (slew misses tripled). The scan shift check on the final
       netlist passes with the new chain list and still fails on a broken
       chain.
     - closure record; scan shift check of the final netlist
   * - G4
     - Setup and slew repair cells were not traced to their nets.
     - serious
     - Traced by net class. Half the setup cells (13,445, 838 um\ :sup:`2`)
       were a timing tree on ``scan_en``, which the layout mode timed at
       943 ps although no signed-off mode times it. The layout mode now bounds
       it at the shift period, and the routed repair's slew bound is 110 ps.
       High-fanout enables (335 um\ :sup:`2`) were left as they are.
     - closure record, repair cells by net
   * - G5
     - The outline: 47% needs the routed cells and macros at or under
       30,856 um\ :sup:`2` in the core held by the die-area goal.
     - serious
     - With G3 and G4 the layout of commit de924d1 filled 47.49% of the
       unchanged core by the own static figures (the flow's count with taps
       30,757 um\ :sup:`2`, 47.85%). With the routed hold repair aimed at
       10 ps, the release 1.1 layout fills 47.62% (flow's count
       30,838 um\ :sup:`2`; sign-off's cells and macros 30,610).
     - whole runs of de924d1 and 04df879 (release 1.1 record)
   * - G6
     - The worst setup path, from ``axi_bvalid`` to the placement buffer's
       unit gate, depends on where the trunk puts that gate's clock.
     - minor
     - The plan times it from the mean arrival to the gate's clock pin and
       keeps it in the budget.
     - plan, port paths to the unit gates
   * - G7
     - The landed repository carries no release tag, so the README is what
       names the commit.
     - minor
     - The README and the run records name the commits of each release.
     - README

Review of release 1.1
---------------------

Release 1.1 was read against its one open target, the insertion cap, and
against the checks that stood behind it. The rows name the run that answers
each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Every clock stage was LVT or RVT by a plan rule (R16) that the
       library's leakage does not support for clock cells.
     - serious
     - R16 derived again from the typical Liberty: an SLVT ICGx2 leaks
       18 nW and an SLVT BUFx16f 51 nW, so the 3,409 gates and 757 tree
       buffers add about 0.08 mW against 47 mW. Every clock cell is now SLVT, the flops stay
       RVT. The latest sink came from 474.5 to 390.0 ps at the tree stage
       and from 436.0 to 354.3 ps routed, with setup and hold in the flow's
       report as before. Sign-off read hold at FF at +6.7 ps on that first
       layout, below release 1.0's +7.7 ps, on a macro write-data input
       whose capture clock it reads later than the flow; the routed repair
       now aims at 16 ps in place of 10, and sign-off reads +12.1 ps.
       SLVT share 4.69%, idle share 2.0%.
     - clock tree record, release 1.2; SLVT share, power shares and FF hold
       in the release 1.2 record
   * - H2
     - The drawn trunk was not in the flow and its nets were signal nets.
     - serious
     - Drawn again with its nets as clock nets, on five-fold M6 and M7, with
       delay cells to balance the roots. The estimate reads the width (a
       150 um spine step 114 ps at minimum width, 56 ps five-fold, 52 ps
       routed), and the flow's clock wire setting changed no estimate and
       was dropped. The flow's extraction gave a latest sink of 334.3 ps,
       but sign-off's extraction prices the five-fold wire at the minimum
       width's resistance (1,584 ohm on a 125 um M7 segment), reads the same
       layout at 378.3 ps with 82.6 ps of skew, and found hold at FF 16.0 ps
       short on 76 macro inputs. Not taken.
     - clock tree record, release 1.2 (runs T1 to T4); sign-off slack run on
       the drawn trunk
   * - H3
     - The large units' trees took 190 to 240 ps below their gates.
     - serious
     - With SLVT cells they take 138 to 152 ps on average below the gate.
       The latest sinks of records, the placement buffer and ingress lie
       within 2 ps of each other, so no single unit's tree sets the cap.
       Regional copies of the unit gates were not built in this release.
     - clock tree record, release 1.2, time below each gate
   * - H4
     - The tree is built with no non-default rule.
     - minor
     - Measured at SLVT: five-fold width and double spacing on the 183
       upper tree nets lost 35 ps routed (389.3 ps), double spacing at
       minimum width changed nothing (354.0 ps). The tree keeps no rule
       below the trunk.
     - clock tree record, release 1.2 (runs S2 and S3)
   * - H5
     - Scan enable was timed in no signed-off mode, so its 6 ns bound
       rested on reasoning.
     - serious
     - ``shift`` leaves ``scan_en`` free, with ``scan_mode`` at 1, so its
       paths are timed at the shift clock with the scan ports' budget. On
       the release 1.1 layout 25,200 more endpoints are timed in shift, the
       worst from ``scan_en`` at +3,412 ps setup (SS) and +45.6 ps hold
       (FF).
     - scan enable in the shift mode record; release 1.2 record
   * - H6
     - The power check compared the loads' annotated pins with each other
       only, so an annotation short at every load would pass.
     - serious
     - Each load's annotation is compared with the routed netlist's own
       count of driver pins, and a single pin short fails. A start record
       short by 114 nets failed by 114 pins.
     - own checks record, power; release 1.2 record

Review of the drawn-trunk clock plan
------------------------------------

A reader with only the statement of work and the plan worked cases through
the clock plan with the drawn trunk, before its sign-off extraction was seen.
That plan did not go into the release, and the rows say how each case was
answered.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - Roots padded by delay cells and roots reached over long wire scale
       apart from SS to FF, so hold between them moves at FF.
     - serious
     - Seen at sign-off: hold at FF on macro data inputs 16.0 ps short on
       the drawn trunk. The chains were also counted in SLVT in a later
       trial. The release has no delay cells.
     - clock tree record, release 1.2
   * - K2
     - The cap had 16 ps of margin on estimates, with no routed check.
     - serious
     - The own clock report judges the cap on the routed layout and fails
       above 350 ps. The drawn trunk read 378.3 ps on sign-off's
       extraction.
     - clock report in the release 1.2 record
   * - K3
     - Skew measured with derates could pass 80 ps.
     - serious
     - The plan now says what the figures are: middles of early and late
       arrivals for skew and mean, the late arrival for the latest sink.
       The drawn trunk read 82.6 ps on sign-off's extraction. Release 1.2
       reads 35.4 ps.
     - plan, clock tree and power grid; clock report
   * - K4
     - An integrator needs the figures to balance to at each corner.
     - serious
     - The integration notes give the mean and latest arrival at SS and FF,
       and the timing models carry the block's clock latency.
     - integration notes, clock
   * - K5
     - Port registers might lie more than 30 ps from the mean.
     - minor
     - Measured at 19.1 ps (SS) and 11.7 ps (FF) by the clock report, and
       judged by sign-off's ``clocks``.
     - release 1.2 record
   * - K6
     - The plan's reason for the port path to a unit gate was backwards,
       and internal wake paths were not budgeted.
     - minor
     - Corrected. A gate reached earlier shortens its enable path. Every
       enable path is timed at sign-off and meets setup.
     - plan, port paths to the unit gates; ``slack``
   * - K7
     - Balance figures, tolerance and the fate of the delay cells after
       routing were not stated.
     - minor
     - Moot for the release, which has no delay cells. The trial's chains
       were held as drawn and converged in six rounds.
     - clock tree record, release 1.2
   * - K8
     - The text mixed SLVT claims with RVT delay cells and disagreed with
       the Size section.
     - minor
     - The plan's text now matches the release's netlist.
     - plan
   * - K9
     - Scan chains are stitched by SS arrival, but shift hold is at FF.
     - minor
     - The routed repair times the shift mode at FF and repairs its hold,
       and sign-off times it. The order is made after the final tree.
     - ``slack`` hold/shift/FF in the release 1.2 record
   * - K10
     - The 25% load share with the records gate open most of the time was
       not estimated.
     - minor
     - Measured by the own power check on the release layout.
     - own power check in the release 1.2 record
   * - K11
     - The plan says nothing of ``apb_clk``.
     - minor
     - The integration notes give its arrivals. Its tree drives the APB
       slave's flops only.
     - integration notes, clock
   * - K12
     - A register read of an idle unit might return stale data if reads did
       not open its gate.
     - minor
     - Holds: the units with registers (records, order, acknowledgment
       path) take the register-bus request, read or write, into their gate
       enable. The plan's wording now says so.
     - plan, scan and clock gating

Review of the release 1.2 clock plan
------------------------------------

A reader with only the statement of work and the plan worked cases through
the clock section as released.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Port delays count from this block's mean (313 ps), while the
       neighbours may be built to 350 ps.
     - serious
     - Sign-off counts port budgets from the mean arrival at the registers,
       and the constraints follow it. The integration notes give the mean
       and latest arrival at each corner, which a neighbour must match.
     - integration notes, clock
   * - L2
     - An integrator lacks the port registers' window at each corner.
     - serious
     - The integration notes give the first, mean and latest arrival and
       the port registers' distance from the mean at SS and FF.
     - integration notes, clock
   * - L3
     - The plan mixed derated and nominal figures.
     - serious
     - The plan states the basis: middles for first, mean and skew, the
       late arrival for the latest sink and the stage budget.
     - plan, clock tree and power grid
   * - L4
     - The cap might be met by balancing sinks rather than gates, or by
       cutting ingress to three levels.
     - serious
     - The builder balances sinks already: the latest sinks of records,
       the placement buffer and ingress lie at 352.6, 354.1 and 354.3 ps,
       so one unit's tree does not set the cap. Not built in this release,
       and the cap stays listed at 354.3 ps.
     - clock tree record, release 1.2, time below each gate
   * - L5
     - FF skew and hold of the released tree were not shown.
     - serious
     - Given from the clock report and sign-off's ``slack`` at FF.
     - release 1.2 record
   * - L6
     - The sinks on ``clk`` outside the unit gates were not described.
     - minor
     - They are sinks of the builder's tree, with no delay cells. The plan
       says so.
     - plan
   * - L7
     - Scan chains are ordered by SS arrival.
     - minor
     - As K9.
     - release 1.2 record
   * - L8
     - The Size section said no buffer stands behind a register-level gate.
     - minor
     - Corrected: the builder adds one where the gate's flops lie far apart.
     - plan, size
   * - L9
     - The SLVT speed-up compared unlike flavours.
     - minor
     - Each cell is now compared with the flavour it replaced: 16% for the
       buffer, 37% for the gate.
     - plan
   * - L10
     - Power shares after the change were not shown.
     - minor
     - Measured by the own power check.
     - own power check in the release 1.2 record
   * - L11
     - Register reads of an idle unit, as K12.
     - minor
     - As K12.
     - plan, scan and clock gating

Review of release 1.2
---------------------

Release 1.2 was read against its open target, the insertion cap, and
against the agreement between the flow's figures and sign-off's. The rows
name the run that answers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The clock's routing layers were not set, so clock nets could take any
       layer from M2 to M7.
     - serious
     - Measured first: on release 1.2 the trunk's wire lay 97.5% on M5 to M7
       and the upper levels' 65.2%. The router's clock layer range M5 to M7
       now holds the clock nets that reach no register or macro clock pin,
       and the leaf nets stay free. Alone it took the latest sink from 361.0
       to 358.7 ps on sign-off's extraction, with no overflow at global
       route. Given to the tree builder too, it made a tree 28 ps later
       routed, so the builder keeps the signal range. The stage budget in
       the plan is taken from the routed layers.
     - clock tree record, release 1.3 (clock wire by layer, runs J1a, J1b
       and J3)
   * - J2
     - Finding H3 was answered only in part: no regional unit gates.
     - serious
     - Regional copies of the records (four regions), placement buffer,
       ingress and forwarding buffer (two each) unit gates, each with the
       unit's clock, enable and test enable, at the centre of its region's
       loads, hung off the trunk. Alone they took the latest sink from
       361.0 to 357.3 ps, and with the clock layer range to 354.3 ps. The
       builder still balances every sink to the latest, so the copies are
       kept to the units with the slowest branches: copies in six units lost
       6.3 ps and broke the port register window, and a skew limit of 70 ps
       gained nothing. The own static figures count the copies among 17
       unit-level gates with all 3,398 register-level gates below one, and
       sign-off's equiv and rtl checks pass on the routed netlist. The own
       equivalence job on the routed netlist ended without an answer
       (17,576 registers unpaired), so the copies rest on sign-off's proof.
     - clock tree record, release 1.3 (runs J2, J2b, J3, J6); release 1.3
       record
   * - J3
     - The flow's extraction and sign-off's disagreed, and the gap was
       covered by margin.
     - serious
     - Both used the same rules file and via resistances. The layout
       tool's own extractor read 176.3 pF in all against sign-off's 161.9,
       with less as coupling, and 1.7% less resistance. The routed stages
       and the hand-off now extract with OpenROAD as sign-off does, which
       gives sign-off's SPEF, and the flow's timer then reads the worst hold
       path as sign-off does (+12.05 ps on release 1.2). The routed hold aim
       is 10 ps again. Every candidate tree was judged on that extraction.
     - clock tree record, release 1.3 (two extractions)
   * - J4
     - runs/signoff.csv came from the first layout of release 1.2.
     - minor
     - Renewed from the release 1.3 layout with sign-off's record option
       before the release commit.
     - runs/signoff.csv; release 1.3 record
   * - J5
     - The layout mode bounded ``scan_en`` with 0.6 times the APB period.
     - minor
     - The constraints name the shift period, and the core clock in shift
       and the bound both come from it.
     - constraints

Review of the release 1.3 clock plan
------------------------------------

A reader with only the statement of work and the plan worked cases through
the changed clock section (regional copies, clock layers, extraction) and
the paragraph on unit-level gates. The rows say how each case was answered.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The cap is missed and no budget in the plan sums to 350 ps.
     - serious
     - Not met. The plan gives the measured budget, and the cap stays listed
       with its figure and cause after five structures. Feeding the near
       units' gates straight from the pin was not built, because the builder
       pads an early branch to the latest.
     - signoff/pending; clock tree record, release 1.3
   * - M2
     - It was unclear whether a neighbour balances to 350 ps or to the mean.
     - serious
     - The plan says a neighbour balances to the registers' mean arrival at
       each corner, from which port delays count, and reads 350 ps as a cap
       on the latest late arrival.
     - plan, clock tree; integration notes, clocks
   * - M3
     - Port paths to the unit-level gates' enables were budgeted on the late
       arrival, with no slack given.
     - serious
     - The plan budgets them on the early arrival and gives the measured
       slack: the worst unit-level enable meets setup at SS by 80 ps
       (``axi_bvalid`` to the placement buffer's gate), a regional copy's by
       132 ps.
     - plan, port paths to the unit gates; release 1.3 record
   * - M4
     - A macro may be clocked by another copy than its channel registers.
     - serious
     - Measured and not changed: the four placement buffer macros lie under
       the unit's first gate while part of their write-data registers lie
       under its second copy or under ingress. The worst hold into a macro
       is +10.8 ps at FF and the worst setup +61.9 ps at SS, both met.
     - release 1.3 record, macro paths
   * - M5
     - Paths between a unit's regions lose common clock, and FF figures were
       missing.
     - minor
     - The FF first, mean, latest and skew are in the clock report and the
       integration notes. Hold at FF in both modes is met at sign-off. The
       scan chains stay ordered by SS arrival, as K9.
     - release 1.3 record; integration notes, clocks
   * - M6
     - A port register in ingress might lie more than 30 ps from the mean.
     - minor
     - Measured: the farthest port register lies 21.1 ps from the mean at SS
       and 12.8 ps at FF.
     - own clock report in the release 1.3 record
   * - M7
     - The clock-gating share was undefined and the flop counts differed.
     - minor
     - The plan defines the share and gives 21,765 of 21,800 flops behind a
       gate (99.84%), one flop count throughout.
     - plan, scan and clock gating; own static figures
   * - M8
     - The layer rule did not say what the router does or what was reached.
     - minor
     - The plan states the rule as the router applies it, a preference on
       the nets that reach no register or macro clock pin, with the measured
       shares on M5 to M7. The integration notes give the clock pin's layer
       and place.
     - plan, clock tree; integration notes, clocks
   * - M9
     - The extraction basis was not stated fully.
     - minor
     - The plan says the tree is built on estimates and the routed stages,
       hand-off parasitics and timing models use sign-off's extraction, with
       one RC model for SS and FF.
     - plan, clock tree
   * - M10
     - The gap between late and middle arrival and the basis of older
       figures were inconsistent.
     - minor
     - Corrected to 5% of the nominal arrival, about 17 ps, and each earlier
       structure's figure now names its stage and extraction.
     - plan, clock tree
   * - M11
     - The clock cells' leakage sum was wrong and used release 1.2 counts.
     - minor
     - Corrected with the release 1.3 counts (3,415 gates, 1,005 buffers, at
       most 0.11 mW) against the idle budget, with the SLVT share (4.81%).
       The own power check gives the idle and 25% load shares.
     - plan, clock tree and power grid; release 1.3 record
   * - M12
     - The plan did not say where the copies are made or how they are
       verified.
     - minor
     - The copies are made at the tree stage, before the tree is built.
       Sign-off's equiv and rtl checks and the own scan shift and reset
       checks run on the routed netlist. The equivalence proof in CI covers
       the placed netlist, which has no copies yet, and the own equivalence
       job on the routed netlist ended without an answer.
     - plan, scan and clock gating; release 1.3 record

Review of the repaired front end and drain
------------------------------------------

A reader with only the statement of work and the plan worked cases through
the changed parts of the plan: the room rule of ``rx_tready``, pad beats in
stage 3 for accepted frames only, the local write queue count, the owed
responses and the drain, the register responder's error and the ``EPOCH``
refusal. The cases that came out correct were back-to-back 4 KB frames at
line rate, a full local write queue with a frame in mid-payload, a split
frame reset between its two AWs, an AW offered but not accepted at the reset,
a stray for a chain owed nothing, a header of the same chain after an early
end, and an ``EPOCH`` write with a header accepted before it, on its landing
edge and after it. The rows say how each finding was answered.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - Pad beats seemed unchecked against line buffer room, so a long pad
       run could overflow a buffer held by a stalled successor.
     - serious
     - The RTL holds each pad beat until both buffers have room for it and
       every beat held. The plan now says so.
     - plan, front-end pipeline; front-end unit bench (room short at line
       rate); ``discard_stall``
   * - N2
     - The local write queue rule left out a header taken at this edge.
     - serious
     - The RTL counts it. The plan's sentence was incomplete and now names
       it.
     - plan, front-end pipeline; ``room``
   * - N3
     - A response for a chain that owes one for a burst not yet offered
       lowers the count, and the reset's subtraction could then end the
       drain early or wrap below zero.
     - serious
     - The subtraction stops at zero, so the drain never waits for ever. A
       response for a chain that is owed one is taken as its next, as the
       interface specification says of a response before its AW, which is a
       fabric fault; the later response of that burst is then a response the
       unit no longer owes, and is handled as the specification allows.
     - plan, clocks, resets and modes; ``drain_count`` (case B); buffer
       unit bench
   * - N4
     - The plan did not say how a response or a command on the reset edge
       is counted, or what drives ``axi_bready`` in the drain.
     - serious
     - A response taken on the edge at which the core enters reset is
       counted by the drain, a command of the cycle before it is counted
       and then taken off as not offered, and ``axi_bready`` comes from the
       pacing flop, which a core reset holds high. The plan now says so.
     - plan, clocks, resets and modes; ``core_reset``; ``drain_count``
   * - N5
     - The changed text did not require the drain to finish the W beats of
       an offered or accepted AW.
     - serious
     - The drain sends them with WSTRB zero, as before. The plan now says
       so next to the count.
     - plan, clocks, resets and modes; ``core_reset``
   * - N6
     - A write applied in the step before a core reset's first edge could
       be lost to the reset while ending normally.
     - serious
     - Not a fault: the resets are synchronous, so the write is applied at
       the first edge and the reset acts from the next one. A register that
       the core reset clears was written and then cleared, and ``EPOCH`` is
       written and then advanced; both end normally, as the interface
       specification says of an access one cycle before a core reset.
     - ``epoch_reset``; control unit bench
   * - N7
     - The tag's epoch was not said to follow only a write that is taken.
     - minor
     - One signal, set only for a write with ``apb_pstrb`` bit 0 that is
       not refused, loads the epoch and selects it for the tag. The plan
       now names it.
     - plan, clocks, resets and modes; ``epoch_race``
   * - N8
     - The refusal named no signals.
     - minor
     - The plan names ``free_count`` and ``epoch_write``.
     - plan, clocks, resets and modes
   * - N9
     - A truncating header that ends early itself needs two counts of
       missing beats, and a header waiting behind pads was not said to wait
       unjudged.
     - minor
     - The RTL carries both counts and judges no header while pads are owed
       before it. The plan now says so.
     - plan, front-end pipeline; front-end unit bench
   * - N10
     - Beats taken behind pad beats wait longer than 10 cycles.
     - minor
     - The interface specification excepts them from the bound, as it
       excepts a header waiting for a record or its share.
     - interface specification, latency and throughput
   * - N11
     - The plan did not say when a local write queue entry is freed.
     - minor
     - When its last AW is loaded. The plan now says so.
     - plan, line buffers
   * - N12
     - Beats of a rejected frame still count against buffer room, so "a
       discard never holds the input" was too strong.
     - minor
     - Reworded: a rejected frame never holds the input for missing beats.
     - plan, front-end pipeline

Review of the release 1.5 clock tree
------------------------------------

A reader with only the statement of work and the plan worked cases through
the changed parts of the clock tree: the region that the unit's own gate
keeps, the fixed size of the trunk's shared chain, the feed of each macro's
clock buffer and the stage budget of release 1.5. The cases that came out
correct were the effect of a uniform resize of the shared chain on skew, on
hold between registers at FF and on port budgets counted from the mean
(none, since every sink and the mean move together), and the stage table,
which adds up to the latest sink. The rows say how each finding was
answered.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A unit's macros can fall into different regions, so "the region with
       most macros" may tie, a macro may be left far from its own gate's
       tree, and the plan named no region for a unit without macros.
     - major
     - The plan now gives the tie rule (the first region with most macros,
       the first region where there are none) and says that a macro outside
       the own gate's region stays on the own gate however far its tree
       lies, as in release 1.4. No macro ever goes below a copy, and
       sign-off's ``rtl`` check compares every macro clock pin with the
       RTL's gate. In release 1.5 the chosen nets lie 3.0 to 9.8 um from the
       macros. Moving macros into a region was not taken.
     - plan, clock tree; sign-off ``rtl``; tree stage log
   * - O2
     - "A net whose arrival is that of the branches feeding flops" read as a
       leaf net below a register-level gate, which would put a macro behind
       an unrelated enable, or one stage later than the flops.
     - major
     - The rule takes nets of the unit-level gate's tree above every
       register-level gate only, and matches the net's driver output to the
       input of the leaf buffers that drive flops, so the macro's buffer
       stands level with them. The plan now says so. In release 1.5 the
       later record macro arrives at 333.6 ps late, against 367.4 ps for
       the latest flop.
     - plan, clock tree; own clock report
   * - O3
     - A target taken over the unit's gate and its copies may clock a macro
       up to 26 ps after the registers that write it, which takes hold
       margin from the macro's inputs at FF.
     - minor
     - None in the rule. The macros' inputs are timed at every corner by
       sign-off and repaired in the flow like any other hold path.
     - sign-off ``slack``
   * - O4
     - The budget said the near gates were padded to the far ones, while the
       near ingress gate was the earliest, and a gate reached at 285 ps did
       not fit a latest flop of 367 ps.
     - minor
     - The text now gives the gates' arrivals from the routed layout (193 to
       222 ps, and 260 ps for the CRC unit's gate, whose shallow tree the
       builder pads) and says that the ingress tree is the deepest.
     - plan, budget for the cap
   * - O5
     - Setting every buffer of the shared chain to BUFx12f would slow a
       stage where the builder had chosen a larger cell.
     - minor
     - Only cells smaller than a BUFx12f are resized, in the script and in
       the plan.
     - plan, clock tree; tree stage script

Review of the release 1.6 clock tree
------------------------------------

A reader with only the statement of work and the plan worked cases through
the changed parts of the clock tree: the third ingress region, the split of
spread register-level gates, the stage budget of release 1.6 and the budget
for the cap. The cases that came out correct were the gate counts of the
unit regions, the split's effect on enables, test enables and the gated
share (none, since every flop keeps a gate with the same enable), its end
for gates of two or three flops, the macros (which never go below a copy),
the rising arrivals of the stage table and its sum, the sink counts, and
the skew against its limit.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The stage table ends at 353.8 ps and 191 sinks lie over 350 ps, with
       a floor of about 347 ps, and the plan had no step that closes the
       cap. Taking one of the six padding buffers off the acknowledgment
       intake branch would bring its flops to about 339 ps.
     - major
     - None in the flow. Taking padding out of every late branch on the
       routed layout was worked through on release 1.6: each late branch
       shares its padding with sinks near the earliest arrival, so only six
       buffers could go without widening the skew, the intake branch's among
       them, and the latest sink would move from 353.8 to 353.2 ps (records).
       The plan now says so, and the cap stays open with its figure.
     - signoff/pending; clock tree record, release 1.6
   * - P2
     - The flops behind the acknowledgment intake gate are port registers.
       Read as a middle 5% below their late arrival (353.8 / 1.05) they lie
       30.15 ps from the mean, over the 30 ps rule.
     - major
     - The middle is the mean of the early and late arrivals, and the early
       path sees a different slew, so the gap is larger than 5% (25.4 ps at
       that flop). The own clock report puts every port register within
       21.6 ps of the mean at SS and 13.5 ps at FF, and sign-off's
       ``clocks`` check measures it. The plan now gives the gap and the
       figure.
     - own clock report; sign-off ``clocks``
   * - P3
     - The clock section counted 14 unit-level gates, while the scan section
       said every register-level gate lies below one of 17, and the latest
       path runs through the acknowledgment intake gate, which was not among
       the 14.
     - major
     - The three small gates on ``clk`` and the APB slave's gate count as
       unit-level gates. The scan section now gives release 1.6's 18 (14
       heading the unit trees, three small gates, the APB gate) and 3,783
       register-level gates below them, as the own static figures count.
     - plan, clock gating and clock tree; own static figures
   * - P4
     - "k-means into the fewest groups" named no search or start, and
       "centre" could be the centroid or the middle of the box, so two
       readers could build different gates.
     - minor
     - The plan now says the group count rises from two until every group
       fits, the centres start as for the unit regions, and every gate
       stands at the centroid of its flops, as the tree stage does.
     - plan, clock tree; tree stage script
   * - P5
     - The rule did not say which unit-level gate drives a copy whose
       flops lie in another region.
     - minor
     - A copy takes the original gate's clock net, so it hangs in the same
       unit-level gate's tree. The plan now says so.
     - plan, clock tree
   * - P6
     - The budget mixed late arrivals and middles (macro arrivals, the
       spread within a unit, the ratio to the estimate), so the figures
       did not check against each other.
     - minor
     - Each figure is now marked late or a middle, and the ratio is given
       against the placement estimates (350.0 to 385.9 ps late), not the
       builder's own report.
     - plan, budget for the cap
   * - P7
     - The size section still said the builder adds a buffer below a gate
       whose flops lie far apart.
     - minor
     - It now says that such a gate is split, so no buffer stands below a
       register-level gate.
     - plan, size
   * - P8
     - The port-path budget used release 1.3's gate arrivals and a 10 ps
       early offset, where the early arrival trails by 20 ps or more, and
       gave no figure for the enables of the new copies.
     - minor
     - The budget now uses release 1.6's gate arrivals, the measured early
       offset (25 to 30 ps) and the worst setup from a port at SS to a
       unit-level gate (41.7 ps), a register-level gate (32.1 ps) and a
       copy (30.9 ps), as the flow's timer reads them on sign-off's
       extraction.
     - plan, port paths to the unit gates; sign-off ``slack``
