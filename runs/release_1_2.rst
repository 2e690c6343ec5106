Release 1.2: SLVT clock cells, scan enable timed in shift
=========================================================

Release 1.2 is the flow of commit 7232f26, on which every run below was
made; the commits after it hold records only. Its release run failed on one
item of the figure comparison, so release 1.2 is not signed off yet (see the
end of this record). Against release 1.1 every clock cell is
SLVT (commit 7c6ae7e), the unused clock wire setting is gone (313f2f4), the
routed repair takes a second round when extraction shows a miss (cdd4f92),
``shift`` leaves ``scan_en`` free (6e7c20a), and the power check compares
its annotation with the netlist's own count (83eba82). The routed layout of
commit 7232f26 equals, in its DEF, the one built from commit 7c6ae7e, so the
last three changes did not move the layout. The RTL and the bench are those
of release 1.0.

Runs
----

All runs were made in one checkout on one build, with six layout
threads for the layout. ``make gds picture-routed picture-clock handoff
views`` built the layout, pictures, hand-off views and the committed models
in 351 s. The figure list (runs/signoff.csv) was then renewed in two runs
with ``--record``, because the layout moved several figures and the shift
mode now times 25,200 more endpoints:

.. code-block:: text

   signoff run signoff/rotuma_crf.toml --only size,placement,routing,power,corners,parasitics,slack,electrical \
     --record -j 8 --out build/signoff_record          (PARTIAL, 8 passed, 2,313 s)
   signoff run signoff/rotuma_crf.toml --only constrained --record -j 4 \
     --out build/signoff_record_constrained             (PARTIAL, 1 passed, 4,236 s)

The release run was started once the first of these had written its figures
and ran beside the second:

.. code-block:: text

   signoff run signoff/rotuma_crf.toml --release -j 4 --out build/signoff_release

It ran for 6,845 s and ended:

.. code-block:: text

   PASS  lock rebuilt size structure design bench placement equiv coverage
         crossings lvs rtl grid power parasitics electrical slack corners
         macros ir gatesim drc mutants exceptions clocks constrained sdc
         routing goals
   N/A   frozen, antenna, levels, faults
   FAIL  record       19 of 20 items passed
         fail excepted_endpoints: 796, recorded as 598 (within 0.02)
   SIGNOFF FAIL rotuma_crf (not signed off): 29 passed; failed: record;
         not applicable: frozen, antenna, levels, faults
   figures: synth_cells=86218 die_area_um2=65841 core_area_um2=64283
            cell_area_um2=16596 wire_length_um=9.7233e+05 power_mw=82.3
            period_ns=0.943 setup_slack_ns=0.028034 hold_slack_ns=0.006699
            timed_endpoints=1.2645e+05 exceptions=8 excepted_endpoints=796
            max_delays_ns=10.943

The failed item is ours. ``excepted_endpoints`` is a figure of the
``exceptions`` check, which the two runs with ``--record`` left out, on the
assumption that the exceptions were unchanged. They are, but timing
``scan_en`` in ``shift`` brings 198 more endpoints under them. Mutants were
29 of 30 and 19 of 20 caught, with survivors 0 and 103 as before.

Worst paths of the release run:

.. code-block:: text

   setup/func/SS        +28.0 ps   rx_tvalid to u_ingress.skid_data[0][377]
   setup/func/TT        +139.4 ps  cpl_tready to u_ackpath.u_completion_queue.data[116]
   setup/func/FF        +195.9 ps  cpl_tready to u_ackpath.u_completion_queue.data[116]
   output_setup/func/SS +75.8 ps   u_records.relay_open to ack_in_tready
   setup/shift/SS       +3,533.4 ps scan_en to clockgate$_2923/SE
   hold/func/FF         +6.7 ps    u_ingress.beat_data[301] to the g_slice[2] macro's wd_in[173] (placement buffer)
   hold/func/TT         +24.7 ps   apb_pwdata[7] to u_apb.held_wdata[7]
   hold/func/SS         +43.7 ps   u_pbuf line_beat1[239] to queue_data[2][1]/SI
   hold/shift/FF        the same path as func, +6.7 ps
   port_skew/func       18.2 ps at SS, 13.2 ps at TT, 11.8 ps at FF (at most 47.15), 0 of 2,507 port registers over
   clock slew at TT     33.2 ps (at most 60)
   clock arrival, mean  316.4 ps at SS, 242.1 ps at TT, 203.1 ps at FF
   IR drop              2.15% (15.05 mV on VDD), at most 2.4%
   power                82.30 mW, of it 46.45 mW macros and 8.84 mW clock

