First routed layout and whole sign-off run
==========================================

The 8-chain netlist was taken through the clock tree, routing, the ECO stage
and the GDS merge (``make gds``), and the sign-off command ran whole on the
result (``signoff run signoff/rotuma_crf.toml``, 64 minutes). This run used
the layout of commit 232339b plus the first versions of the tree and routing
scripts, before the clock gates' test enables were moved onto the scan enable.
It decided what stands between the layout and sign-off.

.. code-block:: text

   PASS  size, design, bench, placement, crossings, equiv, coverage, grid, lvs,
         mutants, gatesim, macros, drc, electrical, parasitics, slack, corners,
         power, exceptions, constrained, clocks, sdc, ir, goals
   FAIL  structure    fail unread_input: 41 unread inputs not listed under [[allow]]
   FAIL  rtl          fail registers: 361 of 21751 registers' next states differ from the RTL
   FAIL  routing      fail rules/Metal_Spacing/M4: 6, rules/Short/M4: 2
   ERROR record       runs/signoff.csv has no row for rotuma_crf
   SIGNOFF FAIL rotuma_crf (not signed off): 25 passed; failed: rtl, structure, routing, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, every mode and corner
     - +15.5 ps
   * - hold slack, every mode and corner
     - +8.1 ps
   * - mean clock arrival at SS
     - 339 ps
   * - static IR drop at full load
     - 1.40% (limit 2.4%)
   * - power at the workload, typical corner
     - 80.7 mW, of which 1.3 mW leakage
   * - die
     - 350.5 x 175.2 um, 61,411 um\ :sup:`2`
   * - placed cells
     - 107,884 (16,480 um\ :sup:`2`)
   * - wire length
     - 897,533 um
   * - DRC beyond a stock block
     - 0

Causes and fixes
----------------

- structure: the tag's chain and sequence fields and ``axi_bresp[0]`` are
  never read, by design. They are now listed under ``[[allow]]`` with that
  reason.
- rtl: the bases of the chain contexts and of stage 2 are declared from bit 6
  in the RTL and numbered from bit 0 in the netlist, so the check cannot pair
  them. The synthesized netlist is proved equal to the RTL and the placed
  netlist to the synthesized one. They are now listed under ``[[retimed]]``.
- routing: all eight markers sit at y = 68.46 um, where the two macros of a
  line-buffer column abut. The upper macro's ``rd_out[0]`` pin lies 0.048 um
  from the lower macro's M4 obstruction and supply bar. A trial outside the
  flow with the stacked macros 2.16 um apart routed with no marker and met
  timing. The floorplan, its check and the plan all still ask for abutment,
  so this stays open.
- record: the figures are recorded by a whole run with ``--record``.

Clock tree
----------

Our own clock report (``make clock-report``) measures the latest sink from the
clock pin with the late derate, which the sign-off command does not bound.

.. list-table::
   :header-rows: 1

   * - build
     - corner
     - latest sink (ps)
     - mean (ps)
     - skew (ps)
     - worst port register (ps)
   * - this run
     - SS
     - 398
     - 339
     - 48.0
     - 15.5
   * - this run
     - FF
     - 242
     - 205
     - 31.1
     - 11.4
   * - after the scan enable change
     - SS
     - 466
     - 361
     - 91.7
     - 20.6
   * - after the scan enable change
     - FF
     - 270
     - 215
     - 50.3
     - 9.8

The tree is 9 to 11 stages deep: four trunk buffers, the unit gate, four
levels, the register-level gate and its leaf. The insertion limit of 350 ps
is missed at SS in both builds. After the scan enable change the placement
buffer's macro clock pins arrive at 426 to 432 ps and its line registers at
about 404 ps, which breaks the 80 ps skew limit; the tree builder's result
moved between runs. Both stay open in the pending list.

Not checked
-----------

The macros have no GDS and are empty cells in the merged GDS. The SRAM timing
views are typical only, so paths through the macros are estimates. The
routed netlist was not put through the equivalence check of the flow; the
sign-off command's own equivalence check passed on it.
