Mutant check and coverage
=========================

The sign-off mutant check drew 30 mutants over all modules and 20 in control
logic from the RTL, with the default seed. The first run of the testbench
caught 24 of the 30 (bar 26) and 15 of the 20 (bar 14), so it failed. The
survivors were mostly in the record manager's timeout path, where a mutant
acts on a single record index. The testbench sent too few frames to take
every record through every outcome, and it checked a timeout only within a
wide window. We strengthened the testbench without changing the RTL or the
draw, and ran the check again.

.. code-block:: text

   signoff run signoff/rotuma_crf.toml -j 4 --only mutants --out build/signoff_mutants2
   signoff run signoff/rotuma_crf.toml -j 4 --only coverage --out build/signoff_coverage

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 24 of 30 (80%)
     - 28 of 30 (93.3%)
   * - mutants caught, control logic
     - 15 of 20 (75%)
     - 19 of 20 (95%)
   * - line coverage
     - 99.79% (955 of 957)
     - 100% (957 of 957)
   * - branch coverage
     - 98.72% (539 of 546)
     - 100% (546 of 546)
   * - twelve runs in Verilator
     - about 1.6 s
     - about 4 to 6 s

The report lines after the change:

.. code-block:: text

   all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   lines pass 100 % (at least 90), 957 of 957 covered
   branches pass 100 % (at least 90), 546 of 546 covered

The run list in ``design.json`` is unchanged (twelve runs). The new tests are
part of the ``errors`` and ``apb`` runs. Every run passes in Verilator and in
the four-state simulator.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - after
   * - 0
     - ``crf_ingress.sv:458``, stage 4 valid not cleared by the core reset
     - survives, see below
   * - 1
     - ``crf_records.sv:307``, record 214's age increment bit 0 stuck at 0
     - caught by ``errors`` (outcome sweep)
   * - 5
     - ``crf_order.sv:238``, bit 6 of the digest-error counter operand stuck at 1
     - caught by ``errors`` (``DIGEST_ERRORS`` of chain 7)
   * - 13
     - ``crf_regs.sv:66``, bit 4 of the captured write data inverted
     - survives, see below
   * - 16
     - ``crf_reset_sync.sv:18``, APB reset stuck in the scan bypass
     - caught by ``apb`` (access in ``scan_mode``)
   * - 30
     - ``crf_records.sv:324``, one record never waiting
     - caught by ``errors`` (outcome sweep)
   * - 96
     - ``crf_records.sv:324``, record 127 ages before its last response
     - caught by ``errors`` (outcome sweep)
   * - 103
     - ``crf_records.sv:324``, busy and picked left out of the waiting term
     - survives, see below
   * - 104
     - ``crf_records.sv:324``, record 4 ages while finished
     - caught by ``errors`` (stalled completions)
   * - 106
     - ``crf_records.sv:303``, record 68's corrupt flag never set
     - caught by ``errors`` (outcome sweep)
   * - 109
     - ``crf_records.sv:307``, record 239 always ages
     - caught by ``errors`` (outcome sweep)

Mutant 16 does not act in functional use. It holds the APB slave in reset
only when ``scan_mode`` is high, where the integration notes (Scan) say that
the reset synchronisers are bypassed. The ``apb`` run therefore reads and
writes registers with ``scan_mode`` high, ``scan_en`` low and both resets
released.

New tests
---------

- Outcome sweep (``errors``). There are 256 rounds of seven records, one for
  each role: acknowledged, tail, corrupt (digest, poison, early and late
  ``tlast`` in turn), write error (SLVERR and DECERR), timeout, and
  acknowledged with its write response held for six ticks. Because seven and
  256 are coprime, the round robin gives every record every role. The chains
  change roles each round and are restarted by a write of ``active``. Each
  round also discards one header on the spare chain, and every sixteenth
  round sends one header with a chain number out of range. The testbench
  checks that every record has retired with each status, and it reads every
  counter after each 64 rounds.
- Stalled completions (``errors``). The completion port stops while 256
  acknowledged or tail records become ready. It stays stopped for eight tick
  periods, and every record must then retire as good. A second pass starts
  101 records later, so that the records picked before the stall are also
  held.
- Timeout timing (``errors``). Records time out one at a time with
  ``TICK_PERIOD`` at 24, and the write response is moved through every phase
  of the tick. Each completion must come more than 3 and at most 4 tick
  periods after the last response, plus 8 cycles for the relay. All
  completions must fall on the same phase of the tick. The measured delays
  were 79 to 102 cycles.
