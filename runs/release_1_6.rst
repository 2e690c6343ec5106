Release 1.6: clock insertion
============================

Release 1.6 is commit 2198d6a. Its RTL, bench, constraints and own checks are
those of release 1.5, and its flow changes the clock tree stage in two
rules. The block was laid out again from the unchanged placement, with no
ECO and no metal change, so no ECO script or patch belongs to this release.

Clock tree
----------

In release 1.5 the latest sink (367.4 ps late at SS on sign-off's
extraction) was a flop two buffer levels below a register-level gate whose
five flops lay 77 um apart. 176 of the 3,573 register-level gates had such
levels below them, and their flops set the latest arrival. The tree stage
now splits every register-level gate whose flops spread over more than
20 um into copies on the same clock net, enable and test enable (210 copies
of 192 gates), and ingress, whose tree below its gate was the deepest, has
a third region (commit 0c34f4c). The clock tree record lists the trials on
the same placement, and the design plan's changed clock section had a
fresh reading, whose findings P1 to P8 are in the review table.

Routed, on sign-off's extraction (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - SS first, mean, latest sink
     - 291.7, 315.8, 367.4 ps (ingress flop)
     - 280.9, 306.8, 353.8 ps (flop behind the acknowledgment intake gate)
   * - SS skew, port registers
     - 50.0, 24.2 ps
     - 47.6, 21.6 ps
   * - FF first, mean, latest sink
     - 191.5, 205.9, 237.8 ps
     - 189.0, 203.8, 233.1 ps
   * - FF skew, port registers
     - 30.3, 14.4 ps
     - 26.9, 13.5 ps
   * - SRAM macros, late at SS
     - record macros 333.6 ps
     - 328.6 to 347.8 ps
   * - SS model, ``max_clock_tree_path`` on ``clk`` (rise)
     - 335.9 to 355.2 ps
     - 322.9 to 342.3 ps

The latest sink is 0.5 ps under release 1.3's 354.3 ps and 3.8 ps over the
cap, which stays open (signoff/pending). The builder balances on its wire
estimates, and after routing the padded branches come out latest. The
forwarding buffer's own gate and its tree put a floor of about 347 ps under
the present trees.

Release builds
--------------

The layout of the working folder was built by ``make gds`` at commit
0c34f4c and again after a comment of the tree stage changed, with the same
routed DEF. A clean checkout of commit eb0eaa1 on an empty build folder ran
``make gds handoff THREADS=8`` (497 s): its routed DEF is the same file, and
its LEF and both Liberty models equal the committed views byte for byte.

The excepted endpoints stayed at 1,004, but setup moved by more than the
figure list allows, so a record run on the layout renewed the list first
(commit 2198d6a):

.. code-block:: text

   signoff run signoff/rotuma_crf.toml -j 8 --only size,placement,electrical,parasitics,slack,power,exceptions,constrained,routing \
     --record --out build/signoff_record16          (PARTIAL, 9 passed, 5,957 s)
   figures: synth_cells=87213 die_area_um2=65841 core_area_um2=64283 cell_area_um2=16986 wire_length_um=9.7457e+05
            power_mw=83.658 period_ns=0.943 setup_slack_ns=0.018998 hold_slack_ns=0.010663 timed_endpoints=1.284e+05
            exceptions=8 excepted_endpoints=1004 max_delays_ns=10.943

The release run was then made on the same build at commit 2198d6a:

.. code-block:: text

   signoff run signoff/rotuma_crf.toml --release -j 8 --out build/signoff_release16
   SIGNOFF PASS rotuma_crf: 30 passed; not applicable: frozen, antenna, levels, faults
   (about 6,860 s; the record check passed 20 of 20 items; figures as in the record run)

Worst paths and figures of the release run:

