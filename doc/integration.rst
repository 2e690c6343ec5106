Integration notes
=================

These notes are for the chip team that places two ``rotuma_crf`` blocks, one
per 400G port. The ports and registers are specified in the interface
specification; the floorplan and clocking are in the design plan.

Clocks
------

- ``clk`` is 943 ps. Its pin is on M5 at the north edge, 7.2 um from the
  northwest corner, where the NIC's clock spine ends beside the MAC. Every
  port budget counts from the mean clock arrival at the block's registers,
  as sign-off counts it, so the stream and host neighbours and the MAC must
  be balanced to that mean, not to the 350 ps cap. The block misses the cap
  by 3.8 ps at SS, and the figures below are what the top must balance to.

.. list-table:: ``clk`` arrival at the block's 21,879 sinks, routed layout
   :header-rows: 1

   * - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - skew (ps)
     - port registers from the mean (ps)
   * - SS
     - 280.9
     - 306.8
     - 353.8
     - 47.6
     - 21.6
   * - FF
     - 189.0
     - 203.8
     - 233.1
     - 26.9
     - 13.5

The latest figure includes the 5% late derate. Earliest, mean and skew are
the middle of the early and late arrivals, and the last column is the
largest distance of a port register's middle from the mean. They come from
our clock report (``make clock-report``) on the routed layout of release 1.6
with sign-off's extraction, which the flow and the hand-off parasitics now
use. The hand-off constraints carry the registers' mean arrival from the
hand-off parasitics (section Views).

- ``apb_clk`` is 10 ns and asynchronous to ``clk``. The block synchronises
  every crossing itself. Its 87 sinks, the APB slave's flops, arrive at a
  mean of 116.3 ps at SS and 68.3 ps at FF on the routed layout of release
  1.6, as the hand-off constraints give them.
- In scan shift both clocks run at 10 ns.

Resets
------

- ``rst_n`` and ``apb_rst_n`` are asynchronous inputs, synchronised inside.
  Their minimum lengths are in the interface specification (4 ``clk``
  cycles, 4 ``apb_clk`` cycles, and 40 ns together for a full reset).
- The two resets overlap only for a full reset. An overlap that any ``clk``
  edge samples acts as one, and the reset wires may differ by up to one
  ``clk`` period, so one reset must be released at least two ``clk`` cycles
  before the other is asserted.
- Both must be asserted together once after power-up. A core reset alone
  keeps the AXI4 write master in protocol, so the host fabric need not be
  reset with it; a full reset cuts the write master, so the fabric must be
  reset with the block, and ``axi_bready`` is low while it lasts.
- After a core reset all chain registers are at zero and must be written
  again before traffic, and no chain can be enabled until ``EPOCH`` has been
  written (see the software rules).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - input delay
     - output delay
   * - ``rx_*``, ``ack_in_*``
     - west
     - 380 ps
     - 425 ps
   * - ``fwd_*``, ``ack_out_*``
     - east
     - 380 ps
     - 425 ps
   * - ``axi_*``, ``cpl_*``
     - south
     - 515 ps
     - 515 ps
   * - ``apb_p*``
     - north
     - 4 ns
     - 4 ns
   * - ``scan_*``
     - north
     - 40% of the clock period
     - 40% of the clock period

Delays count from the mean clock arrival at the block's registers. Each port
is driven by or drives a register inside the block, and is modelled with a
``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.

AXI4 write master
-----------------

- AWSIZE is 64 bytes, AWBURST is INCR, and AWLOCK, AWCACHE, AWPROT, AWQOS
  and AWREGION are zero. These are left off the ports and must be tied in
  the fabric.
- AWID is the chain number. The fabric must keep writes of one ID in order,
  as AXI4 requires; writes of different chains may be reordered.
- No burst crosses a 4 KB boundary. W beats of a burst are offered no
  earlier than its AW and never wait for AWREADY. WSTRB is all ones, or all
  zero for pad beats and beats drained at a core reset.
- ``axi_bready`` is paced together with ``ack_in_tready``: after each
  response or acknowledgment taken, both are low for at least three cycles.
  A fabric that holds write responses must allow for one response every
  four cycles. During a core reset's drain ``axi_bready`` is high until
  every outstanding response is in.

