Release 1.4: functional repairs
===============================

Release 1.4 is commit 1032dfd: its RTL, bench, constraints, flow, own
checks and committed views are those of that commit, and the commits after
it hold records only. Against release 1.3 it repairs seven behaviours of the
RTL that broke the interface specification, adds the bench tests that show
them, and lays the block out again from synthesis. The flow changed in one
rule, after the first release build: the regional copies of a unit gate take
no macro (commit 2c5a523). No ECO was made: the new layout is a full run, so
no ECO script or patch belongs to this release.

Repairs
-------

Each repair has a test in the top-level bench that failed on the RTL of
release 1.3 and passes on this one (two new bench runs, since sign-off
allows twelve: ``discard_stall,room,expected_race`` and
``drain_count,stale_edge,epoch_reset,epoch_race``; ``lengths`` and
``boundary`` now share a run, as do ``idle`` and ``load25``). The unit
benches hold directed tests for the same items. The causes and fixes are in
the commit messages of commits 01f7d17 (front end) and e188558 to 127a843
(placement buffer, records, register responder).

.. list-table::
   :header-rows: 1

   * - behaviour
     - test
     - release 1.3 RTL
     - this RTL
   * - a rejected header whose frame ends early held ``rx_tready`` low for
       its missing beats (pad beats made in stage 1 before the judgment)
     - ``discard_stall``: every discard reason, early ``tlast`` and
       truncation after 0, 1 and 3 beats
     - 36 of 48 cases fail (``rx_tready`` low up to 30 cycles, next frame
       forwarded up to 39 cycles after its handshake)
     - pass
   * - beats were taken into the skid buffer that could not move on while a
       buffer or the local write queue was short
     - ``room``: AW and W stalls of 6 to 600 cycles
     - 17 of 20 cases fail (worst beat 435 cycles)
     - pass, every beat within 10 cycles
   * - the drain's count was thrown off by strays and by a response before
       its AW
     - ``drain_count``: strays while two responses are owed, a response
       before its AW, owed responses across two core resets on every chain
     - 4 of 4 cases fail (the per-chain cases were added later)
     - pass
   * - an acknowledgment on the edge of the fourth tick was taken and not
       counted as stale
     - ``stale_edge``: acknowledgment moved across the fourth tick
     - 1 of 15 cases fails
     - pass
   * - an ``EXPECTED`` write was lost to a header's acceptance (compare in
       stage 2)
     - ``expected_race``: write swept against a header at four ``apb_clk``
       phases and against a share wait
     - about 50 of 240 cases fail
     - pass
   * - an ``EPOCH`` write applied in the last core cycle of the access
       ended with PSLVERR
     - ``epoch_reset``: ``rst_n`` falling in each cycle of a write
     - 2 of 280 cases fail
     - pass
   * - an ``EPOCH`` write taken as a header was accepted stranded that
       record
     - ``epoch_race``: write swept over 80 offsets against a frame
     - 4 of 160 cases fail
     - pass

The plan's changed parts had a fresh reading (findings N1 to N12 in the
review table), and the pipeline model follows the repaired front end (the
protocol model checks). The interface specification was corrected in three
statements and given the answers to fourteen questions of its readers,
among them the reset edges, the relay pacing's allocation wait and the
exceptions to the forward latency bound.

Bench, mutants and coverage
---------------------------

On the repaired RTL all twelve bench runs pass in the simulator and in
sign-off's build (``--only lock,design,bench,mutants,coverage``, PASS on
each, bench 16 of 16 items). The workload gives 65 cycles per 4 KB write,
forward latency 9 cycles and an ack relay of 5 cycles, and every run holds
the relay within 6 cycles.

