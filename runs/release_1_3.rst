Release 1.3: regional unit gates, clock layers and sign-off's extraction
========================================================================

Release 1.3 is commit 3faefdb: its RTL, bench, constraints, flow, own checks
and committed views are those of that commit, and the commits after it hold
records only. Against release 1.2 the routed stages and the hand-off
parasitics are extracted as sign-off extracts them and the routed hold aim
is 10 ps again (commit 1f8e819), the constraints name the shift period
(d8071fb), clock nets that drive clock cells are routed on M5 to M7
(befb4db), the unit gates of records, the placement buffer, ingress and the
forwarding buffer have regional copies (c3de87c), the layout equivalence job
can read a routed netlist (ef6992a), the committed timing models are renewed
(b462e10) and so is the figure list (3faefdb). The RTL and the bench are
those of release 1.0, and the synthesized netlist is that of release 1.2.

The attempt at the insertion cap, its runs and its figures by stage are in
the clock tree record (section Release 1.3). The cap is missed by 4.3 ps and
stays listed in signoff/pending.

Layout before the release
-------------------------

All runs in this section were made in one checkout on one build, with six
layout threads. ``make gds`` rebuilt the layout from synthesis in 6 minutes
21 s; the renamed shift period left the synthesized netlist unchanged, and
the routed DEF equals that of run J3 of the clock tree record. The figure
list was then renewed in one run:

.. code-block:: text

   signoff run signoff/rotuma_crf.toml --only parasitics,slack,electrical,placement,routing,power,exceptions,constrained,size \
     --record -j 4 --out build/so_record          (PARTIAL, 9 passed, 5,508 s)

It wrote 13 figures: cell area 16,620 um\ :sup:`2` (16,596 before), wire
983,371 um (972,328), power 82.45 mW (82.30), setup +18.1 ps (+28.0), hold
+10.7 ps (+6.7) and 126,465 timed endpoints (126,447). Worst paths of that
run:

.. code-block:: text

   setup/func/SS   +18.1 ps   u_pbuf.u_line_buffer.queue_tail[1] to clockgate$_367 (gating check)
   setup/func/TT   +141.9 ps
   setup/func/FF   +199.8 ps
   hold/func/FF    +10.7 ps   u_pbuf.u_line_buffer.line_beat0[135] to line_beat1[187]
   hold/func/TT    +20.7 ps
   hold/func/SS    +41.2 ps
   hold/shift/FF   +10.7 ps, as func

``make views`` renewed the committed Liberty models (the abstract is
unchanged), and ``make handoff-check`` passed: every port within 10 ps, the
largest difference 7.48 ps of setup at ``axi_bid[2]``, the model the more
pessimistic. ``bash .ci/run`` in a fresh clone of commit b462e10 with an
empty HOME passed 7 of 7 steps in 815 s.

Macro paths and unit gate enables
---------------------------------

The review asked whether a macro clocked by one regional copy loses time
against registers under another. Read with the flow's timer on sign-off's
extraction of this layout:

.. list-table::
   :header-rows: 1

   * - macros
     - clocked under
     - worst setup in, SS (ps)
     - worst hold in, FF (ps)
     - launch of the worst hold
   * - placement buffer, four
     - the unit's first gate
     - +83.7 to +154.7
     - +10.8 to +19.9
     - the first gate, or ingress for g_slice[2]
   * - forwarding buffer, four
     - the unit's first gate
     - +61.9 to +134.6
     - +13.6 to +19.8
     - the same gate
   * - records, two
     - the unit's first gate
     - +109.0, +110.0
     - +20.2, +22.8
     - the same gate

