Release 1.2: SLVT clock cells, scan enable timed in shift
=========================================================

Release 1.2 is commit b5dda5c: its RTL, bench, constraints, flow, own checks
and committed views are those of that commit, and the commits after it hold
records only. Against release 1.1 every clock cell is SLVT (commit
7c6ae7e), the unused clock wire setting is gone (313f2f4), the routed repair
takes a second round when extraction shows a miss (cdd4f92), ``shift``
leaves ``scan_en`` free (6e7c20a), the power check compares its annotation
with the netlist's own count (83eba82), and the routed hold repair aims at
16 ps at FF in place of 10 (a70392c). The RTL and the bench are those of
release 1.0.

A clean checkout of commit b5dda5c on an empty build gave ``SIGNOFF PASS
rotuma_crf: 30 passed`` in a release run (section Release build of commit
b5dda5c). The 350 ps insertion cap is still missed, at 354.3 ps, and stays
listed in signoff/pending. The first layout of this release, that of commit
7232f26 with the 10 ps hold aim, failed its release run on one figure and
read hold at sign-off below release 1.0's; its runs are kept below as they
were made.

First layout (commit 7232f26)
-----------------------------

The routed layout of commit 7232f26 equals, in its DEF, the one built from
commit 7c6ae7e, so the changes of commits 313f2f4, cdd4f92, 6e7c20a and
83eba82 did not move the layout.

Runs on the first layout
~~~~~~~~~~~~~~~~~~~~~~~~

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

Worst paths of that release run:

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

Own checks on the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Renewing the failed figure
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rotuma_crf.toml --only exceptions --record -j 8`` on
the same build ran for 4,205 s (PARTIAL, 1 passed) and wrote
``excepted_endpoints`` 796 to the figure list (commit 08c2492), with
``exceptions`` 8 and ``max_delays_ns`` 10.943 unchanged.

Test command on the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bash .ci/run`` in a fresh clone of commit 7232f26 with an empty HOME passed
7 of 7 steps in 676 s, beside the release run.

Hold aim of 16 ps (commit a70392c)
----------------------------------

Hold at FF on the first layout was +6.7 ps at sign-off, below release 1.0's
+7.7 ps, which release 1.2 is asked to keep. The worst path ran from
``u_ingress.beat_data[301]`` to write-data input ``wd_in[173]`` of the
placement buffer's ``g_slice[2]`` macro, whose library hold check is 50 ps
and whose clock comes through an SLVT BUFx12f. The flow's report read the
same path at +11.2 ps. Sign-off's extraction reads lower early capacitance
on the data path and a later capture clock at the macro: at FF the launch
flop's clock arrived at 192.5 ps against the flow's 189.9 ps, and the macro's
clock pin at 233.2 ps against 227.9 ps. The gap between the two readings was
4.5 ps on that path, against 0.9 ps in release 1.1, for which the flow's aim
of 10 ps had been set. On the first layout's final timing the flow counted
3, 12, 34 and 757 endpoints under 12, 14, 16 and 20 ps of hold slack at FF
(2, 6, 13 and 61 of them SRAM write inputs).

