Whole sign-off run on the frozen RTL
====================================

The frozen RTL (commit b86aa85) was taken through the flow of commit f629a32,
with the stacked buffer macros 2.16 um apart, and the sign-off command ran
whole on the routed layout with ``--record`` (62 minutes). It decided that
the sign-off command has nothing left open: every check that applies passed
in both modes at every corner, and runs/signoff.csv now holds the recorded
figures.

.. code-block:: text

   PASS  lock, rebuilt, size, design, structure, bench, crossings, equiv,
         coverage, placement, rtl, lvs, gatesim, grid, macros, drc, mutants,
         parasitics, electrical, slack, corners, power, ir, exceptions,
         constrained, clocks, sdc, routing, goals
   N/A   frozen, antenna, levels, faults, record (figures written, not compared)
   SIGNOFF PASS rotuma_crf: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - first whole run
     - this run
   * - verdict
     - FAIL (rtl, structure, routing, record)
     - PASS
   * - router markers
     - 8 (M4, where stacked macros abut)
     - 0
   * - setup slack
     - +15.5 ps
     - +3.9 ps
   * - hold slack
     - +8.1 ps
     - +7.3 ps
   * - static IR drop
     - 1.40%
     - 1.40%
   * - power at the workload
     - 80.7 mW
     - 81.0 mW
   * - cell area
     - 16,480 um\ :sup:`2`
     - 16,344 um\ :sup:`2`
   * - wire length
     - 897,533 um
     - 905,440 um

The fixes between the two runs were the 2.16 um gap between stacked macros,
the unread tag and response bits listed with their reason, the bases that
the RTL declares from bit 6 listed for the register comparison, the inferred
clock gates' test enables moved onto the scan enable, and the three
free-running register groups put behind unit gates.

What this run does not cover
----------------------------

The sign-off command does not bound clock insertion, utilisation or the
planned size. Our own checks on the same layout miss all three: the latest
clock sink arrives 407.9 ps after the clock pin at SS against 350 ps, the
layout fills 50.4% of a core sized for 47%, and the block has 103,916 cells
against about 50,000 planned. The block is therefore not signed off. The SRAM
views are typical only, so macro paths, macro power and the drop are
estimates.
