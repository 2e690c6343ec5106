Release 1.5: corrupt verdict and clock insertion
================================================

Release 1.5 is commit 0690abe. Its RTL, bench, constraints, flow, own
checks and committed views are those of commit aaf3bd7, and the commits
between and after hold records only. Against release 1.4 it repairs one fault of the RTL,
adds the tests that show it, and changes the clock tree stage in two rules.
The block was laid out again from synthesis. No ECO was made and no metal
change was drawn, so no ECO script or patch belongs to this release.

Corrupt verdict with stage 3 empty
----------------------------------

An accepted frame that ends early by ``tlast`` is closed by pad beats made
in stage 3 of ingress, after its last beat has left stage 3. The last pad
raises the corrupt verdict, and with no beat behind the frame stage 3 is
empty at that edge. The clock gate of the order unit was enabled by a
reset copy, a register access, a stop from the records, a valid stage 3 and
a pending count, so the verdict's stop (active clear, cause 1) and its
digest-error count never reached their registers, and the next header of
the chain was accepted, written and forwarded. The corrupt verdict now
enables the gate too (commit 0f288ab).

The other units that take events from the front end were read for the same
fault. The records unit's gate takes the verdict, the two line buffers'
gates take every beat that leaves stage 4, pad beats included, and the CRC
unit's result is read only with a beat in stage 3. None needed a change.

.. list-table::
   :header-rows: 1

   * - test
     - cases
     - release 1.4 RTL
     - this RTL
   * - bench ``early_idle`` (run ``errors,early_idle``): chains 0 and 1 (a
       tail), lengths 1, 4, 17 and 64, ended after none, one or all but one
       payload beat, next header after 0 to 20 idle cycles; with 20 cycles
       ``CTRL`` and ``DIGEST_ERRORS`` read before that header
     - 60
     - fails (``CTRL`` 0x05 for 0x11, ``DISCARDED`` one short, the next
       frame forwarded and written)
     - 60 of 60 pass
   * - unit bench of the front end, "early tlast, then idle"
     - 1
     - fails (``DIGEST_ERRORS`` 1 for 2, ``CTRL`` 0x05 for 0x11, the next
       header accepted)
     - passes, 28 of 28 unit tests

The cases with no idle cycle passed before too, since the next header
fills stage 3 while the pads are made. Sign-off's function checks on
commit 0f288ab passed (bench 16 of 16 items, coverage, mutants 29 of 30 and
19 of 20 with the two survivors of release 1.4), with the same bench figures:
65 cycles a 4 KB write, forward latency 9 cycles, ack relay 5.

Clock tree
----------

In release 1.4 the latest sink was the tag macro at 411.9 ps. The flow left
the records gate on the first k-means region, which lay north, and the
macros, which may not go below a copy, took their clock from a branch of
that gate 110 and 133 um away. On the repaired netlist the tree stage then
stopped with a division by zero, since no branch of the records gate's own
tree drove flops directly. The flow now gives the unit's own gate the
region with most of its macros and takes the macros' target arrival over
the gate and its copies (commit f47aec5), as the design plan already said.

The builder's own report of the tree on this netlist read 390.4 to 423.4 ps
with the layout mode's constraints and 323.1 to 366.1 ps when the same
placed database was legalised with the functional constraints, a change of
0.2 um in total displacement. The difference lay on the chain from the pin
to the first branching, which every sink passes: BUFx4f, BUFx8, BUFx8 and
BUFx4f, reaching the branching at 184 ps on placement estimates, against
BUFx6f, BUFx12f, BUFx12f and BUFx8 at 140 ps. With BUFx12f on that chain it was reached at
144 ps, and with BUFx16f at 153 ps. Each buffer of the chain smaller than a
BUFx12f is now made one.