- Stray write responses (``errors``), counted exactly in ``STRAY_RESPONSES``.
- Register bits (``apb``). Every writable bit of every register is set and
  cleared with 0xFFFFFFFF, 0, 0xAAAAAAAA and 0x55555555 (shares 0xFF, 0x100,
  0xAA, 0x55 and 0). Each byte lane is also written alone.
- APB reset under an open access (``apb``). The master holds an access phase
  through an APB reset of 12 ``apb_clk`` cycles. ``apb_pready`` must stay low
  from the fifth edge of the reset to the second edge after it. The next
  access must then read correctly.

Remaining survivors
-------------------

We found no legal input that shows mutant 0. With the mutant, stage 4 takes
its input on the first edge of a core reset instead of clearing. Stage 3 is
cleared on that edge, so stage 4 is low from the second edge on. The core
reset is a register, and a reset of the minimum length holds it high for
several cycles. The forward and placement buffers take
the same reset, and it has priority over the beat input in every pointer and
count. The only flops that load the extra beat are the line register and the
sideband store. Both are written again before they are read. The stream
ports are held low from the third edge, and the AXI4 drain does not use the
beat data.

Mutant 13 cannot be seen at the ports either. The inverted multiplexer
output toggles the data flop in every cycle that does not capture. A write
is applied exactly two cycles after the capture, so the bit has been
inverted twice and is correct when it is used. No other logic reads the
captured data. The register bit tests above pass with the mutant.

Mutant 103 also changes no output. Without the busy and picked terms, a
record ages whenever it has its responses and is not finished. A picked
record is always finished, and its flags hold until it is allocated again.
A record cut by a core reset can age while it is free, but allocation
reloads its age and timeout flag, and no output reads a free record's flags.

After the review of the frozen design
-------------------------------------

The RTL changed for the relay pacing and the epoch rule, and the sign-off
command's mutant run (``--only lock,design,bench,mutants,coverage``) gave
29 of 30 for the whole design and 18 of 20 for the control logic, with line
and branch coverage passing. Three mutants survived:

- ``crf_ingress.sv`` line 458, the core reset stuck at 0 in the clear of
  ``stage4_valid``;
- ``crf_records.sv`` line 351, ``busy_flag && !picked_flag`` stuck at 1 in
  ``waiting`` (mutant 103 again);
- ``crf_records.sv`` line 351, ``finished`` stuck at 0 in ``waiting``.

The third made acknowledged and tail records age. A case in the ``errors``
run now holds ``ack_out_tready`` and ``cpl_tready`` low for more than four
ticks with acknowledged and tail records ready, and expects every one to
complete good. On a copy of the RTL with the mutant it failed (an
acknowledged record and two tail records completed with status timeout);
on the RTL it passes.

The first clears ``stage4_valid`` one edge later in a core reset.
``stage3_valid`` is cleared on the first edge, so the stage still empties
inside the four-cycle minimum reset, and the one extra beat it passes lands
in the line register and sideband store while the buffers are held in reset.
The first beat after the reset overwrites both before they are read. A case
in the ``core_reset`` run sweeps a core reset over eight phases after a last
beat and checks that nothing from before the reset leaves; it passes with
and without the mutant. Only a reset shorter than the specification's
minimum would show it.

The second is mutant 103 above: no output reads the flags it changes.

The third was caught on a copy of the RTL with the fault in every record, but
the sign-off command plants a mutant in one generated record
(``g_record[4]``), and the stall case held only eight records, which came at
the same place of each stall, among the first ones picked before the port
stalled. The case now stalls seven frames at a time, for three turns through
the 256 records (110 stalls); since 7 is prime to 256, every record comes at
least once among the last three of a stall, and the run checks that every
record completed in it with no other outcome than good. On copies of the RTL
with the fault in record 4 alone and in record 201 alone, the ``errors`` run
failed (``record 4 completed with outcomes 10001``, and the same for 201); on
the RTL all 16 bench runs pass (``make bench``). In the whole sign-off run of
commit 69010fa the command's mutant check caught 29 of 30 over all modules
and 19 of 20 in control logic; the survivors are mutant 0 and mutant 103,
both above, and this fault is caught.

Not checked
-----------

- The gate-level runs (synthesized and final netlists, random starts) were
  not run with the new tests.
- The APB test does not check the slave while an access is held open in the
  first four edges of an APB reset, because the synchroniser lets the slave
  finish an access there.
- The master drops an access held through an APB reset on the second edge
  after the reset. The specification does not say what the slave does with
  an access phase that it never saw set up, so that case is not tested.
- The timeout timing is checked against the phase of the first timeout,
  because the clock cycle in which a ``TICK_PERIOD`` write lands cannot be
  seen at the ports.
