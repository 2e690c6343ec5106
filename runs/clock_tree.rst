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

Register gates without a tree below them
----------------------------------------

The levels below each unit gate hold most of the insertion delay, and the
last of them is the root buffer that the builder puts below every register
gate, even one with six flops. In this attempt each register gate stands at
the centre of its flops and is sized by script for its load (about 0.45 fF a
flop clock pin and the M5 estimate over the half perimeter of its pins), so
that its edge stays within 52 ps and its delay within 49 ps at SS. The sizes
run from ICGx2 RVT (6.6 fF) through LVT ICGx2, x3, x4 and x5 to ICGx8DC
(32.9 fF). Two of the 3,398 register gates are over that and keep a tree.
The builder then draws only the nets from the pins through the heading
gates, one call a gate depth, from the deepest up, so that each level is
balanced with the time already built behind it. The trial is commit 55d95c4
on the branch ``clock-unit-trees-trial``, run at four layout threads from
commit ece965c, whose own run at four threads is the baseline.

Two versions failed first, and each fix followed from its paths. With every
net in one call, each net got a tree of its own and nothing balanced them
(skew 336 ps at the tree stage). With RVT sizes only, register gates that
those sizes could not carry kept trees below them (latest 483.5 ps).

.. list-table:: Own clock report at SS (first, mean, latest, skew in ps)
   :header-rows: 1

   * - tree
     - stage
     - first
     - mean
     - latest
     - skew
   * - baseline (ece965c)
     - tree
     - 390.5
     - 409.5
     - 474.5
     - 46.6
   * - register gates driving their flops (55d95c4)
     - tree
     - 395.4
     - 413.6
     - 471.4
     - 41.5
   * - baseline (ece965c)
     - routed
     - 353.4
     - 373.6
     - 436.0
     - 48.6
   * - register gates driving their flops (55d95c4)
     - routed
     - 350.8
     - 376.8
     - 428.8
     - 46.7

The latest sink at the tree stage, ``u_pbuf.cmd_free[0]``, reaches its unit
gate at 273.8 ps after seven buffers, leaves it at 312.2 ps, passes two
BUFx16f (364.6 and 416.6 ps) and an ICGx3 LVT register gate (426.2 to
467.6 ps), and arrives at 471.4 ps. The baseline's latest sink reaches its
unit gate at 259.4 ps. Below the unit gates the attempt gained what it was
built for in the large units, and lost it on the trunk:

.. list-table:: Time below the unit gate's clock pin at the tree stage, mean and latest (ps)
   :header-rows: 1

   * - unit
     - baseline
     - attempt
   * - records
     - 223.8, 254.1
     - 205.1, 223.1
   * - placement buffer
     - 196.9, 222.7
     - 179.5, 197.6
   * - forwarding buffer
     - 190.5, 215.1
     - 179.7, 195.0
   * - order
     - 155.5, 173.9
     - 140.7, 152.9
   * - ingress
     - 197.2, 223.6
     - 204.1, 223.7
   * - acknowledgment path
     - 174.8, 195.9
     - 188.7, 203.8

The builder drew the trunk to the far unit gates with longer wire steps
(47 to 77 um) and about 25 ps more delay, which we did not trace further.
Ingress (1,039 ungated flops over 158 um) and the acknowledgment path gained
nothing, because their trees are set by distance. Routed, the attempt gave
setup +9.8 ps (baseline +13.6), hold +12.3 ps (+7.2), 30,639 um\ :sup:`2`
of cells (30,757) and 590 clock buffers instead of 1,065, but 159 slew
misses in the flow's report against 97, which we did not break down. The
unit gates of the two buffer units now drive six buffers with edges of 63.5
to 64.7 ps routed, at the builder's aim. Neither sign-off nor the own checks
were run on it. The latest sink gained 7 ps and the mean lost 3, so the try
misses the cap. It is counted as the second attempt: built as designed,
balanced, and recorded by stage. It was not taken into release 1.1.

