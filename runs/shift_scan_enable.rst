Scan enable timed in the shift mode
===================================

In release 1.1 the ``shift`` mode held ``scan_en`` at 1 by case analysis, as
``func`` held it at 0. Its change between shift and capture, which reaches
the SE pin of every scan flop and the test enable of every clock gate, was
therefore timed in no signed-off mode. Only the layout mode bounded those
paths, at 6 ns by ``set_max_delay``, and that bound rested on reasoning.

The ``shift`` mode now holds ``scan_mode`` at 1 and leaves ``scan_en`` free.
``scan_en`` keeps the scan ports' input delay of 40% of the 10 ns shift
period, so its paths have 6 ns inside the block, and the capture paths are
timed at the shift clock as well. The layout mode keeps its 6 ns bound,
because the repair steps need it to avoid a timing tree for the 943 ps
period.

Run
---

The constraints of this change were timed on the released layout of
release 1.1 (the routed DEF, GDS and synthesized netlist of the whole run of
commit 04df879, unchanged) with the timing checks alone, on four threads:

.. code-block:: text

   signoff run signoff/rotuma_crf.toml \
     --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions \
     -j 4 --out build/signoff_shift

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1487 s
   PASS  parasitics   3 of 3 items passed, 1489 s
   PASS  corners      11 of 11 items passed, 1492 s
   PASS  slack        36 of 36 items passed, 1492 s

The checks ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` wait on
the timing audit, which times the ports one at a time at SS in each mode. It
had not ended when this record was written, 60 minutes after the four checks
above, so they have no verdict here.

The timing sessions of ``shift`` now report 25,200 more setup endpoints and
25,101 more hold endpoints at every corner, all with ``scan_en`` as their
worst start: the SE pins of 21,793 scan flops, 3,398 register gates and the
9 unit-level gates. The worst slack of the mode is unchanged, since no
``scan_en`` path is the worst one.

.. list-table::
   :header-rows: 1

   * - ``shift``
     - release 1.1 (``scan_en`` at 1)
     - this run (``scan_en`` free)
   * - setup endpoints, each corner
     - 49,343
     - 74,543
   * - hold endpoints, each corner
     - 49,135
     - 74,236
   * - setup slack SS / TT / FF (ps)
     - 1,545.5 / 1,676.5 / 1,749.7
     - 1,545.5 / 1,676.5 / 1,749.7
   * - hold slack SS / TT / FF (ps)
     - 37.0 / 19.9 / 10.1
     - 37.0 / 19.9 / 10.1
   * - worst setup from ``scan_en``, SS / TT / FF (ps)
     - not timed
     - 3,412.3 / 4,270.1 / 4,742.2
   * - worst hold from ``scan_en``, SS / TT / FF (ps)
     - not timed
     - 109.9 / 68.5 / 45.6

The endpoint counts and the worst slacks come from the runs' ``sta.tsv`` of
each ``shift`` corner. The paths from ``scan_en`` were reported again with
``report_checks -from [get_ports scan_en]`` in a session of our own on the
run's database, parasitics and the committed constraints, at SS and FF. They
agree with the run's figures.

The worst setup path from ``scan_en`` ends at a register gate's test enable,
30 buffers deep:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: clockgate$_2923 (rising clock gating-check end-point clocked by clk)
                 4000.0000 4404.2402 ^ input external delay
                   18.0389 4422.2788 ^ scan_en (in)
                   76.3376 4498.6167 ^ scan_en_root/Y (BUFx4_ASAP7_75t_R)
                    5.3606 6788.5400 ^ clockgate$_2923/SE (ICGx2_ASAP7_75t_R)
                          10200.8750   data required time
                           3412.3350   slack (MET)

That is 2,384 ps from the port to the pin at SS, 40% of the 6 ns that the
layout mode also allows. The worst hold path ends at the SE pin of
``u_order.expected[2][6]`` through three buffers, 45.6 ps at FF. The paths
from ``scan_en`` to ``apb_clk`` flops fall under the crossing bound of one
period and have 5,251.8 ps of slack at SS.

The hand-off constraints of ``shift`` at SS, written again by the hand-off
script from the new constraints on the release layout, differ from the
release's file only by the missing case analysis on ``scan_en``.

Not run
-------

- The audit checks (``sdc``, ``constrained``, ``exceptions``, ``clocks``)
  did not finish. The ``clocks`` check holds the registers on port paths near
  the mean clock arrival, and in ``shift`` every scan flop and clock gate is
  now on the path of ``scan_en``. Whether that check still passes is open.
- The layout was not built again. The ECO step reads the ``shift`` mode for
  its hold repair, so a new build will also see the ``scan_en`` hold paths
  there. They pass on the released layout with 45.6 ps at FF.
- No whole sign-off run was made on this change.