.. code-block:: text

   setup/func/SS         +19.0 ps    axi_bvalid to u_pbuf.resp_chain[3]
   setup/func/TT         +136.3 ps   cpl_tready to u_ackpath.u_completion_queue.data[81]
   setup/func/FF         +195.1 ps   axi_bvalid to u_pbuf.u_clock_gate_region2.u_icg/ENA
   output_setup/func/SS  +73.2 ps    u_ackpath.u_ack_queue.data[15] to ack_out_tdata[15]
   hold/func/FF          +10.7 ps    u_pbuf.u_line_buffer.line_beat0[309] to g_slice[2].u_sram.u_macro/wd_in[53]
   hold/func/TT          +22.3 ps    apb_pwdata[0] to u_apb.held_wdata[0]
   hold/func/SS          +41.2 ps
   setup/shift/SS        +3,940 ps   scan_en to clockgate$_1530/SE
   port_skew/func        21.7 ps at SS (u_ackpath.ackin_tag[60]), 15.2 ps at TT, 13.5 ps at FF (at most 47.15), 0 of 2,498 port registers over
   clock slew at TT      36.2 ps (at most 60)
   IR drop               1.71% (12 mV on VDD at a placement buffer leaf buffer), 1.86% (13 mV on VSS at a forwarding buffer leaf buffer), at most 2.4%
   power                 83.66 mW at TT on the workload run
   routing               974,570 um of wire, 0 opens, shorts or rule violations; DRC 0 violations
   rtl                   1,390 of 1,390 outputs and 2,270 of 2,270 macro inputs proved equal to the RTL, 21,923 of 21,959
                         registers' next states; 0 differences in 64 random runs of 20,000 cycles
   mutants               29 of 30 (one set aside by rule) and 19 of 20 caught

The register gate copies pass sign-off's ``rtl``, ``equiv`` and
``structure`` checks, and its ``clocks`` check counts the port registers
within 21.7 ps of the mean at SS.

Own checks
~~~~~~~~~~

``make -k own-checks`` with the routed netlist, DEF, parasitics and scan
chains, ``make clock-report`` and ``make handoff-check`` ran on the working
folder's build:

.. code-block:: text

   scan shift          SCAN SHIFT PASS 16 chains (routed netlist); a broken chain fails
   reset check         14 outputs known for 400 cycles, RTL and netlist; a missing reset fails
   SLVT share          5.57% of routed cells (at most 25%)
   clock gating        99.84% of flops gated, 3,783 of 3,783 register-level gates below one of 18 unit-level gates
   utilisation         47.97% routed, against 47% within one point: PASS
   power shares        full 47.644 mW, 25% load 13.307 mW (27.9%), idle 1.230 mW (2.6%): PASS
   annotated pins      115,342 of the netlist's 115,342 driver pins at every load
   SRAMs at idle       0 of 10 enabled
   clock report, SS    first 280.9, mean 306.8, latest 353.8 ps, skew 47.6 ps, port 21.6 ps: FAIL (cap 350 ps)
   clock report, FF    first 189.0, mean 203.8, latest 233.1 ps, skew 26.9 ps, port 13.5 ps
   hand-off check      FAIL: rx_tuser[0] setup, model 95.10 against block 79.99 ps; every other port within 4.01 ps

Each negative case of the own checks failed as expected. The SLVT share
rose from 5.17%. 210 of the new SLVT cells are the copies of the
register-level gates, and the rest was not broken down. The
hand-off check's miss is traced in the hand-off views record as far as the
model writer's arc for that port; the bound stays at 10 ps.

Test command and other checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bash .ci/run`` in a fresh clone of commit 54212e6 with an empty HOME
passed 7 of 7 steps in 922 s. The own equivalence job on the routed netlist
(``make equiv-layout`` on the routed netlist) ended without an answer after
763 s, with 11,255 registers unpaired, as on the releases before. ``make
equiv`` was not run again, since synthesis is unchanged. The pipeline model
was not run again, since neither the RTL nor the model changed.

Against release 1.5
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (0690abe)
     - release 1.6 (2198d6a)
   * - latest ``clk`` sink at SS
     - 367.4 ps (ingress flop)
     - 353.8 ps (flop behind the acknowledgment intake gate)
   * - mean ``clk`` arrival at SS
     - 315.8 ps
     - 306.8 ps
   * - clock skew at SS, FF
     - 50.0, 30.3 ps
     - 47.6, 26.9 ps
   * - setup slack at SS (sign-off)
     - +12.3 ps
     - +19.0 ps
   * - hold slack at FF (sign-off)
     - +10.2 ps
     - +10.7 ps
   * - power (sign-off, TT)
     - 83.43 mW
     - 83.66 mW
   * - IR drop, VDD and VSS
     - 1.66%, 1.73%
     - 1.71%, 1.86%
   * - wire
     - 983,836 um
     - 974,570 um
   * - clock gates
     - 3,590
     - 3,801
   * - routed utilisation
     - 47.83%
     - 47.97%
   * - hand-off check, largest difference
     - 5.17 ps
     - 15.11 ps (missed)
