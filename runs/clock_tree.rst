Clock tree against the 350 ps insertion cap
===========================================

The frozen design's routed layout passed sign-off, but our clock report put
the latest ``clk`` sink 407.9 ps after the clock pin at SS (mean 347.1 ps,
skew 49.9 ps), against the 350 ps cap. On the smaller outline at 47% the
stock tree at the tree stage read 446.5 ps (mean 386.8 ps, skew 45.6 ps). The
tries below were judged at the tree stage with estimated parasitics, and the
better ones again after routing. Each was read from the stage-by-stage
arrival of its latest sink, not from settings.

Where the time goes
-------------------

On the stock tree the latest sink was a forwarding-buffer macro, 461.6 ps at
the tree stage. Its path had six buffers from the pin to the unit gate
(222 ps, with steps of 120 to 140 um that cost 50 to 75 ps each), the unit
gate (41 ps), four buffer levels (140 ps) and a BUFx4f on the macro's clock
pin alone (56 ps). The tree builder balances the branches, so the units near
the pin are padded to the arrival of the farthest unit gate, and almost every
sink arrives within 50 ps of the latest.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - structure
     - latest (ps, SS)
     - skew (ps)
     - outcome
   * - 1
     - trees only on the nets below the unit gates (``-clk_nets``), gates
       enlarged
     - 542 (tree stage)
     - 276
     - each listed net got its own tree and nothing balanced them; dropped
   * - 2
     - a drawn trunk from the pin, BUFx24 every 120 um priced on M6 and M7,
       padded to four stages a branch, unit gates at their sinks' centre
     - 491 (tree stage)
     - 249
     - 58 to 61 ps a trunk stage, and the unit trees kept three levels;
       dropped
   * - 3
     - stock tree with the unit gates at their sinks' centre, ICGx8DC unit
       gates, leaf clusters of 24 within 60 um, 80 um between tree cells, and
       a BUFx12f on each macro clock pin
     - 450.4 (tree stage), 411.3 routed
     - 37.1 routed
     - kept: 35 ps better than the stock tree at the same stage; timing met
   * - 4
     - try 3 with the macros clocked 30 ps ahead, to spare hold buffers on
       their write pins
     - 414.4 routed
     - 52.4
     - more hold buffers, not fewer; dropped
   * - 5
     - try 3 with LVT register gates and no buffer smaller than BUFx8
     - 419.0 routed
     - 46.5
     - slower and more hold buffers; dropped

Tries 1 and 2 and a form of try 3 that left the nets behind the register
gates out of the tree were made on the netlist of the frozen RTL; tries 3 to
5 on the RTL before the review's last fixes. Try 3 is the flow's tree.

Result
------

Three structures built to meet the cap missed it, so the cap stays listed in
signoff/pending with the figure of the final routed layout (see the closure
record) and its cause: the trunk to the farthest unit gate, about 410 um from
the pin, takes some 200 ps in six steps, and the tree builder pads every
other branch to it. The next step would be a trunk drawn on M6 and M7 with
steps under 80 um and no padding above the farthest gate, built and balanced
by our own script, which the tries above did not reach.

Picture of the final tree
-------------------------

.. image:: ../doc/images/rotuma_crf_clock.png
   :width: 960

``make picture-clock`` draws the routed ``clk`` tree of the final layout from
its DEF (flow/picture_clock.py): the trunk from the pin at the northwest
corner to the nine unit gates in black, the levels below each unit gate in
colour, the 3,676 leaf nets that drive only registers and macros thin, and
the branches off the trunk that no unit gate heads in cyan. On the layout of
commit e5bfe44 it counted 4,381 clock nets, 18 trunk nets, 41 nets off the
trunk and four levels of clock cells below the unit gates ahead of the
leaves. The deepest path from the pin to a unit gate passes eleven nets, ten
clock cells: the long trunk runs south past the record macros to the
acknowledgment path's gate and then along the macro row to the placement and
forwarding buffers' gates, and the gates near the pin (order, registers,
APB) are reached through padding to the same arrival. That is the cause
named above, seen on the layout: the tree builder balances every unit gate
to the farthest one.