A balanced trunk drawn by script
--------------------------------

We drew the trunk by script once more, now designed for the unit trees
first. The tree builder builds only the nets behind the gates on ``clk``
(``-clk_nets``), and the register gates drive their flops without a tree of
their own, except 54 whose flops spread over more than 25 um, whose trees are
built first. Register gates more than 10 um from their flops move to their
centre, and each unit gate moves to the middle of the span of its loads. The
30 flops on ``clk`` are gathered under five BUFx4f by place. Each gate on
``clk`` and each of these buffers is a root. A spine of drivers runs along the
north edge from the pin on five-fold M6, and every root taps it through a
branch of its own on five-fold M7. Behind the bare trunk the script times each
root's sinks at SS. The root whose window of arrivals ends latest sets the
target for the middle of every window, and each other root gets BUFx2 delay
cells ahead of its pin, trimmed by their threshold or by the size of its
branch driver. The unit gates are ICGx5, whose enable setup is 35 ps under
that of ICGx8DC. The trial is commit 2f63526 on the branch
``clock-drawn-trunk-trial`` (flow/clock_trunk.tcl), and both runs below were
made from commit ece965c with four layout threads.

.. list-table::
   :header-rows: 1

   * - tree
     - stage
     - first (ps, SS)
     - mean (ps)
     - latest (ps)
     - skew (ps)
     - skew at FF (ps)
   * - flow's tree
     - tree
     - 390.5
     - 409.5
     - 474.5
     - 46.6
     - 36.4
   * - drawn trunk
     - tree
     - 334.9
     - 354.7
     - 412.2
     - 43.7
     - 56.6
   * - flow's tree
     - routed
     - 353.4
     - 373.6
     - 436.0
     - 48.6
     - 31.1
   * - drawn trunk
     - routed
     - 334.1
     - 361.1
     - 415.8
     - 50.2
     - 47.1

