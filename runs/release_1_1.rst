Release 1.1 candidate: the whole run of commit de924d1
=======================================================

Commit de924d1 holds the RTL, bench and checks of release 1.0 with three
flow changes: the scan chains are stitched again after the clock tree, leaf
by leaf (commit e41df58), the layout mode bounds the paths of ``scan_en`` at
the shift period (commit 5713cc4), and the routed repair holds data nets to
110 ps of slew (commit de924d1). Commit 6124b03 renews the committed timing
models from that layout. The commits after it hold records only. The release
run (``signoff run signoff/rotuma_crf.toml --release``) has not been made on
this build yet, so 1.1 is not released.

Whole run of commit de924d1
---------------------------

A clean checkout of commit de924d1 with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--record`` alone, in 7,011 s. The sign-off run ended:

.. code-block:: text

   FAIL  rebuilt      2 of 4 items passed
         fail views/rotuma_crf_SS.lib: 1 entries differ from build/handoff/rotuma_crf_SS.lib: (its groups)
         fail views/rotuma_crf_FF.lib: 1 entries differ from build/handoff/rotuma_crf_FF.lib: (its groups)
   SIGNOFF FAIL rotuma_crf (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
   figures: synth_cells=86218 die_area_um2=65841 core_area_um2=64283
            cell_area_um2=16676 wire_length_um=9.8311e+05 power_mw=81.053
            setup_slack_ns=0.008653 hold_slack_ns=0.006349
            timed_endpoints=1.0125e+05 exceptions=8 excepted_endpoints=598

The failed check compares the committed timing models with those just built,
and the committed ones were still those of release 1.0. They were renewed in
commit 6124b03 (``make views``), and ``signoff run signoff/rotuma_crf.toml
--only rebuilt`` on a checkout of that commit, reading the same build, ended
``PASS rebuilt 4 of 4 items passed``. No other check reads the committed
models, but the whole run has not been repeated on commit 6124b03.

Every other check passed, among them slack, electrical, clocks, drc, lvs,
equiv, rtl, gatesim, mutants (29 of 30 over all modules, 19 of 20 in
control logic, survivors 0 and 103 as before), power and ir (12.28 mV,
1.75%).

Worst paths at sign-off:

.. code-block:: text

   setup/func/SS   +8.7 ps   axi_awready to clockgate$_627 (a register gate's enable)
   setup/func/FF   +190.3 ps axi_bvalid to u_pbuf.u_clock_gate.u_icg
   hold/func/FF    +6.3 ps   u_pbuf line_beat0[325] to the g_slice[2] macro's write data
   hold/func/SS    +34.0 ps  apb_paddr[2] to u_apb.held_addr[2]

Own checks of the same ``make signoff``:

.. code-block:: text

   scan_shift        SCAN SHIFT PASS 16 chains (final netlist, chains after the tree)
   reset_xcheck      PASS on the RTL and the netlist, 14 outputs known for 400 cycles
   slvt_share_pct    0.60 max 25
   gated_flops_pct   99.84 min 85
   utilisation_pct   47.49 target 47 within 1
   cell_power        full 47.175 mW, 25% load 27.1%, idle 1.6%, 113,172 pins annotated in each load
   clock_slow        latest 436.0 ps, skew 48.6 ps, port 25.4 ps
   clock_fast        latest 259.8 ps, skew 31.1 ps, port 14.5 ps
   failed: sign-off verdict FAIL
   failed: clock insertion or skew

Each negative case of the own checks failed as expected.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (fa36e09)
     - de924d1
   * - setup slack at SS
     - +5.7 ps
     - +8.7 ps
   * - hold slack at FF
     - +7.7 ps
     - +6.3 ps
   * - standard-cell area
     - 17,845 um\ :sup:`2`
     - 16,676 um\ :sup:`2`
   * - routed utilisation (own check)
     - 49.31%
     - 47.49%
   * - latest ``clk`` sink at SS
     - 434.8 ps
     - 436.0 ps
   * - power (sign-off)
     - 81.686 mW
     - 81.053 mW
   * - IR drop
     - 1.74%
     - 1.75%

What is still open
------------------

- The release run has not been made, and the whole run has not been repeated
  on commit 6124b03 with the renewed models.
- Clock insertion: 436.0 ps at SS against 350. The attempts are in the clock
  tree record. Only one of them, the regional unit gates, counts as a built
  and balanced structure. The drawn trunks could not be balanced.
- Hold slack fell from +7.7 to +6.3 ps, on a write-data pin of a
  placement-buffer macro at FF. It is met, but it is smaller than release
  1.0's, which the rework was to keep.
- The hand-off's integration notes still give the clock arrival table and
  power figures of release 1.0.