The first mutant run on the repaired RTL caught 28 of 30 and 19 of 20 and
left a new survivor: bit 3 of chain 4's count of bursts not yet offered
inverted in its core reset value, so that chain 4's owed responses were
taken off from the second cycle of a core reset on. No test held a chain-4
response across a core reset. ``drain_count`` now holds three responses of
each chain 0 to 7 across two core resets; on a copy of the RTL with that
fault in chain 4 it failed (``drain: chain 4, first core reset: core left
reset 4 edges after rst_n rose with all 3 write responses of the chain
owed``), and likewise for chains 0 and 7. The second mutant run caught 29 of
30 and 19 of 20. Its two survivors are those of the mutants record, the core
reset stuck at 0 in the clear of ``stage4_valid`` and ``busy_flag &&
!picked_flag`` stuck at 1 in ``waiting``. The repaired stage 4 still loads
only from stage 3 and the pad beats, both cleared at the first edge of a
core reset, so the record's reasoning holds for the first; the second is in
logic the repairs did not touch.

Layout
------

``make gds`` rebuilt the layout from synthesis with the flow of release 1.3
in about 5 minutes (synthesis 87,201 cells, 21,956 of them registers). The
netlist changed, so the floorplan placed the pins again within their edges
and layers: 2,004 of the 2,079 signal pins moved, by 5 um at the median and
52 um at most (integration notes, views). Sign-off's ``slack`` and
``electrical`` read setup +21.3 ps and hold +11.2 ps, and the figure list was
renewed in one record run:

.. code-block:: text

   signoff run signoff/rotuma_crf.toml -j 4 --only size,placement,electrical,parasitics,slack,power,exceptions,constrained,routing \
     --record --out build/signoff_record          (PARTIAL, 9 passed, about 90 minutes)
   figures: synth_cells=87191 cell_area_um2=16893 wire_length_um=9.8449e+05 power_mw=83.351
            setup_slack_ns=0.021337 hold_slack_ns=0.011219 timed_endpoints=1.2777e+05
            exceptions=8 excepted_endpoints=1002 max_delays_ns=10.943

The excepted endpoints rose from 796 to 1,002: the eight exceptions are the
same, and the reset pins' bound now reaches the per-chain counters of the
placement buffer too. ``make views`` renewed the committed LEF and Liberty.

Clock tree
~~~~~~~~~~

On this layout the tree missed the 350 ps cap by more than in release 1.3:
the latest sink arrived at 378.1 ps at SS, against 354.3 ps. To see why,
the release 1.3 commit was built again with the same tools (its routed
clock report gave 354.3 ps again) and compared with this layout:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 netlist
     - release 1.4 netlist
   * - tree builder's report, latency
     - 331.5 to 369.7 ps, 13 levels
     - 350.1 to 390.0 ps, 14 levels
   * - clock buffers
     - 977
     - 961
   * - trunk's middle (um), reached at
     - 166.5, 102.3 after three BUFx12f
     - 188.1, 95.9 after three BUFx12f and a BUFx6f, 131 ps
   * - ingress unit gate reached at (routed, SS, late)
     - 186.4 ps through 6 buffers
     - 203.0 ps through 7 buffers
   * - routed first, mean, latest sink at SS
     - 287.5, 306.9, 354.3 ps
     - 303.2, 324.6, 378.1 ps

The builder centres its trunk 22 um further east and takes a fourth trunk
segment, which puts every branch some 17 ps later; the unit trees below
add some 7 ps more, with leaf buffers (BUFx6f) driving 13 to 17 register
gates in 47 to 54 ps. Why the builder moved its middle was not traced
further.

First release build
-------------------

A clean checkout of commit 221d5f8, on an empty build folder, ran ``make
signoff SIGNOFF_FLAGS="--release -j 4"``. Its routed DEF was the same file
as that of the layout above, and CI passed on that commit (7 of 7 steps in
821 s, fresh clone, empty HOME). The release run passed 20 checks and
failed ``rtl`` after 4,276 s:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 4276 s
         error registers: 82 of 21959 registers' next states are undecided, with differences
               elsewhere: u_crc32c.partial[0], u_crc32c.partial[10], ... and 77 more
         fail macros: 2 of 2270 macro inputs differ from the RTL: u_records.u_tag_ram.u_macro/clk,
               u_records.u_record_ram.u_macro/clk
         note: 1 registers of the final netlist have no partner: u_records.u_clock_gate_region2.u_icg