Software rules
--------------

- Each chain's ``QUOTA`` sets its share of the 256 records, and the shares
  must add up to 256 or less.
- The source at the head of a chain must keep no more writes of the chain
  outstanding than the smallest share the chain has at any of its nodes.
  Two nodes that replicate to each other can otherwise fill each other's
  records and stop both chains.
- ``TICK_PERIOD`` sets the timeout tick. A record times out on the fourth
  tick after its last write response.
- A stopped chain is restarted by writing ``EXPECTED`` and then setting
  ``active`` in ``CTRL``.
- After every core or full reset, software writes ``EPOCH`` before it
  enables a chain, with the last epoch it wrote plus one (modulo 256), kept
  in memory that outlives the block's resets. After a power-up with no
  earlier epoch known, it takes the epoch from a boot counter or waits until
  no acknowledgment from the node's earlier life can arrive. Until the write,
  a ``CTRL`` write that sets ``enable`` or ``active`` ends with PSLVERR, and
  an ``EPOCH`` write is refused while any record is allocated.
- The successor must send each acknowledgment once: a duplicate that arrives
  exactly 256 reuses of its record later is taken, because the generation
  has eight bits.
- Acknowledgments and write responses are taken at most once every four
  cycles each. Frames of one to three beats sent back to back for longer
  than the records last run at one every four cycles.

Power
-----

Two analyses give the block's power, both on the routed layout with its
extracted parasitics, the typical (TT) libraries and activity from the bench
run without cell delays, so glitch power is left out. The SRAM views are
typical only and the sign-off command takes each enabled macro at the
specification's figure (3.0 mW a 64x256 macro, 1.5 mW a 256x64 macro), so
every macro figure below is an estimate.

.. list-table::
   :header-rows: 1

   * - load
     - standard cells
     - macros
     - from
   * - full load (``workload`` run, 4 KB writes back to back)
     - 47.64 mW in the traffic window; 37.18 mW over the whole run
     - 25.36 mW from their Liberty views in the traffic window; 46.48 mW at
       the specification's per-macro figures over the whole run
     - own power check; sign-off ``power`` (83.66 mW in all)
   * - 25% load (``load25`` run)
     - 13.31 mW, 27.9% of full load
     - 8.00 mW from their Liberty views
     - own power check
   * - idle (``idle`` run, chains enabled, no traffic)
     - 1.23 mW, 2.6% of full load
     - 1.55 mW; no macro is enabled
     - own power check

The own check (``make power``) runs each load twice on the final netlist,
with activity recorded from the start and from the end of its traffic, and
takes the difference, so that set-up traffic is left out. The sign-off figure
counts the whole ``workload`` run, set-up included, and its mean is lower
than the traffic window's. The power limits of the specification are judged
on standard cells only. The IR
analysis takes the sign-off figure at 1.25 times. The own check's figures
and the sign-off figures are those of the layout of release 1.6, where
every load annotated all 115,342 driver pins of the netlist (the release
1.6 record).

Power grid and bumps
--------------------

The block's grid has M1 and M2 rails, M5, M6 and M7 straps, and an M8 and M9
mesh (1.6 um straps, 10.8 um pitch on M8 and 7.2 um on M9). The chip's bumps
must sit on a 50 um grid over the block, VDD and VSS alternating in a
checkerboard, with 16 um pads on the M9 straps: 7 columns and 3 rows, 21
bumps, as the block's IR analysis assumes (signoff/rotuma_crf.bumps.toml
holds the feed points). The drop limit of 3% per rail at 1.25 times
full-load power is shared with the chip's grid above the bumps.

.. image:: images/rotuma_crf_ir.png
   :width: 640

The IR map is drawn by ``make ir-map`` from the sign-off ``ir`` check of the
release run of release 1.6: VDD on the left, VSS on the right, the worst
pin of each 2 um bin coloured on a scale of 0 to 15 mV, grey where a bin
has no pins, the macros as grey blocks. The worst drop is 12.00 mV on VDD and
12.99 mV on VSS, 1.71% and 1.86% of the 0.7 V at which the analysis solves, with the
macros' power taken from their Liberty views (an estimate). The chip's own
drop from its bumps to the block's M9 straps comes on top.

