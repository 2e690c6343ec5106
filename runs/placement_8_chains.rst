Placement at 8 chains
=====================

This run took the 8-chain netlist (82,703 cells, 21,796 flops) through the
floorplan, the power grid, scan insertion and global placement, with
``make synth place`` at commit 232339b plus the chain count of 8 (the RTL of
commit e8c0d3c). It decided that the design meets the placement target of
the trial netlist: setup at SS within 5% of the period on register, SRAM and
port paths.

Setup at SS
-----------

Timing uses the SS libraries, the layout constraint mode (``scan_en`` free,
``scan_mode`` at 0), 5% derates, 28 ps of setup uncertainty and an ideal clock
latency of 350 ps, the insertion that the tree is allowed.

.. list-table::
   :header-rows: 1

   * - path group
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - clk registers
     - -29.7
     - -58.1
     - 3
   * - apb_clk, SRAM write, SRAM read
     - 0
     - 0
     - 0
   * - ports in and out
     - 0
     - 0
     - 0
   * - scan enable
     - 0
     - 0
     - 0

The worst port path runs from ``cpl_tready`` (515 ps budget) through the
completion queue's load select to its 128 data registers, with 45 ps to
spare. An earlier trial at 16 chains, on an older netlist, read -8.6 ps on
``clk`` and -13.8 ps on the scan enable. Before that, a netlist with a long
chain from the record manager's allocation pointer to its next generation
read -225 ps; that path was shortened in the RTL before this run.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 346.1 x 173.1 um (2:1)
   * - utilisation
     - 48.8% (cells and macros over the core, taps left out)
   * - placed instances
     - about 100,000 in the DEF, including 7,700 taps
   * - scan chains
     - 15 on ``clk``, 1 on ``apb_clk``, 9 synchroniser flops left out
   * - global-route estimate
     - 14.7% of tracks used, M4 20.3%, M6 21.6%, one edge short of a track
       after the extra rounds
   * - run time
     - synthesis 18 s, floorplan 3 s, grid 1 s, placement 26 s

The floorplan check passed 8,451 items on this layout, and failed as it must
on the two altered copies (an unmirrored buffer macro, a west pin on M5).

Not checked
-----------

Hold was not timed, and no clock tree exists yet. The standard cells are
spread thinly in the south host strip and crowd the north corridor, as the
picture shows; the router's congestion map after the tree will tell whether
the corridor needs a keep-out or a wider channel.
