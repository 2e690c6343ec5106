Own checks on the placed design
===============================

The project's own checks cover what the sign-off command does not measure:
the scan shift, the unknowns after power-up, the SLVT share, clock gating,
utilisation and the power shares at idle and 25% load. They were first run on
the placed database of the flow run that followed the first synthesis
(``build/layout/3_place.v`` and ``3_place.def``, 97,738 cells without taps,
16 scan chains). The scan and power checks take the final netlist and layout
through ``CHECK_NETLIST``, ``CHECK_DEF`` and ``CHECK_SPEF`` once routing
exists.

.. code-block:: text

   make -k own-checks        # every check and its negative case
   make -k own-checks CHECK_NETLIST=NETLIST CHECK_DEF=DEF CHECK_SPEF=SPEF

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - result
   * - scan shift, 16 chains
     - no chain shifts, every bit out is unknown
     - every chain
     - fail
   * - unknown control outputs after power-up (RTL, synthesized netlist)
     - 14 of 14 known for 400 cycles
     - all known
     - pass
   * - SLVT share of cells
     - 1.65% (1,609)
     - at most 25%
     - pass
   * - flops behind a clock gate
     - 99.82% (21,757 of 21,796)
     - at least 85%
     - pass
   * - register-level gates below a unit gate
     - 3,376 of 3,400
     - all
     - fail
   * - utilisation (cells and macros over the core)
     - 48.75%
     - at most 50%
     - pass
   * - standard-cell power at idle, share of full load
     - 1.0%
     - at most 15%
     - pass (estimate)
   * - standard-cell power at 25% load, share of full load
     - 27.8%
     - at most 40%
     - pass (estimate)
   * - SRAM macros enabled while idle
     - 0 of 10
     - none
     - pass

Scan shift
----------

The testbench holds ``scan_mode`` and ``scan_en`` high, runs both clocks at
10 ns and shifts a random pattern into all 16 chains at once, 200 bits longer
than the longest chain. Each bit that comes out is compared with the bit that
went in one chain length earlier, inverted once per flop because the ASAP7
scan flops have only an inverting output.

Every chain came out unknown from its first to its last bit:

.. code-block:: text

   chain 0 length 1446 compared 202 wrong 0 unknown 202
   ...
   chain 15 length 84 compared 1564 wrong 0 unknown 1564
   ERROR: checks/scan_shift_tb.sv:161: SCAN SHIFT FAIL 16 of 16 chains

The cause is in the netlist, not in the chains. Synthesis ties the test enable
of each inferred clock gate low, and the scan step connects only the flops'
scan enables. In ``3_place.v`` 3,400 of the 3,408 gates have their ``SE`` pin
on a tie cell (the 8 unit gates take ``scan_en`` from the RTL). In shift their
enables come from flops that are still unknown, so the gated clocks are
unknown and 21,757 flops never take a bit. The scan step must connect every
register-level gate's test enable to the scan enable tree. The fix belongs in
the scan insertion scripts and is not made here.

To see that nothing else stops the chains, the check was also run by hand on a
copy of the netlist with those 3,400 pins moved to ``scan_en``:

.. list-table::
   :header-rows: 1

   * - netlist
     - chains that shift
     - wrong bits
     - unknown bits
   * - ``3_place.v`` as placed
     - 0 of 16
     - 0
     - 4,581
   * - copy with the gates' test enables on ``scan_en``
     - 16 of 16
     - 0
     - 0

A gate-level shift of all chains takes about 11 s. The whole set of checks
takes about 12 minutes, most of it in the six netlist runs and three power
reports.

Unknowns after power-up
-----------------------

