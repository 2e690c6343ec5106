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
