RTL freeze
==========

The RTL is frozen at commit b86aa85 ("Put every free-running register behind
a unit-level gate"). From here on an RTL change needs a reason from a report,
a review or a failing test. At that commit the bench passes all twelve runs,
lines and branches are covered in full, and the mutant check catches 28 of 30
over all modules and 19 of 20 in control logic.

The routed layout of that RTL (the flow of commit f629a32, with the stacked
buffer macros 2.16 um apart) gives the areas from which the outline is fixed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, placed and routed (no fill, tap or decap)
     - 16,344 um\ :sup:`2`
   * - macros (eight 64x256, two 256x64)
     - 13,853 um\ :sup:`2`
   * - core
     - 346.14 x 173.07 um, 59,906 um\ :sup:`2`
   * - die
     - 350.46 x 175.23 um, 61,411 um\ :sup:`2`
   * - utilisation of the routed layout
     - 50.4% (cells, taps and macros over the core)
   * - cells, routed
     - 103,916 instances without fill, 82,454 after synthesis

The outline was sized from the synthesized netlist (flops counted at their
scan size) at 47%, and the clock tree, repair and hold buffers added about
3.5 points. An outline at 47% of the routed area is a core of 64,250 um\
:sup:`2`, 358.5 x 179.2 um at 2:1. We have not rebuilt the layout on that
outline; the own utilisation check on the routed layout (50.4% against the
50% it allows) stays open until it is.
