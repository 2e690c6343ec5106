Release 1.0: the whole sign-off run and the release run
=======================================================

Release 1.0 is commit fa36e09 for the RTL, the bench, the constraints, the
flow and the own checks. Its RTL, bench, constraints and flow are those of
commit 69010fa; it adds only the own power check's comparison of annotated
driver pins (below). The commits after it hold records only. Every run below
started from a clean checkout with an empty build folder.

Whole run of commit fa36e09
---------------------------

A clean checkout of commit fa36e09, on a machine with an empty cache, ran
``make signoff SIGNOFF_FLAGS=--record`` alone (synthesis, layout, pictures,
hand-off views, the whole sign-off run, then the own checks, the clock
report, the IR map and the figure list). Synthesis and layout took about five
minutes; the sign-off run took 6,399 s. It ended:

.. code-block:: text

   PASS  lock rebuilt size design structure bench crossings equiv coverage
         mutants rtl drc gatesim grid lvs placement macros power electrical
         parasitics slack corners ir exceptions clocks constrained sdc
         routing goals
   N/A   frozen (the configuration freezes nothing), antenna (the kit has no
         antenna rules), levels (no macro is a hardened block with a gds and
         no netlist), faults (no [[fault]] is listed for this run), record
         (18 figures written to runs/signoff.csv, not compared)
   SIGNOFF PASS rotuma_crf: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: synth_cells=86218 die_area_um2=65841 core_area_um2=64283
            cell_area_um2=17845 wire_length_um=9.3772e+05 power_mw=81.686
            setup_slack_ns=0.005744 hold_slack_ns=0.007713
            timed_endpoints=1.0125e+05 exceptions=8 excepted_endpoints=598