Scan
----

Sixteen scan chains are stitched after placement and ordered again after the
clock tree, fifteen on ``clk`` and one on ``apb_clk``. ``scan_en`` and ``scan_mode`` must be 0 in functional use. In
``scan_mode`` the reset synchronisers are bypassed, so the tester drives
``rst_n`` and ``apb_rst_n`` directly. The ``shift`` constraints leave
``scan_en`` free, so its change between shift and capture is timed like any
other scan port, and the top must time it the same way.

Views
-----

``make handoff`` writes the hand-off views of the final routed layout into
``build/handoff/`` in about a minute. The LEF abstract and the two timing
models are also kept in ``views/``, and ``make views`` renews them there.
Sign-off holds the kept copies equal to the ones just built. Every view is
for the functional mode unless its name says otherwise.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``rotuma_crf.gds``
     - merged and filled layout. The SRAM macros are given as abstracts only,
       so their cells in the GDS are empty
   * - abstract
     - ``rotuma_crf.lef``
     - 362.88 x 181.44 um, 2,079 signal pins on M4 to M7 at the edges, VDD
       and VSS as the 1.6 um M9 straps
   * - timing models
     - ``rotuma_crf_SS.lib``, ``rotuma_crf_FF.lib``
     - port checks, clock-to-output arcs, clock pin limits and minimum
       period
   * - netlists
     - ``rotuma_crf.v``, ``rotuma_crf_lvs.v``
     - without fill and tap cells for simulation and timing, and with them and
       the supply connections for LVS
   * - parasitics
     - ``rotuma_crf_SS.spef``, ``rotuma_crf_FF.spef``
     - the sign-off extraction. ASAP7 has one set of rules, so both files are
       the same
   * - constraints
     - ``rotuma_crf_MODE_CORNER.sdc`` for ``func`` and ``shift`` at SS and FF
     - the block's constraints with every port delay as a number

The abstract obstructs M1 to M7 over the whole block. M8 carries only the
supply straps and M9 only the supply pins, so the top can route between them
on both layers. The abstract has no antenna figures.

The flow places the signal pins from the netlist, inside the edges and
layers of the design plan, so a change of RTL moves them. Release 1.6
changes no RTL and no placement, and its abstract is that of release 1.5.
Against release 1.4, 1,997 of the 2,081 pins lie elsewhere on their edge
(median 3.6 um, at most 55.8 um), so a top routed to that abstract must take
the new one.

The timing models are written one corner per session, from the constraints
without driving cells. Their setup and hold checks hold the block's own
derates, while the clock-to-output arcs are not derated. The top must
therefore apply its usual 5% cell derate to the block's instance, and its own
clock uncertainty. Figures on paths through the SRAM macros rest on their
typical-only views and are estimates. Power is not modelled, so no TT model
is written.

The standalone constraints need no helper script. Port delays count from the
edge at the clock port. Each file gives the registers' mean arrival at its
corner and the early and late arrival of the register nearest that mean, and
the delays include them. In the views of release 1.6 these are 306.8 ps
(281.3 early, 332.4 late) on ``clk`` and 116.3 ps on ``apb_clk`` at SS, and
203.8 ps on ``clk`` and 68.3 ps on ``apb_clk`` at FF.

The model does not carry the bound on ``rst_n`` and ``apb_rst_n``, which is
one core period from the pin with the clock latency ignored. It turns that
bound into a check against ``clk`` that counts the latency, so it reads about
320 ps more slack at SS than the block does. The top must keep the bound on
the reset wires itself.

``make handoff-check`` times every port three ways and compares the slacks
(see the run record on the hand-off views). On the views of release 1.6 one
port misses its 10 ps bound with the model on the unsafe side: the SS
model reads 95.1 ps of setup slack at ``rx_tuser[0]``, where the block reads
80.0 ps. A top should take 15 ps off that port's setup arc until the cause
is found. Every other port is within 10 ps.