The regions of the record manager's gate are found by k-means over its
loads, macros included, and on the repaired netlist both record macros fell
into the second region, so their clock pins hung below its copy. In release
1.3 they lay in the first region by chance (review row M4). Sign-off
compares a macro's clock pin with the RTL's gate, and the copy has no
partner there. The run was stopped once the cause was known, before
``drc``, ``mutants``, ``constrained`` and the record check had run. Commit
2c5a523 keeps every macro on its unit's own gate and leaves the regions as
they were; the record macros then take their clock from a net of the
records gate's own tree 110 and 133 um away, the nearest at the arrival of
the register branches.

Two ways of keeping the macros off the copies were laid out on the repaired
netlist and judged with the clock report:

.. list-table::
   :header-rows: 1

   * - layout
     - first, mean, latest sink at SS (ps)
     - skew SS, FF (ps)
     - port registers SS (ps)
     - setup SS, hold FF (flow, ps)
   * - macros below a copy (commit 221d5f8, fails ``rtl``)
     - 303.2, 324.6, 378.1
     - 45.7, 32.7
     - 20.5
     - +22.1, +11.3
   * - macros kept on the unit's own gate, regions as before (commit 2c5a523)
     - 303.8, 324.3, 411.9
     - 77.0, 57.8
     - 25.5
     - +15.9, +10.0
   * - the unit's own gate keeps the region with most macros
     - 331.1, 357.3, 410.2
     - 51.1, 30.7
     - 26.2
     - +11.9, +10.5

The second is the release. Its latest sink is the tag macro (411.9 ps): the
nearest branch of the records gate at the register branches' arrival lies
133 um away, and the long wire to the macro's own clock buffer also slows
that branch's flops (latest flop 379.3 ps). The third took the same macros
to a nearby branch, but with the records gate heading another region the
builder balanced the whole tree about 33 ps later, so the mean, from which
every port budget counts, and setup were worse; it was not taken. Both stay
within the skew and port register limits of the clock report and miss the
cap.

Release build of commit 1032dfd
-------------------------------

A clean checkout of commit 1032dfd, on an empty build folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release -j 4"

so that the sign-off run of ``make signoff`` was itself a release run. Its
routed DEF is the same file as that of the layout of commit 2c5a523 in the
table above, and the built LEF and Liberty models are equal to the committed
ones. The sign-off run took 7,942 s and ended:

.. code-block:: text

   PASS  lock rebuilt size design structure placement equiv grid lvs bench
         coverage crossings rtl parasitics electrical slack corners macros
         power gatesim drc mutants exceptions clocks constrained sdc ir
         routing goals record
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS rotuma_crf: 30 passed; not applicable: frozen, antenna,
         levels, faults
   figures: synth_cells=87191 die_area_um2=65841 core_area_um2=64283
            cell_area_um2=16911 wire_length_um=9.8617e+05 power_mw=83.302
            period_ns=0.943 setup_slack_ns=0.016235 hold_slack_ns=0.009967
            timed_endpoints=1.2777e+05 exceptions=8 excepted_endpoints=1002
            max_delays_ns=10.943

The record check passed 20 of 20 items against the figure list renewed from
the first layout. Mutants were 29 of 30 (one set aside by rule) and 19 of
20 caught, with the two survivors named above. Worst paths and figures:

.. code-block:: text

   setup/func/SS         +16.2 ps    u_pbuf.resp_chain[0] to u_records.g_record[200].response_flag
   setup/func/TT         +132.8 ps   cpl_tready to clockgate$_3508/ENA
   setup/func/FF         +191.0 ps
   output_setup/func/SS  +55.3 ps    u_ackpath.u_ack_queue.data[31] to ack_out_tdata[31]
   hold/func/FF          +9.97 ps
   hold/func/TT          +22.4 ps
   hold/func/SS          +42.1 ps    apb_pstrb[0] to u_apb.held_wstrb[0]
   hold/shift/FF         +9.97 ps, as func
   port_skew/func        25.5 ps at SS, 18.6 ps at TT, 15.2 ps at FF (at most 47.15), 0 of 2,496 port registers over
   clock slew at TT      35.0 ps (at most 60)
   clock arrival, mean   324.4 ps at SS, 249.0 ps at TT, 209.0 ps at FF
   IR drop               1.64% (11.5 mV on VDD at rebuffer15775), 1.79% (12.5 mV on VSS at _130644_), at most 2.4%
   power                 83.30 mW, of it 46.47 mW macros and 9.59 mW clock
   routing               986,165 um of wire, 0 opens, shorts or rule violations; DRC 0 violations