Routed, on sign-off's extraction (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - SS first, mean, latest sink
     - 303.8, 324.3, 411.9 ps (tag macro)
     - 291.7, 315.8, 367.4 ps (ingress flop)
   * - SS skew, port registers
     - 77.0, 25.5 ps
     - 50.0, 24.2 ps
   * - FF first, mean, latest sink
     - 192.2, 209.0, 269.8 ps
     - 191.5, 205.9, 237.8 ps
   * - FF skew, port registers
     - 57.8, 15.2 ps
     - 30.3, 14.4 ps
   * - record macros, late at SS
     - 411.9 ps, taps 110 and 133 um away
     - 333.6 ps, taps 3.2 and 9.8 um away

The latest sink is a flop of the ingress unit below a register gate of 512
flops. Its path reaches the first branching at 129 ps through five
BUFx12f, the ingress gate at 193 ps, the register gate at 310 ps and the
flop through two more buffer levels at 367.4 ps. The unit gates are reached
at 193 to 222 ps and the CRC unit's, whose tree the builder pads, at
260 ps. Some 2,800 sinks of most units lie within 15 ps of the latest,
so the cap would take some 20 ps from every slow branch at once. A leaf
cluster diameter of 40 um in place of 60 was tried on the placement
estimates, where the builder's report read 341.0 to 377.1 ps against 333.1
to 371.5 ps, with one level more, and was not taken.
The cap stays open (signoff/pending), now missed by 17.4 ps, and the figure
is above release 1.3's 354.3 ps.

The design plan's changed clock section had a fresh reading, whose findings
O1 to O5 are in the review table. O5 made the resize apply only to cells
smaller than a BUFx12f, which left this layout unchanged.

Two more ideas were laid out or probed on this netlist and gave nothing.
Trunk nets drawn at five times the minimum width (the routed build of a
copy of the flow) gave a latest sink of 365.9 ps and a mean of 317.6 ps,
against 367.4 and 315.8 ps. Sizing up, on the routed database, the clock
buffers that drive the sinks later than 345 ps, one step a round, moved
the latest sink from 367.1 to 380.0 ps after four rounds, since each larger
buffer loads the net above it (a probe on the flow's timer, not routed
again). Of the 3,874 sinks later than 350 ps, 3,529 hang directly on a
register gate and 49 lie below a buffer of fanout one, so there is little
padding to take out.

Release builds
--------------

A clean checkout of commit aaf3bd7, on an empty build folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release -j 4"

Its routed DEF is the same file as that of the layout above, and the built
LEF and Liberty models are equal to the committed ones. The release run
took 8,676 s and failed the record check alone:

.. code-block:: text

   FAIL  record       19 of 20 items passed
         fail excepted_endpoints: 1004, recorded as 1002 (within 0.02)
   SIGNOFF FAIL rotuma_crf (not signed off): 29 passed; failed: record;
         not applicable: frozen, antenna, levels, faults

The eight exceptions are those of release 1.4, and their bound now reaches
1,004 endpoints of this netlist. A record run on the layout of the working
folder, whose DEF is the same file, renewed the figure list (commit
0690abe):

.. code-block:: text

   signoff run signoff/rotuma_crf.toml -j 4 --only size,placement,electrical,parasitics,slack,power,exceptions,constrained,routing \
     --record --out build/signoff_record15          (PARTIAL, 9 passed, 6,687 s)
   figures: synth_cells=87213 cell_area_um2=16890 wire_length_um=9.8384e+05 power_mw=83.432
            setup_slack_ns=0.012252 hold_slack_ns=0.010244 timed_endpoints=1.2777e+05
            exceptions=8 excepted_endpoints=1004 max_delays_ns=10.943

The clean build was then brought to commit 0690abe, which changes no input
of any stage, and the release run was made again on it:

.. code-block:: text

   signoff run signoff/rotuma_crf.toml --release -j 8 --out build/signoff_release
   SIGNOFF PASS rotuma_crf: 30 passed; not applicable: frozen, antenna, levels, faults
   (7,149 s; the record check passed 20 of 20 items; figures as in the record run)

Worst paths and figures of the release run of commit aaf3bd7, which the
second run repeats but for the record check:

