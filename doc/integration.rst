Integration notes
=================

These notes are for the chip team that places two ``rotuma_crf`` blocks, one
per 400G port. The ports and registers are specified in the interface
specification; the floorplan and clocking are in the design plan.

Clocks
------

- ``clk`` is 943 ps. Its pin is within 10 um of the northwest corner, where
  the NIC's clock spine ends beside the MAC. The block's tree has at most
  350 ps of insertion from the pin, and the stream and host neighbours must
  be balanced to the same insertion, because every port budget counts from
  the mean clock arrival at the block's registers.
- ``apb_clk`` is 10 ns and asynchronous to ``clk``. The block synchronises
  every crossing itself.
- In scan shift both clocks run at 10 ns.

Resets
------

- ``rst_n`` and ``apb_rst_n`` are asynchronous inputs, synchronised inside.
  Their minimum lengths are in the interface specification (4 ``clk``
  cycles, 4 ``apb_clk`` cycles, and 40 ns together for a full reset).
- Both must be asserted together once after power-up. A core reset alone
  keeps the AXI4 write master in protocol, so the host fabric need not be
  reset with it; a full reset cuts the write master, so the fabric must be
  reset with the block.
- After a core reset all chain registers are at zero and must be written
  again before traffic.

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
- ``axi_bready`` is high whenever the core is out of reset and during a
  drain.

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

Scan
----

Sixteen scan chains are stitched after placement, fifteen on ``clk`` and one
on ``apb_clk``. ``scan_en`` and ``scan_mode`` must be 0 in functional use. In
``scan_mode`` the reset synchronisers are bypassed, so the tester drives
``rst_n`` and ``apb_rst_n`` directly.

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
     - 350.46 x 175.23 um, 2,079 signal pins on M4 to M7 at the edges, VDD
       and VSS as the 1.6 um M9 straps
   * - timing models
     - ``rotuma_crf_SS.lib``, ``rotuma_crf_FF.lib``
     - port checks, clock-to-output arcs, clock pin limits and minimum period
       (895 ps at SS)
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
the delays include them. At SS these are 351.1 ps (323.5 early, 378.6 late)
on ``clk`` and 136.2 ps on ``apb_clk``, and at FF 216.4 ps on ``clk``.

The model does not carry the bound on ``rst_n`` and ``apb_rst_n``, which is
one core period from the pin with the clock latency ignored. It turns that
bound into a check against ``clk`` that counts the latency, so it reads about
320 ps more slack at SS than the block does. The top must keep the bound on
the reset wires itself.

``make handoff-check`` times every port three ways and compares the slacks
(see the run record on the hand-off views).