Every input is held low, and both resets are low together from time zero for
40 ns (four ``apb_clk`` cycles) with ``clk`` running, then released. From the
fourth ``clk`` edge after the release, for 400 cycles, these outputs must be 0
or 1: ``rx_tready``, ``ack_in_tready``, ``fwd_tvalid``, ``fwd_tlast``,
``fwd_tuser[1:0]``, ``ack_out_tvalid``, ``axi_awvalid``, ``axi_wvalid``,
``axi_wlast``, ``axi_bready``, ``cpl_tvalid``, ``apb_pready`` and
``apb_pslverr``. Data buses and ``axi_wstrb`` are only meaningful under their
valid and are not watched. The RTL and the synthesized netlist both passed.
The placed netlist passed as well when run by hand.

Static figures
--------------

The figures are read from the placed DEF. Taps are left out of the cell count,
since they would lower the SLVT share. A flop is gated when its clock pin
reaches a clock gate through buffers and inverters. A register-level gate must
reach one of the unit gates (``u_*.u_clock_gate.u_icg``) the same way.

Twenty-four register-level gates hang directly on ``clk``:

.. list-table::
   :header-rows: 1

   * - registers
     - gates
   * - ``u_regs`` (``reg_wdata``, ``reg_wstrb``, ``reg_write``, ``word_addr``, ``response_rdata``)
     - 14
   * - ``u_records`` (``tick_count``, ``tick``, ``tick_carry``)
     - 6
   * - ``u_ackpath.ackin_tag``
     - 4

``crf_regs`` has no unit gate, and the timeout tick and the acknowledgment
port register are clocked from ``clk`` in the RTL on purpose, so that they
never wait for a unit gate. The rule can be met either by putting these
registers behind a unit gate or by keeping synthesis from inferring gates for
them. Either is a change to the RTL or the synthesis script and is left open.

Power
-----

Each load runs the testbench (``+test=idle``, ``+test=load25``,
``+test=workload``) once on the RTL, which gives the traffic window from its
``traffic_start_ns`` and ``traffic_end_ns`` figures, and twice on the placed
netlist. The netlist runs record activity from the window's start and from its
end, and their difference is the window alone. Both netlist runs must pass the
bench and give the same window as the RTL. Flops without a reset start from a
random value, because an unknown net is counted as not toggling. This cut the
nets that are unknown somewhere in the full-load window from about 54,000 to
8,300, mostly behind the SRAM models, whose outputs are unknown between reads.
The activity is set on the driver of each net, since the activity reader would
match a list of nets to the ports alone. Power is reported with OpenSTA at the
typical corner. Each load's annotation is then compared with the netlist's
own count of driver pins, taken in the same session from its instances and
ports: every cell output on a net and every input port. Supply nets and cell
outputs on no net are left out, and the log names and counts them. Every
driver pin of the release layout is named in the record, so a single pin
short fails the load. On the routed layout of release 1.1 (``make power
power-negative`` with its final netlist, layout and parasitics) every load
annotated all 114,220 driver pins, with one full-adder output (``CON``) on no
net and the two supply nets left out. A copy of the 25% start record without
every thousandth net of the block failed, 114 pins short.

.. list-table::
   :header-rows: 1

   * - load
     - window (ns)
     - sequential (mW)
     - combinational (mW)
     - clock (mW)
     - standard cells (mW)
     - share of full load
     - macros (mW)
   * - full (``workload``)
     - 9,858
     - 12.570
     - 17.477
     - 2.462
     - 32.509
     - 100%
     - 2.817
   * - 25% (``load25``)
     - 7,364
     - 3.623
     - 4.409
     - 1.002
     - 9.035
     - 27.8%
     - 2.815
   * - idle
     - 4,200
     - 0.152
     - 0.097
     - 0.085
     - 0.334
     - 1.0%
     - 1.518

These figures are estimates. They rest on the placed netlist with wires
estimated from placement, before the clock tree, repair after the tree and
routing. The clock tree will add buffers that toggle at idle above the unit
gates, so the idle share will rise. The macro figures rest on the SRAMs'
typical-only views and are not part of the shares. The enable of every macro
stayed low through the idle window.

Negative cases
--------------

Each check runs with a negative case that alters one input and must fail with
its own message.

