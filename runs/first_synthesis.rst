First synthesis and the chain count
===================================

The first synthesis of the full RTL was run to count cells and to choose
``CHAIN_COUNT``, which the design plan allows from 8 to 32. The netlists were
built at the SS corner with the functional constraints, at 943 ps, from the
files listed in ``design.json`` (SHA-256 of the 19 files in that order:
``e7127a2d...2335``).

.. code-block:: text

   make synth           # CHAIN_COUNT at its RTL default of 16
   make synth-chains    # 8, 16 and 32 under build/syn_chains/
   make equiv           # netlist of 16 chains against the RTL

Counts
------

.. list-table::
   :header-rows: 1

   * - ``CHAIN_COUNT``
     - 8
     - 16
     - 32
   * - cells
     - 82,953
     - 90,606
     - 105,206
   * - flops
     - 21,797
     - 23,637
     - 27,317
   * - clock gates (unit and register level)
     - 3,572
     - 3,718
     - 4,337
   * - flops behind a clock gate
     - 99.8%
     - 99.8%
     - 99.9%
   * - SLVT share of standard cells
     - 2.3%
     - 3.6%
     - 3.6%
   * - standard-cell area (um\ :sup:`2`)
     - 12,760
     - 13,914
     - 16,236
   * - area with the ten macros (um\ :sup:`2`)
     - 26,275
     - 27,429
     - 29,751
   * - slack by the layout estimate (ps)
     - +10
     - 0
     - +3
   * - worst slack, ideal clocks, unbuffered nets (ps)
     - -315
     - -374
     - -823
   * - run time (s)
     - 26
     - 19
     - 19

Each chain context costs about 930 cells and 230 flops, against the 500 cells
that the design plan assumed. The part that does not depend on the chain count
is about 75,000 cells. The slack figure that matters at this stage is the one
from synthesis's layout estimate, which counts buffers on the wide nets. The
ideal-clock figure leaves 52 nets that drive many register pins unbuffered,
such as the one from ``u_ackpath.ackin_tag`` to all 256 records. The
synthesis log excerpt is kept with the tool notes in tools/.

A second build at 16 chains kept the ten units as modules, only to see where
the cells are. It came out 4% larger than the flat netlist (94,559 cells).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um\ :sup:`2`)
   * - ``crf_records``
     - 41,437
     - 7,177
   * - ``crf_order``
     - 15,303
     - 2,193
   * - ``crf_pbuf`` (four macros)
     - 11,818
     - 8,067
   * - ``crf_fbuf`` (four macros)
     - 10,620
     - 7,879
   * - ``crf_ingress``
     - 9,404
     - 1,521
   * - ``crf_crc32c``
     - 3,345
     - 501
   * - ``crf_ackpath``
     - 1,996
     - 364
   * - ``crf_regs``, ``crf_apb``, ``crf_reset_ctrl`` and the top
     - 636
     - 98

The record manager is almost half of the block. It holds 8,643 flops, of which
6,912 are the 256 records' own state (27 each), and the pickers and per-chain
lists around them.

Placed cells and the choice
---------------------------

A trial placement of an earlier 16-chain netlist (89,823 cells) held 114,014
instances, 27% more: 7,701 tap cells, 3,841 tie cells, 2,023 port buffers and
about 160 repair buffers. The tie cells drive the test enables of the inferred
register-level clock gates, which synthesis ties low. They will go once the
scan step connects those pins to ``scan_en``, which leaves about 23%. The clock
tree, hold repair and the ``scan_en`` tree are still to come.

.. list-table::
   :header-rows: 1

   * - ``CHAIN_COUNT``
     - synthesized
     - placed at +10 to 20%
     - placed at +23%
   * - 8
     - 82,953
     - 91,000 to 99,500
     - 102,000
   * - 16
     - 90,606
     - 99,700 to 108,700
     - 111,500
   * - 32
     - 105,206
     - 115,700 to 126,200
     - 129,400

We set ``CHAIN_COUNT`` = 8, the count in the allowed range that comes
nearest to 50,000 placed cells. Throughput does not depend on it. No count in
the range reaches 50,000: even at 8 chains the placed design will hold close to
twice the planned number, and it may pass the ceiling of 100,000 cells in the
sign-off limits. The chain count moves the total by only 9% per eight chains,
so the size has to come from the record manager and the chain contexts
themselves if the planned figure is to hold.

Equivalence
-----------

The netlists of 8, 16 and 32 chains were proved equal to the RTL, with the ten
macros compared at their pins and both clocks listed, in 29 to 49 s.

The first attempt ended without an answer. The RTL read past the end of a
three-entry array (in the stream queue), which the RTL leaves unknown, and the
proof had to match every value of it on 1,028 bits of the forwarding buffer's
read data. The read is now written as a select over the entries that exist.
An attempt that simulated 16 reset cycles first was stopped after 39 minutes
without an answer.

Constraints
-----------

The sign-off command's early run judged the constraints on the 16-chain
netlist in both modes, ``func`` and ``shift``, from a configuration that adds
the two ``[[mode]]`` entries to the project's own. All four groups that it runs
passed: lock, sdc (21 items), constrained (19) and exceptions (3). Its best
verdict is partial, since it has no parasitics and ideal clocks.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 86 s
   PASS  constrained  19 of 19 items passed, 87 s
   PASS  sdc          21 of 21 items passed, 88 s

What was not checked
--------------------

- The 8-chain netlist has not been placed, and none of these netlists has a
  clock tree, so the placed counts above are estimates.
- Slack comes from the synthesis estimate only. Hold was not timed.
- The placed netlist was not proved against the RTL, because the trial layout
  was built from an older RTL. Its proof was run
  once on the synthesized netlist to try the scan port removal and constants.