The worst setup path into each placement buffer macro starts under the
unit's second copy, and that into each forwarding buffer macro under
ingress. Out of the macros, setup is met by 145 ps or more and hold by 174
ps or more. The worst enable of a unit-level gate meets setup at SS by
79.8 ps (``axi_bvalid`` to the placement buffer's first gate), and that of a
regional copy by 132.3 ps (``axi_bvalid`` to the placement buffer's second
copy).

Equivalence of the routed netlist
---------------------------------

Sign-off's ``equiv``, ``rtl`` and ``structure`` checks passed on the routed
netlist of run J2, which holds the same regional copies (the rtl check notes
that 37 of 69,063 compare points rest on 20,000 random cycles, all in the
CRC unit, as before). The own equivalence job run on the routed netlist of
this layout (``make equiv-layout EQUIV_LAYOUT_NETLIST=build/layout/6_final.v``)
first failed to read it, since the job had no LVT and SLVT flop libraries and
no fill cells; with those added (commit ef6992a) it ended without an answer
after 13 minutes:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 767 s
   diagnosis: 17576 registers have no partner

That counts as a failure, and it is listed below. The job is not part of the
flow or CI, which prove the placed netlist.

Release build of commit 3faefdb
-------------------------------

A clean checkout of commit 3faefdb, on an empty build folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release -j 4"

so that the sign-off run of ``make signoff`` was itself a release run. Once
synthesis, layout, pictures and hand-off views were built (6 minutes), the
release run was started a second time on the same build, as a run of its
own, beside the first:

.. code-block:: text

   signoff run signoff/rotuma_crf.toml --release -j 4 --out build/signoff_release

The routed DEF is the same file as that of the layout above, and the built
LEF and Liberty models are equal to the committed ones. The sign-off run of
``make signoff`` took about 5,960 s and the second run 5,775 s; ``make
signoff`` took 7,350 s in all. Both ended:

.. code-block:: text

   PASS  lock rebuilt size design structure bench equiv crossings coverage
         grid lvs placement rtl macros parasitics electrical slack corners
         power gatesim drc mutants exceptions clocks constrained sdc ir
         routing goals record
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS rotuma_crf: 30 passed; not applicable: frozen, antenna,
         levels, faults
   figures: synth_cells=86218 die_area_um2=65841 core_area_um2=64283
            cell_area_um2=16620 wire_length_um=9.8337e+05 power_mw=82.454
            period_ns=0.943 setup_slack_ns=0.018099 hold_slack_ns=0.010718
            timed_endpoints=1.2646e+05 exceptions=8 excepted_endpoints=796
            max_delays_ns=10.943

Their 103 figures are equal but for the RTL simulation's wall time (6.3
against 7.2 s). The record check passed 20 of 20 items against the figure
list renewed above. Mutants were 29 of 30 (one set aside by rule) and 19 of
20 caught. The ``rtl`` check notes that 38 of 69,063 compare points, all in
the CRC unit, rest on 20,000 random cycles.

Worst paths of the release run:

.. code-block:: text

   setup/func/SS         +18.1 ps    u_pbuf.u_line_buffer.queue_tail[1] to clockgate$_367/ENA
   setup/func/TT         +141.9 ps   axi_awready to u_pbuf.outstanding[3]
   setup/func/FF         +199.8 ps   cpl_tready to clockgate$_3370/ENA
   output_setup/func/SS  +97.3 ps    u_ingress.stage1_data[107] to scan_out[7]
   setup/shift/SS        +4,025 ps   scan_en to u_ingress.skid_data[0][200]/SE
   output_setup/shift/SS +1,533.9 ps rst_n to axi_bready
   hold/func/FF          +10.7 ps    u_pbuf.u_line_buffer.line_beat0[135] to line_beat1[187]/SI
   hold/func/TT          +20.7 ps    apb_pwdata[26] to u_apb.held_wdata[26]
   hold/func/SS          +41.2 ps    apb_pwdata[26] to u_apb.held_wdata[26]
   hold/shift/FF         the same path as func, +10.7 ps
   output_hold/func/FF   +50.6 ps    u_ackpath.u_completion_queue.data[73] to cpl_tdata[73]
   port_skew/func        21.1 ps at SS, 15.4 ps at TT, 12.8 ps at FF (at most 47.15), 0 of 2,508 port registers over
   clock slew at TT      36.6 ps (at most 60)
   clock arrival, mean   306.9 ps at SS, 237.4 ps at TT, 200.7 ps at FF
   IR drop               1.68% (11.8 mV on VDD at hold20123), 1.78% (12.5 mV on VSS at output12613), at most 2.4%
   power                 82.45 mW, of it 46.46 mW macros and 9.01 mW clock

Against release 1.2 the worst setup path is a register gate's enable in
place of an input path, and the worst hold path a scan input in place of a
macro write-data input. The IR drop fell from 2.15% to 1.78% on the worse
rail. The worst VDD node lies on a hold buffer (``hold20123``, at 84.4, 24.0
um), near the west end of a row beside a placement buffer macro, where the
worst node of release 1.2 lay on a leaf clock buffer (at 85.4, 37.0 um).
It was not traced further.