Every figure equals the run of commit 69010fa below, and the recorded
figures in runs/signoff.csv came out unchanged. The timing audit (clocks,
sdc, constrained, exceptions) finished at 5,629 s within the doubled
time-out. Mutants: 29 of 30 caught over all modules and 19 of 20 in control
logic, with survivors 0 and 103 (runs/mutants.rst). Notes the run gave: the
SRAM paths, power and IR drop are estimates (typical-only views); the deck
ran on 141 of the die's 703 windows; 36 of 69,063 compare points of the
``rtl`` check rest on 20,000 random cycles (the CRC's partial sums);
equivalence is with scan off.

Worst paths (sign-off ``slack`` and ``clocks``; the same as the run of
69010fa):

.. code-block:: text

   setup/func/SS        +5.7 ps   axi_bvalid to u_pbuf.u_clock_gate.u_icg/ENA
   setup/func/TT, FF    +116.1 ps, +174.9 ps
   setup/shift          +1,528 ps at SS
   output_setup/func/SS +79.1 ps  u_records.relay_open to ack_in_tready
   hold, every corner   +7.7 ps   u_pbuf line_beat0[358] to line_beat1[263]
   port_skew/func/SS    18.2 ps (at most 47.15), 0 of 2,507 port registers over
   clock slew at TT     39.4 ps (at most 60)

Own checks of the same ``make signoff``:

.. code-block:: text

   scan shift          SCAN SHIFT PASS 16 chains (routed netlist); a broken chain fails
   reset check         14 outputs known for 400 cycles, RTL and netlist; a missing reset fails
   SLVT share          2.10% of routed cells (at most 25%)
   clock gating        99.84% of flops gated, 3,398 of 3,398 register-level gates below a unit gate
   utilisation         49.31% routed, against 47% within one point: FAIL
   power shares        full 47.867 mW, 25% load 12.986 mW (27.1%), idle 0.790 mW (1.7%): PASS
   annotated pins      132,636 driver pins at every load; one fewer at 25% load fails
   SRAMs at idle       0 of 10 enabled
   clock report, SS    first 352.6, mean 370.6, latest 434.8 ps, skew 51.7 ps, port 18.0 ps: FAIL (cap 350 ps)
   clock report, FF    first 208.4, mean 220.8, latest 255.7 ps, skew 28.9 ps, port 10.7 ps
   IR map              VDD worst 11.37 mV, VSS worst 12.17 mV (1.74% of the 0.7 V solved)

``make signoff`` therefore ended with two failed steps, static figures and
the clock report, both for the targets listed in signoff/pending. The IR map
of this run replaces the committed one, which came from an earlier run of
81.8 mW.

Release run of commit fa36e09
-----------------------------

Once ``make signoff`` had reached its own checks (its sign-off run had
ended), ``signoff run signoff/rotuma_crf.toml --release -j 4 --out
build/signoff_release`` was started on the same build from the same
checkout. It ran for 8,670 s, alone but for the last ten minutes of the own
checks, and ended:

.. code-block:: text

   PASS  lock rebuilt size structure design bench placement coverage equiv
         lvs rtl grid power macros electrical parasitics slack corners ir
         crossings gatesim drc mutants exceptions clocks constrained sdc
         routing goals record
   N/A   frozen (the configuration freezes nothing), antenna (the kit has no
         antenna rules), levels (no macro is a hardened block with a gds and
         no netlist), faults (no [[fault]] is listed for this run)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS rotuma_crf: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: synth_cells=86218 die_area_um2=65841 core_area_um2=64283
            cell_area_um2=17845 wire_length_um=9.3772e+05 power_mw=81.686
            period_ns=0.943 setup_slack_ns=0.005744 hold_slack_ns=0.007713
            timed_endpoints=1.0125e+05 exceptions=8 excepted_endpoints=598
            max_delays_ns=10.943

Every figure equals the whole run's, and ``record`` compared them with the
committed runs/signoff.csv (20 items). The notes are those of the whole run.
The release run judges what the sign-off command checks; the clock insertion
cap and the routed utilisation are the project's own targets, judged by the
own checks above, and they stay open in signoff/pending. The commit that
records this run and the CI figure is tagged ``v1.0``.

Earlier attempts
----------------

Whole run of commit 69010fa
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean checkout of commit 69010fa ran ``make signoff SIGNOFF_FLAGS=--record``
(synthesis, layout, pictures, hand-off views, the whole sign-off run, then the
own checks, the clock report and the IR map). Synthesis and layout took about
five minutes; the sign-off run took 7,821 s, with the release run below
sharing the machine for its last hour and a half. The layout and every view
came out byte for byte equal to those of commit e5bfe44, whose RTL and flow
are the same. The run ended:

.. code-block:: text

   PASS  lock rebuilt size structure design bench crossings equiv coverage rtl
         gatesim mutants drc lvs placement grid electrical parasitics slack
         corners power macros ir routing goals
   N/A   frozen (the configuration freezes nothing), antenna (the kit has no
         antenna rules), levels (no hardened block), faults (none listed),
         record (18 figures written, not compared)
   FAIL  clocks, sdc, constrained, exceptions
         fail pending/*: nothing fails under the pending row rotuma_crf:clocks: remove the row
   SIGNOFF FAIL rotuma_crf (not signed off): 25 passed
   figures: synth_cells=86218 die_area_um2=65841 core_area_um2=64283
            cell_area_um2=17845 wire_length_um=9.3772e+05 power_mw=81.686
            setup_slack_ns=0.005744 hold_slack_ns=0.007713
            timed_endpoints=1.0125e+05 exceptions=8 excepted_endpoints=598

The four failures are the four pending rows of the timing audit that timed
out in the run of commit e5bfe44. With every tool given twice the default
time-out (``patience``), the audit finished in this run and found nothing, so
the rows themselves failed. The next commit removes them, and a run of the
four checks alone on the same build, from a checkout of that commit, stands
for them (below). Mutants: 29 of 30 caught over all modules and 19 of 20 in
control logic (survivors 0 and 103, runs/mutants.rst); the fault that the
stall case was written for is now caught in the one record where the command
plants it.

Worst paths of the run (sign-off ``slack`` and ``clocks``):

.. code-block:: text

   setup/func/SS        +5.7 ps   axi_bvalid to u_pbuf.u_clock_gate.u_icg/ENA
   output_setup/func/SS +79.1 ps  u_records.relay_open to ack_in_tready
   hold/func/SS         +31.9 ps  u_pbuf line_beat0[358] to line_beat1[263]/SI
   hold, every corner   +7.7 ps   (figure hold_slack_ns)
   port_skew/func/SS/clk 18.2 ps (at most 47.15), 0 of 2,507 port registers over
   clock slew at TT     39.4 ps (at most 60), 0 of 21,800 pins over

An earlier whole run, of commit ee0909c, failed ``coverage``: the simulator's
coverage build of that run evaluated both sides of a null-handle guard in the
bench (``index_frame[index] != null && !index_frame[index].completed``) and
stopped the ``workload`` run on the null handle. Two later builds of the same
files did not show it, so the simulator's code for that expression is not the
same from build to build. Commit 69010fa tests every handle for null in a
statement of its own, and the run above was started again from it.

Own checks on that layout
~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make signoff`` of the same checkout (``make own-checks``, ``make
clock-report``, ``make ir-map``):

.. code-block:: text

   scan shift          16 chains shift on the routed netlist; a broken chain fails
   reset check         no unknown control output after reset; a missing reset fails
   SLVT share          2.10% of routed cells (at most 25%)
   clock gating        99.84% of flops gated, all 3,398 register-level gates below a unit gate
   utilisation         49.31% routed, against 47% within one point: FAIL
   power shares        idle 1.7%, 25% load 27.1% of full-load standard cells (47.87 mW)
   SRAMs at idle       0 of 10 enabled
   clock report, SS    first 352.6, mean 370.6, latest 434.8 ps, skew 51.7 ps: FAIL (cap 350 ps)
   clock report, FF    first 208.4, mean 220.8, latest 255.7 ps, skew 28.9 ps

Every load annotated 132,636 driver pins. An earlier ``make power`` on the
same layout, in the clean checkout of commit e5bfe44, annotated only 103,698
at full load and read 32.87 mW (shares 2.4% and 39.5%), and the check passed
it: the check does not compare the annotated pins between the loads, which
is listed as a weakness. Those figures are not used.

Release runs on that build
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rotuma_crf.toml --release -j 4 --out
build/signoff_release`` was started on the same build once the whole run had
reached its timing audit. Twenty checks passed (lock, rebuilt, size,
design, structure, bench, placement, coverage, equiv, crossings, rtl, lvs,
grid, gatesim, power, macros, electrical, parasitics, slack, corners; frozen
and antenna not applicable). About 65 minutes in, with the whole run's
routing check, its timing audit and the release run's own checks on the
machine at once, the kernel ran out of memory and killed the release run's
main process (11 GB resident); the run left no verdict. This is the second
release run lost to memory beside a whole run.

A second release run, alone but for the audit run below, was started from a
checkout of commit aa59033 on the same build (``--out
build/signoff_release2``). It had passed 27 checks (every check but routing,
goals and the record ones, frozen and antenna not applicable, clocks, sdc,
constrained and exceptions included) when it was last read. The machine was
then replaced, and its log and verdict were lost with the build folder, so it
left no verdict on record. The release run of commit fa36e09 above replaces
it.

Audit run on the commit that removes the rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rotuma_crf.toml --only clocks,sdc,constrained,exceptions
--out build/signoff_audit2``, from a checkout of commit b512771 (the rows
removed) on the build of the whole run, beside the release runs:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 5745 s
   PASS  clocks       16 of 16 items passed, 5746 s
   PASS  constrained  19 of 19 items passed, 5746 s
   PASS  sdc          21 of 21 items passed, 5747 s
   figures: timed_endpoints=1.0125e+05 exceptions=8 excepted_endpoints=598 max_delays_ns=10.943
   SIGNOFF PARTIAL rotuma_crf (not signed off): 4 passed

So every check of the whole run passes its content on this build, and the
verdict is held back only by the two open targets. No whole run was made
from the commit with the rows removed.

What is closed and what is open
-------------------------------

Closed: the whole sign-off run and the release run (SIGNOFF PASS, 29 and 30
checks), the review's functional fixes (F1 to F3) and records (F6 to F8),
setup and hold at every corner, DRC, LVS, IR drop, the die-area goal, the
port budgets, the hand-off views and their check (every port within 10 ps),
scan, reset, SLVT, gating and the power shares with equal annotation at
every load.

Open, listed in signoff/pending with their figures: the 350 ps insertion
cap (434.8 ps latest sink at SS after three tree structures,
runs/clock_tree.rst) and the routed utilisation (49.31% against 47 within
one point after three outlines; a fourth attempt with the delay cells freed
reached 48.83%, runs/closure.rst). Because those two targets miss, the block
is not signed off against all of its targets, although the sign-off command
passes it; release 1.0 is made on this routed database, as the hand-off
allows once three attempts have missed a target.