Routed, setup at SS met by 12.3 ps (13.6 with the flow's tree) and hold at
FF by 5.5 ps (7.2). The design area was 30,724 um\ :sup:`2` against 30,757.
The clock network has 1,027 buffers of 216.7 um\ :sup:`2` against 1,041 of
151.1 um\ :sup:`2`, among them 17 trunk drivers and 74 delay cells.

At the tree stage the latest sink lay in the forwarding buffer, on this path.

.. list-table::
   :header-rows: 1

   * - pin
     - cell
     - arrival (ps, SS late)
   * - spine's first driver
     - BUFx24
     - 12.3
   * - second spine driver, 150 um east
     - BUFx16f
     - 68.2
   * - branch driver above the unit, 152 um east
     - BUFx16f
     - 123.6
   * - unit gate, 114 um down
     - ICGx5
     - 164.6
   * - unit tree, three levels
     - BUFx8, BUFx16f, BUFx12f
     - 191.0 to 323.1
   * - register gate
     - ICGx2
     - 365.8
   * - flop
     - SDFHx1
     - 412.2

The forwarding buffer and the records unit reach their gates with no delay
cells and set the target. The small units near the pin take four to six
delay cells, and the buffers of the direct flops seven to ten. Routed, the
delay cells came out about 2 ps a cell slower than their estimate, and the
script aims each cell that much early. The trunk came out about 10 ps slower
than estimated to the far units, and the ingress tree, which spans 140 um,
about 15 ps faster, so the skew grew from 43.7 to 50.2 ps. The latest sink
is still 66 ps over the cap, because the large units' trees take 190 to
230 ps below their gates. Neither sign-off nor the own checks were run on
it, and its routed hold of +5.5 ps in the flow was reached with the routed
repair's earlier aim of 5 ps. The try is counted as the third attempt:
built as designed, balanced within the skew limit, and recorded by stage.
It was not taken into release 1.1, whose whole run had started before it
was measured.

The estimate reads a five-fold width only from a rule that names every layer.
With the width given on M6 and M7 alone it priced a 200 um net as one of
minimum width, 61.7 ps of wire behind a BUFx16f, and with the rule on all
layers 17.5 ps. ``set_wire_rc -clock`` changed neither, whatever layer it
named. With the estimator's other model and M7 the same net read 10.9 ps.
So the flow's setting meant to price clock wires as M5 at the tree stage was
not seen to change the estimate of that test net. We did not check how the
tree builder itself reads the setting, and the tree-stage figures in this
record may rest on the platform's default clock wire.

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


The committed picture is redrawn by each whole run; the one in the
repository comes from the release 1.1 layout (whole run of commit 04df879).
No picture of the balanced drawn trunk is committed. Its layout, rebuilt from
branch ``clock-drawn-trunk-trial`` (commit 2f63526) with ``make gds
picture-clock``, stopped the picture script with "0 clock nets start at the
pin clk": the trunk's script creates its nets without the clock use, so the
nets from the pin to the unit gates are marked as signal nets in the DEF and
the script, which draws only clock nets, finds none. The trial's figures
were read with that marking; whether it changed how the router or the timing
treated those nets was not checked, and it was not corrected on the branch.


Release 1.2: SLVT clock cells and a balanced drawn trunk
--------------------------------------------------------

The fourth attempt at the cap used the levers the first three left alone:
SLVT clock cells, a trunk drawn by script whose nets are clock nets, and the
trees below the unit gates built with the register-level gates' nets first.
Every run below was made with six layout threads from the netlist of release
1.1 and read with the flow's clock report at SS, at the tree stage on
placement estimates and after routing on the flow's extraction. Setup and
hold are the flow's routed report.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - latest, tree stage (ps)
     - first, mean, latest, routed (ps)
     - skew routed (ps)
     - setup SS, hold FF routed (ps)
   * - 1.1
     - the release 1.1 flow, rebuilt (layout equal to the release's)
     - 474.5
     - 353.3, 373.5, 436.0
     - 48.6
     - +13.5, +10.9
   * - S1
     - every clock cell SLVT, register-level gates SLVT ICGx2
     - 390.0
     - 293.4, 312.7, 354.3
     - 35.4
     - +17.4, +11.2
   * - S2
     - S1 with the upper tree levels five times as wide, twice spaced
     -
     - 320.2, 343.3, 389.3
     - 44.2
     - +15.7, +8.9
   * - S3
     - S1 with the upper tree levels at minimum width, twice spaced
     -
     - 294.6, 312.7, 354.0
     - 33.6
     - +16.6, +10.8
   * - T1
     - S1 with the drawn trunk at minimum width, balance aimed at the latest
       window's end
     - 467.6
     - not routed
     -
     -
   * - T2
     - the trunk five times as wide, the aim fixed at the latest bare window
       middle, trims by the branch driver's flavour
     - 338.2
     - 263.3, 290.9, 334.6
     - 46.0
     - +10.6, +10.8
   * - T3
     - T2 with no idle spine driver and a second routed repair round
     - 335.4
     - 260.2, 289.2, 334.3
     - 48.9
     - +13.1, +11.2
   * - T4
     - T3 with 25 ps of skew allowed in each root's tree instead of 50
     - 337.6
     - 268.6, 293.0, 342.9
     - 45.6
     - +14.1, +10.7

SLVT clock cells alone took 84.5 ps off the tree stage and 81.7 ps off the
routed latest sink, and left setup and hold as they were. The cap was then
missed by 4.3 ps. On the upper tree levels a five-fold rule cost 35 ps, since
the small buffers there drive a wider wire's capacitance, and double spacing
at minimum width changed nothing, so the tree keeps the platform's rule below
the roots (``-apply_ndr none``).

The drawn trunk (runs T1 to T4) takes every load of ``clk`` as a root: the
seven unit gates, the three small gates on ``clk`` and six BUFx4f that gather
the 30 ungated flops by place. The builder draws the register-level gates'
nets first and then each root's net. A spine of SLVT BUFx24 runs along the
north edge from the pin, one driver every 150 um, and each root taps it
through an SLVT BUFx16f of its own above it. Once drawn, each root's sinks
are timed at SS, and BUFx2 delay cells between a root's branch and its pin,
trimmed by flavour, bring every root's window middle to the latest bare
middle.

The drawn trunk at minimum width priced each 150 um spine step at 114 ps, and
the balance, aimed at the end of the latest window, chased its own aim up by
22 ps in three rounds. With the rule of five-fold width the same step read
56 ps at the tree stage and 52 ps routed, so the estimate reads the rule. With
the aim fixed before any padding the balance converged in six rounds. On the
flow's extraction T3 met the cap: the latest routed sink arrived at 334.3 ps,
with skew 48.9 ps at SS and 44.4 ps at FF (31.1 ps in release 1.1). A tighter skew in each root's tree (T4) did not narrow the windows and
lost 8.6 ps.

In T3 the first routed repair round left setup at -29.8 ps. Its slew repair
had put three slow buffers on a long net from the placement buffer to the
record flags, which the estimate before routing had passed. The flow now
gives a miss that extraction shows one more round of setup and hold repair on
the extracted wires, which brought setup to +13.1 ps.

The flow had priced clock wires with ``set_wire_rc -clock -layer M5``. With
that line, without it, and with M2 or M7 named, the tree stage of T3 gave the
same arrivals at a trunk pin, a unit gate and a flop, and the databases of T3
at the tree stage and of S1 after routing were the same without the line, so
the setting is no longer in the flow.

Sign-off's view of the drawn trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only clocks,slack,electrical`` on T3 passed ``electrical``
and failed ``slack``:

.. code-block:: text

   fail hold/func/FF: -0.015961 ns (at least 0), u_ingress.beat_data[72]$_DFFE_PP_/QN
        to u_pbuf.u_line_buffer.g_slice[0].u_sram.u_macro/wd_in[200]; 76 of 49132 endpoints miss

On this path the flow's extraction put the placement buffer's branch driver
at 32.0 ps and sign-off's at 52.8 ps at FF. Sign-off's parasitics give the
branch net 1,914 ohm, 1,584 of it on one M7 segment of about 125 um, which is
12.7 ohm/um, the minimum width's resistance. The flow's extraction gives the
whole net 615 ohm. Our clock report read with sign-off's SS parasitics put
the latest sink at 378.3 ps and the skew at 82.6 ps. Sign-off's extraction
thus does not see the five-fold width, and the drawn trunk's gain rests on
it, so the drawn trunk is not in the flow. A trunk at minimum width needs a
driver every 50 to 75 um, which is what the tree builder's trunk has. A third
builder call that drew the trunk to the roots of T3 (B1) read 451.3 ps at the
tree stage and was not routed. The ``clocks`` check of the T3 run was stopped
unfinished once the choice was made.

Release 1.2 therefore keeps S1, the release 1.1 tree with SLVT cells, and the
cap stays listed at 354.3 ps.

Time below each unit gate at SS, routed (S1, the release layout), from the
gate's clock pin to its sinks; the release 1.1 figures were read at the tree
stage:

.. list-table::
   :header-rows: 1

   * - unit gate
     - sinks
     - gate's clock pin, late (ps)
     - below the pin, mean and latest (ps)
     - latest sink (ps)
     - release 1.1 below the pin, mean and latest (ps)
   * - records
     - 8,322
     - 175.6
     - 148.0, 177.0
     - 352.6
     - 223.8, 254.1
   * - placement buffer
     - 3,945
     - 181.3
     - 143.8, 172.8
     - 354.1
     - 196.9, 222.7
   * - forwarding buffer
     - 3,531
     - 181.4
     - 137.7, 163.5
     - 345.0
     - 190.5, 215.1
   * - ingress
     - 3,267
     - 179.5
     - 151.5, 174.8
     - 354.3
     - 197.2, 223.6
   * - order
     - 1,604
     - 218.3
     - 106.3, 122.9
     - 341.1
     - 155.5, 173.9
   * - acknowledgment path
     - 782
     - 192.8
     - 131.1, 153.2
     - 346.0
     - 174.8, 195.9
   * - register bus, CRC, tick, intake
     - 25 to 96
     - 244.7 to 267.3
     - 68.3 to 80.3
     - 336.5 to 352.4
     -

SLVT took 45 to 75 ps out of the large units' trees. The builder balances
the sinks, so the latest sinks of records, the placement buffer and ingress
lie within 2 ps of each other, and no single unit's tree sets the cap.
Regional copies of the large units' gates were not built in this attempt.

The drawn trunk's nets were clock nets (``USE CLOCK`` in the DEF) and the
clock picture drew them. Its scripts, like the three trials of release 1.1,
were made on branches that are not part of this repository, so the commits
that the sections above name cannot be checked out from it. The clock picture
in the repository is that of the release 1.2 layout.


Release 1.3: sign-off's extraction, clock layers and regional unit gates
------------------------------------------------------------------------

The fifth attempt at the cap used the two levers that release 1.2 left
alone, the layers that the clock is routed on and regional copies of the
large units' gates, and first made the flow read routed clock paths as
sign-off does. Every run below was made with six layout threads from the
synthesized netlist of release 1.2, which the renamed shift period in the
constraints left unchanged. The tree stage is read on placement estimates,
and every routed figure on sign-off's extraction, with the flow's clock
report at SS. Setup and hold are the flow's routed report.

Two extractions
~~~~~~~~~~~~~~~

Sign-off logs its extraction in its run folder. It reads the routed DEF into
OpenROAD, sets the via resistances of the platform's layer RC on the cut
layers (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7), and
runs OpenROAD's extractor with the platform's rules file and one process
corner. The one SPEF serves SS, FF and TT, and couplings under 0.1 fF are
grounded. The flow extracted in the layout tool, with its own extractor, on
the same rules file and the same via resistances. We found these differences
on the release 1.2 layout:

.. list-table::
   :header-rows: 1

   * - figure
     - layout tool's extraction
     - sign-off's extraction
   * - capacitance of all nets (pF)
     - 176.3
     - 161.9
   * - of it coupling (pF)
     - 54.1
     - 85.1
   * - capacitance of the median net, against the layout tool's
     - 1
     - 0.88
   * - resistance of all nets (Mohm)
     - 39.34
     - 40.01
   * - latest ``clk`` sink at SS (ps)
     - 354.3
     - 361.0
   * - worst hold at FF, flow's timer (ps)
     - +16.0
     - +12.05

The layout tool offers older engines of its extractor, and none of them gave
sign-off's figures (173.2 pF in all). OpenROAD's extractor run by the flow on
the same DEF, with the via resistances taken from the platform's layer RC,
gave a SPEF equal to sign-off's but for its date line. On that SPEF the
flow's timer read the worst hold path (a placement buffer macro's
write-data input) at +12.05 ps, which is sign-off's figure. Why sign-off read
the five-fold trunk of release 1.2 at the minimum width's resistance was not
examined again.

The routed stages and the hand-off therefore extract with OpenROAD
(flow/extract.tcl), and the routed hold aim went back from 16 to 10 ps: the
remaining gap on the worst hold path is nil, and the aim keeps room for the
top's flat timing. On a regional-gate layout (run J2 below) sign-off read
hold at +10.5 ps, equal to the flow, and setup at +5.3 ps against the flow's
+11.9 ps, on an input path from ``axi_awready`` whose capture flop is clocked
51 ps before the register at the mean. The flow's setup aim of 10 ps stays.

Clock wire by layer
~~~~~~~~~~~~~~~~~~~

``make clock-layers`` sums the routed ``clk`` wire of a DEF by layer and
role (flow/clock_layers.py): the trunk from the pin to the unit-level gates,
the upper levels (every other net that drives a clock cell) and the leaf nets.
On the release 1.2 layout, in um:

.. list-table::
   :header-rows: 1

   * - role
     - nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - on M5 to M7
   * - trunk
     - 18
     - 1
     - 2
     - 21
     - 65
     - 523
     - 337
     - 97.5%
   * - upper levels
     - 435
     - 258
     - 1,993
     - 2,667
     - 2,254
     - 3,933
     - 3,041
     - 65.2%
   * - leaf nets
     - 3,691
     - 6,892
     - 14,273
     - 4,645
     - 1,286
     - 1,014
     - 1,366
     - 12.4%

The trunk was already on the upper layers. A third of the upper levels'
wire lay on M2 to M4, whose resistance is 20 to 46 ohm/um against 12 to 19
on M5 to M7. The router's clock layer range (``set_routing_layers -clock``)
holds to M5 to M7 the clock nets that reach no register or macro clock pin,
and leaves the leaf nets free.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - change
     - latest, tree stage (ps)
     - first, mean, latest, routed (ps)
     - skew SS, FF (ps)
     - setup SS, hold FF (ps)
   * - R0
     - the release 1.2 flow, routed stages on sign-off's extraction, hold
       aim 10 ps
     - 390.0
     - 298.0, 316.4, 361.0
     - 37.0, 25.6
     - +24.1, +11.2
   * - J1a
     - R0 with the clock layer range M5 to M7 in the tree stage and routing
     - 402.6
     - 330.2, 345.8, 389.0
     - 32.6, 26.4
     - +4.2, +10.6
   * - J1b
     - R0 with the range in routing only
     - 390.0
     - 301.0, 317.1, 358.7
     - 31.9, 23.6
     - +21.9, +10.9
   * - J2
     - R0 with regional gates: records four regions, placement buffer,
       ingress and forwarding buffer two
     - 388.5
     - 289.9, 309.4, 357.3
     - 41.2, 28.5
     - +11.9, +10.5
   * - J2b
     - J2 with ingress in three regions and acknowledgment path and order in
       two
     - 388.6
     - 284.3, 307.5, 363.6
     - 53.9, 31.5
     - +16.8, +10.4
   * - J3
     - J2 with the range in routing only (the release)
     - 388.5
     - 287.5, 306.9, 354.3
     - 40.9, 26.9
     - +18.0, +10.7
   * - J4
     - J2 with 130 um between tree cells in place of 80
     - 425.0
     - 310.4, 329.4, 377.9
     - 39.6, 30.7
     - +27.6, +11.5
   * - J5
     - J3 with 60 um between tree cells
     - 419.3
     - 314.9, 342.1, 397.4
     - 52.4, 35.7
     - +17.1, +11.1
   * - J6
     - J3 with a skew limit of 70 ps in the tree builder in place of 50
     - 388.6
     - 288.0, 306.6, 355.8
     - 40.8, 28.7
     - +23.9, +11.1

On sign-off's extraction the release 1.2 tree reads 361.0 ps. The clock
layer range alone (J1b) took 2.3 ps off the latest sink, the regional gates
alone (J2) 3.7 ps, and both together (J3) 6.7 ps, to 354.3 ps. Given to the
tree builder as well (J1a), the range made a tree 12.6 ps later at the tree
stage and 28 ps later routed, so the builder keeps the signal range. With the
range in routing the upper levels' wire on M5 to M7 rose from 56.5 to 60.9%
and the trunk's from 98.8 to 99.1%. At global route every layer ended with
no overflow, with M6 the fullest at 22.0% (21.7% in R0).

More regions (J2b) gave more skew and a port register 30.8 ps from the mean,
over the limit, and a later latest sink. Steps of 130 and of 60 um (J4, J5)
both lost, so the 80 um of release 1.1 stays. A skew limit of 70 ps (J6) left
the latest sink within 1.5 ps: the builder reported nothing to gain from
skew on purpose, and balanced as before.

How the regional gates balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first regional attempt (release 1.1) lost because the builder padded the
shorter unit trees back up to the slowest branch. This one does not stop the
builder from balancing: the builder still brings every sink of ``clk`` to the
latest within its own 50 ps. The copies are limited to the four units whose
branches were slowest, so that the slowest branches become shorter and the
target falls with them. In J3 every unit-level gate's latest sink lies
between 329.6 and 354.3 ps (routed, SS, late):

.. list-table::
   :header-rows: 1

   * - gate
     - sinks
     - clock pin, late (ps)
     - mean, latest sink (ps)
   * - ingress
     - 1,561
     - 186.4
     - 335.1, 354.3
   * - order
     - 1,604
     - 219.8
     - 337.7, 353.4
   * - CRC
     - 96
     - 272.4
     - 345.3, 353.4
   * - records, region 4
     - 1,454
     - 215.7
     - 328.9, 352.7
   * - acknowledgment intake
     - 25
     - 267.8
     - 341.6, 352.5
   * - records, region 2
     - 2,818
     - 214.8
     - 338.8, 351.4
   * - forwarding buffer
     - 1,904
     - 200.3
     - 325.8, 350.9
   * - records, region 3
     - 2,228
     - 206.1
     - 332.3, 349.8
   * - acknowledgment path
     - 782
     - 175.6
     - 330.4, 348.4
   * - records
     - 1,822
     - 219.2
     - 332.8, 348.2
   * - placement buffer
     - 1,372
     - 209.2
     - 331.3, 346.9
   * - placement buffer, region 2
     - 2,573
     - 206.4
     - 333.7, 346.8
   * - record tick
     - 34
     - 248.1
     - 334.1, 344.8
   * - register bus
     - 87
     - 248.2
     - 339.2, 343.7
   * - ingress, region 2
     - 1,706
     - 206.3
     - 327.0, 342.9
   * - forwarding buffer, region 2
     - 1,627
     - 204.2
     - 327.4, 335.0
   * - 30 flops on ``clk``
     - 30
     - 
     - 319.7, 329.6

The latest sink, ``u_ingress.beat_data[64]``, has this path (routed, SS, late):

.. list-table::
   :header-rows: 1

   * - cell
     - place (um)
     - arrival at its input, output (ps)
   * - BUFx6f at the pin
     - 6.9, 180.1
     - 5.1, 25.9
   * - BUFx12f, BUFx12f, BUFx12f, 80 um steps
     - to 166.5, 102.3
     - 32.4 to 113.9
   * - BUFx16f, back west
     - 108.5, 119.9
     - 123.1, 150.0
   * - BUFx8
     - 119.7, 126.1
     - 153.3, 183.6
   * - ingress unit gate, ICGx8DC
     - 129.3, 129.1
     - 186.4, 214.2
   * - BUFx12f, BUFx6f, BUFx4f
     - 122.5 to 101.1, 125.6 to 123.9
     - 218.1 to 312.9
   * - register gate, ICGx2
     - 103.6, 127.7
     - 314.0, 331.7
   * - BUFx4f to the flop
     - 104.0, 127.4
     - 331.8, 353.2

The builder's trunk takes every branch through the middle of the core,
reached at 114 ps, and then back out to the gates. The ingress gate, 173 um
from the pin, is thus reached at 186 ps. Below it the BUFx6f and BUFx4f stand
within 3 um of each other and take 29 and 35 ps, which is the builder's
balance. The cap asks some 5 ps more from every slow branch at once.

Sign-off's ``equiv``, ``rtl`` and ``structure`` checks passed on the
regional copies (run J2), and so did ``electrical``, ``parasitics`` and
``slack``. The own static figures count 17 unit-level gates, the copies
among them, and all 3,398 register-level gates below one.

Result
~~~~~~

The attempt is counted as the fifth: built as designed, balanced, judged at
the tree stage, at global route and on sign-off's extraction, and routed. It
lowers the latest sink from 361.0 to 354.3 ps on sign-off's extraction and
misses the cap by 4.3 ps. J3 goes into release 1.3, and the cap stays listed
with this figure and cause.

Release 1.6: copies of spread register gates
--------------------------------------------

In release 1.5 the latest sink (367.4 ps) was a flop two BUFx4f levels below
a register-level gate, ``clockgate$_829``, whose five flops lay 77 um apart.
The gate's output left at 309.9 ps and its flops were reached at 367.0 to
367.4 ps, 57 ps later. In that routed tree 176 of the 3,573
register-level gates had buffer levels below them. On the placed layout
their flops spread over a half-perimeter of 14 to 67 um (one level, 145
gates) and 62 to 139 um (two levels, 31 gates), while the gates without a
level below them spread over at most 36 um, 90% of them within 10 um. The
flops below these gates held the latest sink, and the builder's balance
brought the rest of the tree close to it.

The tree stage now splits every register-level gate whose flops span more
than 20 um into the fewest k-means groups that each stay within it, gives
each further group a copy of the gate on the same clock, enable and test
enable, and places every gate at the centre of its flops (commit 0c34f4c).
On the release 1.5 placement 192 gates get 210 copies. Ingress, whose tree
below its gate was still the deepest, gets a third region.

All runs below start from the same placed database. Figures are our clock
report on sign-off's extraction, at the routed stage (before the routed
repair) and after it, late at SS:

.. list-table::
   :header-rows: 1

   * - run
     - routed stage
     - after the repair
   * - release 1.5 (ingress in two regions)
     - 377.8 ps
     - 367.4 ps
   * - ingress in three regions
     - 358.9 ps
     - not run
   * - register gate copies
     - 364.1 ps
     - 364.2 ps
   * - both (release 1.6)
     - 353.7 ps
     - 353.8 ps, mean 306.8, skew 47.6
   * - both, records in five regions
     - 378.5 ps
     - not run
   * - both, records five and placement buffer three regions
     - 357.7 ps
     - not run
   * - both, a span of 12 um
     - 355.9 ps
     - not run
   * - both, leaf clusters of 32
     - 367.0 ps
     - not run
   * - both, a slew aim of 85 ps at SS
     - 356.7 ps
     - 356.9 ps
   * - both, the builder without timing
     - 402.4 ps
     - not run
   * - both, skew limits of 30 or 63 ps
     - 353.7 ps
     - 353.8 ps (30 ps)

The builder's own report at the tree stage reads the release 1.6 tree at
339.9 to 371.1 ps:

.. code-block:: text

   [INFO CTS-0901]  Latency 339.9 - 371.1 ps, skew 31.1 ps, largest slew at a register 56.9 ps, wire 43490 um
   [INFO CTS-0995] The tree is deep. Paths lose less if cells that lie far apart are joined in twos to fours, so it is built that way.

Routed, each sink arrives at 85 to 93% of its placement estimate at the tree
stage, and padded branches, whose buffers stand within a few microns of each
other, lie at the high end. The latest sinks (353.8 ps) are flops behind the
acknowledgment intake gate, whose branch carries six padding buffers, and
flops of the third records region. Two more ideas were tried and not kept.

- Buffer chains from the shared chain straight to each unit-level gate, each
  gate taking the tap and chain length that brings its latest flop to a
  common target. The choice of taps did not settle: each round changed the
  loads of the shared chain and moved every gate's arrival, and after six
  rounds the tree stage read 152 to 428 ps. It was not routed.
- Taking padding buffers out of late branches on the routed database. Every
  late branch shares its padding with sinks near the earliest arrival, so
  only six buffers could go without widening the skew, and the latest sink
  would have moved from 353.8 to 353.2 ps. It was not built.

The release 1.6 tree lowers the latest sink from 367.4 to 353.8 ps on
sign-off's extraction, 0.5 ps under release 1.3's 354.3 ps, and misses the
cap by 3.8 ps. The forwarding buffer's own gate, reached at 170 ps with a
tree of 177 ps below it, puts a floor of about 347 ps under the present
trees.