Own checks
~~~~~~~~~~

``make signoff`` then ran the own checks, the clock report and the IR map on
the release build, and gave the figures below; it ended with one failed
step, the clock report on the insertion cap. The hand-off check was run on a
second build of the same commit, whose routed DEF is the same file, and so
were the own checks, with the same figures:

.. code-block:: text

   scan shift          SCAN SHIFT PASS 16 chains (routed netlist); a broken chain fails
   reset check         14 outputs known for 400 cycles, RTL and netlist; a missing reset fails
   SLVT share          4.58% of routed cells (at most 25%)
   clock gating        99.84% of flops gated, 3,573 of 3,573 register-level gates below a unit-level gate
   utilisation         47.86% routed, against 47% within one point: PASS
   power shares        full 47.393 mW, 25% load 13.063 mW (27.6%), idle 1.048 mW (2.2%): PASS
   annotated pins      114,850 of the netlist's 114,850 driver pins at every load
   SRAMs at idle       0 of 10 enabled
   clock report, SS    first 303.8, mean 324.3, latest 411.9 ps, skew 77.0 ps, port 25.5 ps: FAIL (cap 350 ps)
   clock report, FF    first 192.2, mean 209.0, latest 269.8 ps, skew 57.8 ps, port 15.2 ps
   hand-off check      every port within 10 ps; model against block: setup -4.84 ps at axi_awready

Each negative case of the own checks failed as expected.

Test command
~~~~~~~~~~~~

``bash .ci/run`` in a fresh clone of commit 1032dfd with an empty HOME passed
7 of 7 steps in 957 s (821 s on commit 221d5f8). The steps end at
placement, so the change of commit 2c5a523 does not reach them.

The pipeline model and the message models passed ``make model`` on commit
55f71aa (pipeline model 8,288,267 states in 400 s). The own equivalence job
on the routed netlist of commit 221d5f8's layout ended without an answer
after 721 s (14,734 registers unpaired), as on release 1.3.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (3faefdb)
     - release 1.4 (1032dfd)
   * - setup slack at SS (sign-off)
     - +18.1 ps
     - +16.2 ps
   * - hold slack at FF (sign-off)
     - +10.7 ps
     - +9.97 ps
   * - latest ``clk`` sink at SS, latest flop
     - 354.3 ps
     - 411.9 ps (tag macro), 379.3 ps
   * - mean ``clk`` arrival at SS
     - 306.9 ps
     - 324.3 ps
   * - clock skew at SS, FF
     - 40.9, 26.9 ps
     - 77.0, 57.8 ps
   * - synthesized cells, flops
     - 86,218, 21,800
     - 87,191, 21,956
   * - standard-cell area (sign-off)
     - 16,620 um\ :sup:`2`
     - 16,911 um\ :sup:`2`
   * - routed utilisation (own check)
     - 47.40%
     - 47.86%
   * - SLVT share
     - 4.81%
     - 4.58%
   * - power (sign-off), of it clock
     - 82.45, 9.01 mW
     - 83.30, 9.59 mW
   * - standard-cell power at full load, idle share (own check)
     - 46.740 mW, 2.2%
     - 47.393 mW, 2.2%
   * - IR drop, worst rail
     - 1.78%
     - 1.79%
   * - wire length
     - 983,371 um
     - 986,165 um

What is still open
------------------

- Clock insertion: the latest ``clk`` sink, the tag macro, arrives 411.9 ps
  after the clock pin at SS on sign-off's extraction, and the latest flop
  379.3 ps, against 350 ps. No structure was tried on the repaired netlist
  beyond the two ways of keeping the macros off the copies.
- The cause of the extra trunk level on the repaired netlist was not traced.
- The own equivalence job on the routed netlist ends without an answer, so
  the regional copies rest on sign-off's proof alone.
- The SRAM views are typical only, so macro paths, macro power and IR drop
  are estimates.