Own checks on the same build
----------------------------

``make -k own-checks`` with the routed netlist, DEF, SPEF and chain list,
``make clock-report``, ``make ir-map`` (read from the release run's IR
folder) and ``make handoff-check``:

.. code-block:: text

   scan shift          SCAN SHIFT PASS 16 chains (routed netlist); a broken chain fails
   reset check         14 outputs known for 400 cycles, RTL and netlist; a missing reset fails
   SLVT share          4.75% of routed cells (at most 25%)
   clock gating        99.84% of flops gated, 3,398 of 3,398 register-level gates below a unit gate
   utilisation         47.37% routed, against 47% within one point: PASS
   power shares        full 47.210 mW, 25% load 12.957 mW (27.4%), idle 0.935 mW (2.0%): PASS
   annotated pins      112,142 of the netlist's 112,142 driver pins at every load
   SRAMs at idle       0 of 10 enabled
   clock report, SS    first 293.4, mean 312.7, latest 354.3 ps, skew 35.4 ps, port 19.1 ps: FAIL (cap 350 ps)
   clock report, FF    first 187.5, mean 200.2, latest 227.9 ps, skew 24.4 ps, port 11.7 ps
   IR map              VDD worst 15.05 mV, VSS worst 12.54 mV (2.15% and 1.79% of the 0.7 V solved)
   hand-off check      every port within 10 ps, the largest -4.58 ps at axi_bid[2]

Each negative case of the own checks failed as expected, the short
annotation among them (112 nets removed from a start record, 112 pins
short). The clock report fails on the insertion cap, which stays listed in
signoff/pending.

Test command
------------

``bash .ci/run`` in a fresh clone of commit 7232f26 with an empty HOME passed
7 of 7 steps in 676 s, beside the release run.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (04df879)
     - release 1.2 (7232f26)
   * - setup slack at SS
     - +11.3 ps
     - +28.0 ps
   * - hold slack at FF
     - +10.1 ps
     - +6.7 ps
   * - latest ``clk`` sink at SS
     - 436.0 ps
     - 354.3 ps
   * - mean ``clk`` arrival at SS
     - 373.5 ps
     - 312.7 ps
   * - clock skew at SS, FF
     - 48.6, 31.1 ps
     - 35.4, 24.4 ps
   * - standard-cell area (sign-off)
     - 16,757 um\ :sup:`2`
     - 16,596 um\ :sup:`2`
   * - routed utilisation (own check)
     - 47.62%
     - 47.37%
   * - SLVT share
     - 0.60%
     - 4.75%
   * - power (sign-off)
     - 81.179 mW
     - 82.301 mW
   * - standard-cell power at full load, idle share (own check)
     - 47.357 mW, 1.6%
     - 47.210 mW, 2.0%
   * - IR drop, worst rail
     - 1.76%
     - 2.15%
   * - wire length
     - 985,100 um
     - 972,328 um

What is still open
------------------

- Clock insertion: the latest ``clk`` sink arrives 354.3 ps after the clock
  pin at SS against 350 ps. Four structures have been built and balanced,
  the last of them a trunk on five-fold wire that met the cap on the flow's
  extraction and missed it on sign-off's (clock tree record). The block is
  therefore not signed off against all of its targets.
- The IR drop rose from 1.76% to 2.15% of the supply on VDD, against 2.4%,
  while the power rose by 1.4%. The cause was not traced.
- Hold at FF is +6.7 ps at sign-off on a macro write-data input, where the
  flow's report read +11.2 ps.
- The SRAM views are typical only, so macro paths, macro power and IR drop
  are estimates.

Next step
---------

``signoff run signoff/rotuma_crf.toml --only exceptions --record -j 8`` on
the same build ran for 4,205 s (PARTIAL, 1 passed) and wrote
``excepted_endpoints`` 796 to the figure list, with ``exceptions`` 8 and
``max_delays_ns`` 10.943 unchanged. The release run has to be repeated on
this list, about two hours, before release 1.2 can be called signed off. It
was not repeated in this record.
