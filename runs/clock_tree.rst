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

A drawn trunk
-------------

We then drew the trunk by script, as the result above proposed, and let the
tree builder work only below the unit gates (``-clk_nets``). The trial lies
in commit 56f8846 on the branch ``clock-trunk-trial``, not in the flow. The figures were read
at the tree stage on a rebuild of commit 9ef6ae2 with four layout threads,
whose stock tree reads 469.1 ps latest, 410.0 ps mean and 41.2 ps skew at SS.

.. list-table::
   :header-rows: 1

   * - try
     - structure
     - latest (ps, SS)
     - mean (ps)
     - skew (ps)
     - clk setup WNS (ps)
     - FF hold WNS (ps)
   * - stock tree
     - the flow's tree of try 3
     - 469.1
     - 410.0
     - 41.2
     - -69.0
     - 0.7
   * - 6
     - BUFx16f every 200 um from a driver at the pin to four groups of roots,
       each root free to tap any trunk net
     - 449.4
     - 352.2
     - 159.5
     - not read
     - not read
   * - 7
     - try 6 with each root tapping only a trunk driver within 60 um, 11
       drivers sized from their load
     - 477.4
     - 355.6
     - 231.3
     - -52.5
     - 2.7
   * - 8
     - try 7 with the nets behind the register gates also listed to the
       tree builder
     - 530.2
     - 330.0
     - 310.2
     - -36.0
     - 0.5

In try 6 the choice of tap priced the wire to a root at 0.1 ps/um, far too
little, so nine roots were wired straight to the first trunk net and the
chains were removed as unloaded. In try 7 the unit gates were reached at
108 to 188 ps, the forwarding buffer's gate last through three drivers.
The design area after repair was 30,969 um2 for the stock tree, 30,876 for
try 7 and 30,788 for try 8.

The trunk was not the larger part. Measured behind the trunk, the unit trees
that the tree builder draws one net at a time took these insertions from
their gate's clock pin at SS (try 7).

.. list-table::
   :header-rows: 1

   * - unit root
     - sinks
     - mean (ps)
     - latest (ps)
   * - u_records.u_clock_gate
     - 8322
     - 230.2
     - 266.1
   * - u_fbuf.u_clock_gate
     - 3531
     - 239.0
     - 275.2
   * - u_ingress.u_clock_gate
     - 3267
     - 215.6
     - 266.9
   * - u_ackpath.u_clock_gate
     - 782
     - 210.8
     - 233.5
   * - u_pbuf.u_clock_gate
     - 3945
     - 197.9
     - 229.2
   * - u_order.u_clock_gate
     - 1604
     - 145.9
     - 170.8
   * - flops on clk (buffered)
     - 30
     - 135.5
     - 145.9
   * - u_regs.u_clock_gate
     - 87
     - 128.5
     - 142.2
   * - u_ackpath.u_intake_gate
     - 25
     - 112.3
     - 127.3
   * - u_records.u_tick_gate
     - 34
     - 111.0
     - 123.3
   * - u_crc32c.u_clock_gate
     - 96
     - 104.1
     - 116.6

The largest units spend about 230 ps below their gate, so even a trunk of
120 ps brings their sinks to some 350 ps mean, and the small units need 100
to 130 ps more trunk delay than the large ones to meet them. Taps on the
trunk could not give that without padding, so no try was balanced and none
was taken through routing. Try 8 lost more, because each register gate then
got a tree of its own that nothing balanced against its neighbours.

Two parts were left undone. The trunk nets carried a rule of five times the
width, but the tree stage priced them as the estimator does for clock trunks,
and we did not confirm that it reads the wider width. A trunk that meets the
cap also needs the unit trees of the four large units brought near 150 ps,
for example with larger register gates or leaf clusters built across the
register gates of a unit.

Regional unit gates
-------------------

The unit trees are long because the large units spread over much of the
core while each has one gate at the centre of its sinks. We therefore tried a
copy of the unit gate for each region of about 80 um that a unit covers, on
the same enable, each placed at the centre of its region's sinks, with the
tree builder drawing the whole tree as before. The trial is commit cbbed09 on
the branch ``clock-regions-trial``, not in the flow, and was run at six layout
threads on the scan order of commit dbb8390.
The records unit got five gates, the forwarding buffer four, the placement
buffer three and ingress two. The tree was balanced by the builder, with a
skew of 41.6 ps at the tree stage.

.. list-table::
   :header-rows: 1

   * - tree
     - stage
     - latest (ps, SS)
     - mean (ps)
   * - one gate a unit, scan enable timed at 943 ps (commit 9ef6ae2, four
       layout threads, from the trunk tries above)
     - tree
     - 469.1
     - 410.0
   * - regional gates of 80 um, scan enable timed at 943 ps
     - tree
     - 452.3
     - 393.3
   * - regional gates of 50 um, scan enable timed at 943 ps
     - tree
     - 469.1
     - 406.9
   * - one gate a unit, scan enable at the shift period
     - routed
     - 436.5
     - 373.8
   * - regional gates of 80 um, scan enable at the shift period
     - routed
     - 498.9
     - 443.9

The latest sink of the 80 um try shows why the gain was small. Its clock
passes ten buffers before its regional gate (239 ps) and five more behind it
before the register gate (419 ps), most of them with a fanout of one or two
and loads of 2 to 10 fF. Those are the builder's balancing stages, not wire
steps, so a shorter unit tree is padded back up to the slowest branch. With
scan enable no longer repaired for setup (see the closure record) the same
structure lost 62 ps against the single gates, which we did not explain, and
it was not taken. The try is counted as one attempt at the cap: built as
designed, balanced, and recorded by stage.

Figures used for the stage budget
---------------------------------

The platform's layer RC gives M6 11.9 ohm/um and 0.176 fF/um, and M7
12.5 ohm/um and 0.147 fF/um, at the minimum width of 0.032 um. At five times
the width (0.16 um, the next entry of the width tables) the resistance is a
fifth, 2.4 and 2.5 ohm/um. The platform gives no capacitance for the wider
wire, and we took 0.25 fF/um for sizing the drivers. For comparison the
tree's M5 estimate is 19.3 ohm/um and 0.172 fF/um.

.. list-table:: Buffer delay at SS, LVT, 20 ps input slew, rising
   :header-rows: 1

   * - cell
     - 23 fF
     - 46 fF
     - 92 fF
     - 184 fF
   * - BUFx12f
     - 29.5
     - 40.0
     - 60.6
     - 101.6
   * - BUFx16f
     - 30.0
     - 38.4
     - 54.4
     - 86.2
   * - BUFx24
     - 32.4
     - 39.1
     - 51.4
     - 75.0

A step of 200 um on five-fold M7 has 500 ohm and some 50 fF, about 12 ps of
wire, and a BUFx16f driving it with the next driver's pin takes about 45 ps,
so we chose 200 um steps of BUFx16f, about 57 ps a step and three steps to the
farthest gate.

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