.. list-table::
   :header-rows: 1

   * - check
     - alteration
     - outcome
   * - scan shift
     - middle flop of chain 3 takes the scan input of the flop ahead of it
     - fails. On the copy with connected test enables, chain 3 alone failed
       (99 of 201 bits wrong)
   * - unknowns after power-up
     - RTL copy in which ``axi_awvalid`` loses its full reset
     - fails with ``axi_awvalid`` unknown from the first watched cycle
   * - SLVT share, gated flops, utilisation
     - each limit set just past its measured figure
     - each fails with its message
   * - register-level gates
     - layout copy with ``clockgate$_1`` moved onto ``clk``
     - fails, with one gate fewer below a unit gate
   * - idle and 25% shares
     - each limit set 0.1 points below its measured share
     - each fails with its message
   * - macros enabled while idle
     - full-load report given as the idle one
     - fails with 10 macros enabled

Not checked
-----------

- The scan shift has not passed on any netlist of the flow, and scan capture
  is not simulated. It has not yet met a netlist with a clock tree, whose
  buffers take no time in these runs.
- The chains and the power have not been checked on a routed netlist with
  extracted parasitics, which does not exist yet.
- The power-up check covers the full reset only. The resets alone and in
  mid-traffic are the testbench's.
- The netlist power runs cover one seed of each load.

After the fixes
---------------

Two changes followed from these failures. The scan swap now moves every
inferred clock gate's test enable onto the scan enable net, and the register
responder, the tick counter and the acknowledgment intake each got an
instantiated gate of their own. A unit gate is now any instance of the
project's gate wrapper. The placement flow was run again on the new netlist
(synthesis and placement of commit "Hang the inferred clock gates' test
enables on the scan enable", 4 threads, in a scratch build folder), and the
two checks were run on it:

.. code-block:: text

   chain 14 length 1447 compared 201 wrong 0 unknown 0
   chain 15 length 84 compared 1564 wrong 0 unknown 0
   SCAN SHIFT PASS 16 chains
   figure gated_flops_pct 99.85 min 85
   figure register_gates_below_unit_gates 3400 of 3400
   static figures: PASS

The power figures above were not run again on that netlist.

On the routed layout
--------------------

The checks ran again on the routed netlist, layout and parasitics of the flow
of commit f629a32 (``make -k own-checks CHECK_NETLIST=build/layout/6_final.v
CHECK_DEF=build/layout/6_final.def CHECK_SPEF=build/layout/6_final.spef``).
The first attempt stopped on the LVT filler cells, which had no model; the
cell models now cover every flavour of the empty cells too.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - result
   * - scan shift, 16 chains
     - every chain shifts, no bit wrong or unknown
     - every chain
     - pass
   * - unknown control outputs after power-up (RTL, synthesized netlist)
     - 14 of 14 known for 400 cycles
     - all known
     - pass
   * - SLVT share of cells
     - 0.32% (335 of 103,916)
     - at most 25%
     - pass
   * - flops behind a clock gate
     - 99.85% (21,765 of 21,797)
     - at least 85%
     - pass
   * - register-level gates below a unit gate
     - 3,400 of 3,400
     - all
     - pass
   * - utilisation
     - 50.41%
     - at most 50%
     - fail
   * - standard-cell power, full load
     - 46.43 mW
     - 
     - 
   * - standard-cell power at idle, share of full load
     - 1.4% (0.668 mW)
     - at most 15%
     - pass
   * - standard-cell power at 25% load, share of full load
     - 27.0% (12.55 mW)
     - at most 40%
     - pass
   * - SRAM macros enabled while idle
     - 0 of 10
     - none
     - pass

The utilisation miss is the clock tree and the repair and hold buffers on an
outline sized from the synthesized netlist; see the RTL freeze record. The
power figures use the typical corner, the routed netlist's parasitics and
activity from gate-level runs of the bench, with the macros left out of the
shares because their views are typical only.