Commit a70392c raises the routed repair's hold aim to 16 ps: the 4.5 ps gap
with a few picoseconds more, because the top's flat timing may read the
block's paths a little lower again. The floorplan, placement, clock tree and
route stages came out identical (the routed DEF before the repair is the
same file), and the repair now inserts 2,929 hold buffers where it inserted
1,440, for 111 um\ :sup:`2` more design area (30,789 against 30,678
um\ :sup:`2` in the flow's report). The flow's final report reads setup
+17.4 ps at SS and hold +16.0 ps at FF. ``signoff run signoff/rotuma_crf.toml
--only slack -j 8`` on that layout (1,206 s) passed 36 of 36 items, with
setup +28.4 ps and hold +12.1 ps. Commit b5dda5c renews the committed timing
models from this layout; the abstract is unchanged.

Release build of commit b5dda5c
-------------------------------

A clean checkout of commit b5dda5c, on an empty build folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release -j 4"

so that the sign-off run of ``make signoff`` was itself the release run:
synthesis, layout, pictures and hand-off views took 4 minutes 35 s, the
sign-off run 5,481 s, and the own checks, the clock report and the IR map
14 minutes, 1 hour 50 minutes in all. The routed DEF is the same file as the
one the slack run above read, and the built LEF and Liberty models are equal
to the committed ones. The sign-off run ended:

.. code-block:: text

   PASS  lock rebuilt size design structure equiv bench coverage crossings
         lvs placement grid rtl power parasitics electrical slack corners
         gatesim drc mutants macros ir exceptions clocks constrained sdc
         routing goals record
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS rotuma_crf: 30 passed; not applicable: frozen, antenna,
         levels, faults
   figures: synth_cells=86218 die_area_um2=65841 core_area_um2=64283
            cell_area_um2=16708 wire_length_um=9.7504e+05 power_mw=82.49
            period_ns=0.943 setup_slack_ns=0.028412 hold_slack_ns=0.01205
            timed_endpoints=1.2645e+05 exceptions=8 excepted_endpoints=796
            max_delays_ns=10.943

The figure list is the one renewed on the first layout (commits 6e684ad and
08c2492). Every figure of this run lies within its tolerance of it: hold
+12.05 ps against +6.70 ps recorded (within 18.9 ps), cell area 16,708
against 16,596 um\ :sup:`2`, power 82.49 against 82.30 mW, wire 975,044
against 972,328 um. The list was not renewed from this run. Mutants were 29
of 30 (one set aside by rule) and 19 of 20 caught, with survivors 0 and 103
as before (mutants record). The DRC deck ran on 141 of the die's 703
windows, as in every release.

Worst paths of the release run:

.. code-block:: text

   setup/func/SS         +28.4 ps    rx_tvalid to u_ingress.skid_data[0][377]
   setup/func/TT         +141.6 ps   cpl_tready to u_ackpath.u_completion_queue.data[116]
   setup/func/FF         +196.1 ps   axi_bvalid to u_pbuf.u_clock_gate.u_icg/ENA
   output_setup/func/SS  +64.7 ps    u_records.relay_open to ack_in_tready
   setup/shift/SS        +3,533.8 ps scan_en to clockgate$_2923/SE
   output_setup/shift/SS +1,536.0 ps rst_n to ack_in_tready
   hold/func/FF          +12.05 ps   u_ingress.beat_data[304] to the g_slice[2] macro's wd_in[176] (placement buffer)
   hold/func/TT          +29.4 ps    u_pbuf line_beat1[128] to line_beat0[131]/SI
   hold/func/SS          +47.6 ps    ack_in_tdata[57] to u_ackpath.ackin_tag[57]
   hold/shift/FF         the same path as func, +12.05 ps
   output_hold/func/FF   +57.0 ps    u_apb.apb_pslverr to apb_pslverr
   port_skew/func        18.2 ps at SS, 13.2 ps at TT, 11.8 ps at FF (at most 47.15), 0 of 2,507 port registers over
   clock slew at TT      33.2 ps (at most 60)
   clock arrival, mean   316.4 ps at SS, 242.1 ps at TT, 203.2 ps at FF
   IR drop               2.15% (15.08 mV on VDD at clkbuf_leaf_25__023977_), 1.80% on VSS, at most 2.4%
   power                 82.49 mW, of it 46.45 mW macros and 8.84 mW clock

The worst output setup path lost 11.1 ps against the first layout (+75.8 ps),
and the worst setup path gained 0.4 ps.

Release run on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``make signoff`` had ended, the release run was made once more on the
same build, as a run of its own:

.. code-block:: text

   signoff run signoff/rotuma_crf.toml --release -j 4 --out build/signoff_release

It ran for 6,009 s, for part of which the test command ran beside it, and
ended ``SIGNOFF PASS rotuma_crf: 30 passed; not applicable: frozen,
antenna, levels, faults``. Its 103 figures equal those of the first release
run but one, the RTL simulation's wall time (5.0 against 5.9 s).

Own checks on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` then ran ``make -k own-checks`` on the routed netlist, DEF,
SPEF and chain list, ``make clock-report`` and ``make ir-map`` (read from the
release run's IR folder); ``make handoff-check`` was run after it on the same
build:

.. code-block:: text

   scan shift          SCAN SHIFT PASS 16 chains (routed netlist); a broken chain fails
   reset check         14 outputs known for 400 cycles, RTL and netlist; a missing reset fails
   SLVT share          4.69% of routed cells, 5,167 of 110,262 (at most 25%)
   clock gating        99.84% of flops gated, 3,398 of 3,398 register-level gates below a unit gate
   utilisation         47.54% routed, against 47% within one point: PASS
   power shares        full 47.483 mW, 25% load 13.027 mW (27.4%), idle 0.936 mW (2.0%): PASS
   annotated pins      113,631 of the netlist's 113,631 driver pins at every load
   SRAMs at idle       0 of 10 enabled
   clock report, SS    first 293.4, mean 312.8, latest 354.3 ps, skew 35.4 ps, port 19.1 ps: FAIL (cap 350 ps)
   clock report, FF    first 187.4, mean 200.3, latest 227.9 ps, skew 24.5 ps, port 11.8 ps
   IR map              VDD worst 15.08 mV, VSS worst 12.57 mV (2.15% and 1.80% of the 0.7 V solved)
   hand-off check      every port within 10 ps; model against block: setup -4.56 ps and hold -7.11 ps at axi_bid[2]

Each negative case of the own checks failed as expected, the short
annotation among them (113 nets removed from a start record, 113 pins
short). ``make signoff`` ended with one failed step, the clock report, on
the insertion cap, which stays listed in signoff/pending. The hand-off
model's hold at ``axi_bid[2]`` reads 38.25 ps against the block's 45.36 ps,
so the model is the more pessimistic of the two; on the first layout the
largest difference was 4.58 ps.

IR drop
~~~~~~~

The worst VDD node lies at the west end of a row segment beside a placement
buffer macro (the row starts at x = 84.08 um, the node is at 85.37, 36.99
um), on the supply pin of ``clkbuf_leaf_25__023977_``, an SLVT BUFx12f leaf
clock buffer 0.8 um from the row end. A census of the routed DEF against the
``ir`` check's per-instance power list, for a window of 6 by 6 um around the
node, found 232 cells drawing 108.4 uW, 2.4 times the block's mean density;
the leaf buffer alone draws 28.4 uW, and eight SLVT register gates of 1.7 to
2.8 uW each stand within 3 um of it. The rail at a row end beside a macro is
fed from one side only. In release 1.1 the worst node lay at the same row
end, and the leaf buffers there stood about 4 um further east (a census of
that build's DEF, whose per-cell power was not compared). The rise from 1.76%
to 2.15% is therefore put down to a faster, higher-current leaf buffer
placed at that row end; it stays inside the 2.4% limit, and the layout was
not changed for it. The census used a short script that is not in the
repository.

Test command
~~~~~~~~~~~~

``bash .ci/run`` in a fresh clone of commit b5dda5c with an empty HOME passed
7 of 7 steps in 687 s, and in a fresh clone of commit 9c1849f, which adds
records only, 7 of 7 in 572 s, beside the second release run.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (04df879)
     - release 1.2 (b5dda5c)
   * - setup slack at SS
     - +11.3 ps
     - +28.4 ps
   * - hold slack at FF
     - +10.1 ps
     - +12.1 ps
   * - latest ``clk`` sink at SS
     - 436.0 ps
     - 354.3 ps
   * - mean ``clk`` arrival at SS
     - 373.5 ps
     - 312.8 ps
   * - clock skew at SS, FF
     - 48.6, 31.1 ps
     - 35.4, 24.5 ps
   * - standard-cell area (sign-off)
     - 16,757 um\ :sup:`2`
     - 16,708 um\ :sup:`2`
   * - routed utilisation (own check)
     - 47.62%
     - 47.54%
   * - SLVT share
     - 0.60%
     - 4.69%
   * - power (sign-off)
     - 81.179 mW
     - 82.490 mW
   * - standard-cell power at full load, idle share (own check)
     - 47.357 mW, 1.6%
     - 47.483 mW, 2.0%
   * - IR drop, worst rail
     - 1.76%
     - 2.15%
   * - wire length
     - 985,100 um
     - 975,044 um

What is still open
------------------

- Clock insertion: the latest ``clk`` sink arrives 354.3 ps after the clock
  pin at SS against 350 ps. Four structures have been built and balanced,
  the last of them a trunk on five-fold wire that met the cap on the flow's
  extraction and missed it on sign-off's (clock tree record). The block is
  therefore not signed off against all of its targets.
- The IR drop on VDD is 2.15% against 2.4%, up from 1.76% in release 1.1;
  the worst node is traced to a leaf clock buffer at a row end beside a
  macro (section IR drop), and no change was made for it.
- The figure list was renewed on the first layout, not on this one; every
  figure of the release run lies within its tolerance of it.
- The SRAM views are typical only, so macro paths, macro power and IR drop
  are estimates.