.. code-block:: text

   setup/func/SS         +12.3 ps    cpl_tready to u_ackpath.u_completion_queue.data[122]
   setup/func/TT         +126.0 ps
   setup/func/FF         +187.6 ps
   output_setup/func/SS  +54.4 ps    u_records.relay_open to ack_in_tready
   hold/func/FF          +10.2 ps    u_pbuf.u_line_buffer.line_beat0[300] to line_beat0[257]/SI
   hold/func/TT          +21.8 ps    apb_pwdata[2] to u_apb.held_wdata[2]
   hold/func/SS          +40.4 ps
   setup/shift/SS        +3,569 ps   scan_en to u_apb.apb_prdata[0]/SE
   port_skew/func        24.2 ps at SS, 17.8 ps at TT, 14.5 ps at FF (at most 47.15), 0 of 2,496 port registers over
   clock slew at TT      39.2 ps (at most 60)
   IR drop               1.66% (11.6 mV on VDD at hold21983), 1.73% (12.1 mV on VSS at output12913), at most 2.4%
   power                 83.43 mW at TT on the workload run
   routing               983,836 um of wire, 0 opens, shorts or rule violations; DRC 0 violations
   rtl                   1,390 of 1,390 outputs, 2,270 of 2,270 macro inputs and 21,956 registers' clocks equal to the RTL;
                         37 of 69,531 compare points rest on 20,000 random cycles
   mutants               29 of 30 (one set aside by rule) and 19 of 20 caught

Own checks
~~~~~~~~~~

``make signoff`` ran the own checks, the clock report and the IR map on the
clean build of commit aaf3bd7; it ended with one failed step, the clock
report on the insertion cap. The hand-off check ran on the working folder's
build of the same layout:

.. code-block:: text

   scan shift          SCAN SHIFT PASS 16 chains (routed netlist); a broken chain fails
   reset check         14 outputs known for 400 cycles, RTL and netlist; a missing reset fails
   SLVT share          5.17% of routed cells (at most 25%)
   clock gating        99.84% of flops gated, 3,573 of 3,573 register-level gates below a unit-level gate
   utilisation         47.83% routed, against 47% within one point: PASS
   power shares        full 47.726 mW, 25% load 13.161 mW (27.6%), idle 1.035 mW (2.2%): PASS
   annotated pins      114,556 of the netlist's 114,556 driver pins at every load
   SRAMs at idle       0 of 10 enabled
   clock report, SS    first 291.7, mean 315.8, latest 367.4 ps, skew 50.0 ps, port 24.2 ps: FAIL (cap 350 ps)
   clock report, FF    first 191.5, mean 205.9, latest 237.8 ps, skew 30.3 ps, port 14.4 ps
   hand-off check      every port within 10 ps; model against block: hold -5.17 ps at rx_tdata[245]

Each negative case of the own checks failed as expected. The SLVT share rose
from 4.58% because the routed repair took more SLVT logic cells on this
layout; the clock cells are as before.

Test command and other checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bash .ci/run`` in a fresh clone of commit aaf3bd7 with an empty HOME
passed 7 of 7 steps in 985 s. ``make equiv`` proved the synthesized netlist
equal to the RTL; the own equivalence job on the routed netlist ended
without an answer after 764 s, with no relation found between the
registers, as on releases 1.3 and 1.4. The pipeline model was not run
again, since the repair lies in a clock gate's enable, which the model does
not represent.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (1032dfd)
     - release 1.5 (0690abe)
   * - setup slack at SS (sign-off)
     - +16.2 ps
     - +12.3 ps
   * - hold slack at FF (sign-off)
     - +9.97 ps
     - +10.2 ps
   * - latest ``clk`` sink at SS
     - 411.9 ps (tag macro), latest flop 379.3 ps
     - 367.4 ps (ingress flop)
   * - mean ``clk`` arrival at SS
     - 324.3 ps
     - 315.8 ps
   * - clock skew at SS, FF
     - 77.0, 57.8 ps
     - 50.0, 30.3 ps
   * - synthesized cells
     - 87,191
     - 87,213
   * - power (sign-off, TT)
     - 83.30 mW
     - 83.43 mW
   * - IR drop, VDD and VSS
     - 1.64%, 1.79%
     - 1.66%, 1.73%
   * - routed utilisation
     - 47.86%
     - 47.83%