Own checks on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` then ran ``make -k own-checks`` on the routed netlist, DEF,
SPEF and chain list, ``make clock-report`` and ``make ir-map``;
``make handoff-check`` was run after it on the same build:

.. code-block:: text

   scan shift          SCAN SHIFT PASS 16 chains (routed netlist); a broken chain fails
   reset check         14 outputs known for 400 cycles, RTL and netlist; a missing reset fails
   SLVT share          4.81% of routed cells (at most 25%)
   clock gating        99.84% of flops gated, 3,398 of 3,398 register-level gates below a unit-level gate
   utilisation         47.40% routed, against 47% within one point: PASS
   power shares        full 46.740 mW, 25% load 12.921 mW (27.6%), idle 1.044 mW (2.2%): PASS
   annotated pins      112,207 of the netlist's 112,207 driver pins at every load
   SRAMs at idle       0 of 10 enabled
   clock report, SS    first 287.5, mean 306.9, latest 354.3 ps, skew 40.9 ps, port 21.1 ps: FAIL (cap 350 ps)
   clock report, FF    first 186.9, mean 200.7, latest 230.0 ps, skew 26.9 ps, port 12.8 ps
   IR map              VDD worst 11.76 mV, VSS worst 12.48 mV (1.68% and 1.78% of the 0.7 V solved)
   hand-off check      every port within 10 ps; model against block: setup -7.48 ps and hold -7.26 ps at axi_bid[2]

Each negative case of the own checks failed as expected. ``make signoff``
ended with one failed step, the clock report, on the insertion cap, which
stays listed in signoff/pending. The hand-off model reads ``axi_bid[2]``
more pessimistically than the block, as in release 1.2 (7.11 ps there).
The clock wire by layer of this layout
(``make clock-layers``) is that of run J3 in the clock tree record: the trunk
99.1% on M5 to M7, the upper levels 60.9% and the leaf nets 12.2%.

Test command
~~~~~~~~~~~~

``bash .ci/run`` in a fresh clone of commit b462e10 with an empty HOME passed
7 of 7 steps in 815 s, and in a fresh clone of commit 552bff9, which adds
records only, 7 of 7 in 653 s.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (b5dda5c)
     - release 1.3 (3faefdb)
   * - setup slack at SS (sign-off)
     - +28.4 ps
     - +18.1 ps
   * - hold slack at FF (sign-off)
     - +12.1 ps
     - +10.7 ps
   * - latest ``clk`` sink at SS
     - 354.3 ps (flow's extraction), 361.0 ps (sign-off's)
     - 354.3 ps (sign-off's)
   * - mean ``clk`` arrival at SS
     - 312.8 ps (flow's), 316.4 ps (sign-off's)
     - 306.9 ps (sign-off's)
   * - clock skew at SS, FF
     - 35.4, 24.5 ps (flow's)
     - 40.9, 26.9 ps
   * - unit-level gates
     - 11
     - 17
   * - clock buffers
     - 757
     - 1,005
   * - standard-cell area (sign-off)
     - 16,708 um\ :sup:`2`
     - 16,620 um\ :sup:`2`
   * - routed utilisation (own check)
     - 47.54%
     - 47.40%
   * - SLVT share
     - 4.69%
     - 4.81%
   * - power (sign-off), of it clock
     - 82.49, 8.84 mW
     - 82.45, 9.01 mW
   * - standard-cell power at full load, idle share (own check)
     - 47.483 mW, 2.0%
     - 46.740 mW, 2.2%
   * - IR drop, worst rail
     - 2.15%
     - 1.78%
   * - wire length
     - 975,044 um
     - 983,371 um

Setup and hold at sign-off are smaller than in release 1.2 and larger than
release 1.0's (+5.7 and +7.7 ps). The routed hold aim is 10 ps on sign-off's
extraction, where release 1.2 aimed at 16 ps on the layout tool's.


What is still open
------------------

- Clock insertion: the latest ``clk`` sink arrives 354.3 ps after the clock
  pin at SS on sign-off's extraction, against 350 ps. Five structures have
  been built and balanced (clock tree record). The block is therefore not
  signed off against all of its targets.
- The own equivalence job on the routed netlist ended without an answer, so
  the regional copies rest on sign-off's proof alone.
- Sign-off reads setup on some input paths several ps below the flow (on run
  J2, +5.3 against +11.9 ps on an ``axi_awready`` path); the flow's setup aim
  of 10 ps covers it, and the cause was not traced.
- The SRAM views are typical only, so macro paths, macro power and IR drop
  are estimates.
