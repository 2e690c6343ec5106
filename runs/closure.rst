Closure after the review of the frozen design
=============================================

The RTL after the review (relay pacing, the epoch rule, line addresses from
bit 0) was taken through the flow on the outline sized for the routed area
at 47% and capped by the die-area goal, with the clock tree of the clock
tree record. Each layout was judged by the flow's own timing report and then
by ``signoff run ... --only slack,electrical``, each with its own folder.

First layout
------------

The flow's routed report showed 36 ``clk`` endpoints up to 10.2 ps short,
inside the free-record picker and the CRC, which its routed repair would not
take on ("further steps gained less than they cost"). Sign-off's timer read
those as met but found three others short, all from ``cpl_tready``:

.. code-block:: text

   FAIL  slack  35 of 36 items passed
         fail setup/func/SS: -0.004589 ns (at least 0), cpl_tready to
         u_ackpath.u_completion_queue.data[121]$_DFFE_PP_/D; 3 of 49220 endpoints miss

     0.5150    0.9212 v input external delay
     0.0229    0.9486 v input23201/Y (BUFx6f_ASAP7_75t_L)
     0.0988    1.1583 ^ _126410_/Y (AO221x1_ASAP7_75t_L)      slew 0.1301
     0.0613    1.2196 ^ hold68539/Y (BUFx2_ASAP7_75t_R)
                        -0.0046 slack (VIOLATED)

The cause is a slow edge: an AO221x1 drives a long wire at 130 ps of slew,
and the hold buffer behind it takes 61 ps on that edge. The flow's timer
charged the edge less than sign-off's.

Fix
---

The ECO stage on the routed database now holds every data net to 100 ps of
slew before its repairs, aims setup repair 10 ps past zero, and keeps hold
buffers from taking a path's setup below that aim. The repair resized 3,568
cells (1,347 of them to a faster threshold) and added drivers on about 7,600
slow nets. Sign-off then passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.943 setup_slack_ns=0.005744 hold_slack_ns=0.007713

Worst paths
-----------

Setup at SS, func mode: ``axi_bvalid`` to the placement buffer's unit gate
enable, +5.7 ps. The port's 515 ps budget counts from the mean arrival at
the registers, while the unit gate's own clock pin is reached 240 ps
earlier, so the path has about 90 ps where a register input would have 330.

.. code-block:: text

   0.5150   0.9187 ^ input external delay
            1.0104 ^ u_pbuf.u_clock_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
            1.1344 ^ u_pbuf.u_clock_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_L)
  -0.0902   1.0162   library setup time
                     0.0057 slack (MET)

The next ones are inside the front end (``u_ingress.stage2_data`` to
``stage3_candidate``, +6.2 ps) and from the response list to the record
manager's chain heads (+6.5 ps).

Hold at FF, func mode: ``u_pbuf.u_line_buffer.line_beat0[358]`` to
``line_beat1[263]``, +7.7 ps, and the packing registers into the placement
buffer's macros, +9.0 ps. The macros' write pins need the most hold, which
the SRAM's typical-only view makes an estimate.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - frozen design
     - first layout
     - final layout
   * - setup slack (sign-off)
     - +3.9 ps
     - -4.6 ps (3 endpoints)
     - +5.7 ps
   * - hold slack (sign-off)
     - +7.3 ps
     - +9.2 ps
     - +7.7 ps
   * - latest clock sink at SS (own report)
     - 407.9 ps
     - 434.0 ps
     - 434.8 ps
   * - routed utilisation
     - 50.41% of 59,906 um2
     - 48.20% of 64,283 um2
     - 49.31% of 64,283 um2
   * - die area
     - 61,411 um2
     - 65,841 um2
     - 65,841 um2

The utilisation now misses the 47% target by 2.3 points. The die-area goal
holds the core at 64,283 um2, and the slew and setup repair that sign-off's
timing needs added about 700 um2. Both the clock cap and the utilisation
stay in signoff/pending with these figures.

Not run here: the whole sign-off run of this layout is recorded separately,
from a clean checkout.

What the routed area is made of
-------------------------------

To see where the 843 um\ :sup:`2` over the 48% bound sit, the final layout of
the clean checkout of commit fa36e09 (the same layout as e5bfe44 and
69010fa) was read instance by instance, grouping cells by the name the
repair gives them. Taps and fillers are left out, as the utilisation check
leaves them out.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um\ :sup:`2`)
   * - scan flops (SDFH)
     - 21,791
     - 7,943.0
   * - clock gates
     - 3,409
     - 947.3
   * - hold buffers
     - 10,201
     - 841.5
   * - inverters added by setup rebuffering
     - 16,909
     - 823.4
   * - buffers added by setup rebuffering
     - 8,643
     - 822.8
   * - slew buffers from the routed repair
     - 5,042
     - 416.5
   * - clock tree buffers
     - 960
     - 142.4
   * - port buffers
     - 2,004
     - 150.8
   * - all other logic
     - (rest)
     - 5,757.2
   * - all standard cells
     - (sum)
     - 17,844.9
   * - the ten macros
     - 10
     - 13,853.3

Repair cells (hold, rebuffering and slew) hold 2,904 um\ :sup:`2`, 4.5 points
of the core. The hold buffers end mostly on scan paths: of the inputs they
drive, 2,270 are scan inputs of flops, 2,079 are inverters (the Q inverters
of the scan flops, which have only QN), 510 are other buffers and 288 are data
inputs. The flow's layout logs of the same build show where they come from: 6,505
at the clock tree stage (the larger round for 2,855 endpoints short of
hold), 2,326 on global routes, and 1,367 in the ECO stage on the routed
database, which also adds 4,922 slew drivers and 4,883 setup buffers; the
flow's area report goes from 48% after routing to 50% (its own count, with
taps) after the ECO. Delay cells, which would meet the
same hold with fewer and smaller cells, are barred from repair along with
every other ``xp`` size.

A fourth attempt at the target freed them: the same commit, fa36e09, laid
out again with the four delay cells (HB1xp67 to HB4xp67, R and L flavours)
taken off the repair's barred list in the flow's common and ECO scripts,
nothing else changed. From the flow's own reports and the same count of the
layout:

.. list-table::
   :header-rows: 1

   * - figure
     - release layout
     - delay cells freed
   * - hold cells, area (um\ :sup:`2`)
     - 841.5
     - 548.1
   * - all standard cells (um\ :sup:`2`)
     - 17,844.9
     - 17,538.6
   * - routed utilisation
     - 49.31%
     - 48.83%
   * - flow's routed setup at SS, ``clk`` and SRAM groups
     - -2.7 ps (2 endpoints)
     - -2.6 ps (1 SRAM write endpoint)
   * - flow's routed hold at FF
     - +6.6 ps
     - +4.9 ps
   * - nets over the flow's slew limit
     - 129
     - 282

The repair took the smallest delay cell as its general buffer too (4,984
rebuffering and 978 slew cells), so most of the gain came there as well as
in hold. The layout still misses the bound by 0.83 points and reads worse
slew, so it was not taken into the release, and no sign-off run was made of
it. What remains of the gap is the ECO stage on the routed database, which
added 1,291 um\ :sup:`2` in this layout to meet sign-off's slew and setup
aim; meeting the bound would need that aim met before routing.

Repair cells by net
-------------------

To find the causes we traced every repair cell of the release layout
(commit fa36e09, final database) back to the net that it buffers, and
classed the nets by port, macro bus, scan input, Q inverter, the 512-bit
cut-through data, fanout of 16 or more, and the rest, first match winning.

.. list-table:: Repair cells of the release layout by net class (cells / um\ :sup:`2`)
   :header-rows: 1

   * - net class
     - setup
     - slew
     - hold
   * - ports, almost all ``scan_en``
     - 13,581 / 847.7
     - 177 / 15.3
     - 2,281 / 192.5
   * - enables and selects of fanout 16 or more
     - 2,884 / 247.7
     - 933 / 85.7
     - 23 / 1.7
   * - scan inputs
     - 4,350 / 239.4
     - 464 / 34.2
     - 2,647 / 203.7
   * - cut-through data
     - 2,287 / 159.7
     - 1,730 / 147.2
     - 283 / 23.3
   * - other
     - 2,054 / 130.4
     - 1,096 / 84.7
     - 643 / 52.1
   * - Q inverters of scan flops
     - 305 / 16.6
     - 313 / 23.7
     - 4,004 / 343.6
   * - macro buses
     - 53 / 4.4
     - 321 / 24.8
     - 315 / 24.2

One net holds half of the setup class. 13,445 rebuffering cells
(838 um\ :sup:`2`) form a tree on the ``scan_en`` port, which has 25,200
loads over the whole core. The layout mode leaves scan enable free so that
the shift paths get hold repair, and it also gave the port the core's 943 ps
budget, so the tree stage repaired its paths for setup. Neither signed-off
mode times them, because scan enable is held at 0 in ``func`` and at 1 in
``shift``, and it only changes between shift and capture under the 10 ns
shift clock. The layout mode now bounds the port's paths at 6 ns, 60% of
that period. Repair then builds the port a tree for slew and fanout only.

The next classes are hold on the scan paths (scan inputs and Q inverters,
547 um\ :sup:`2`), which the scan order after the tree addresses, and the
high-fanout enables (``core_reset`` with 4,564 loads, the line buffers'
``return_upper`` selects, eight ``ackin_tag`` bits of about 500 loads each),
which we left as they are. The macro buses hold only 53 um\ :sup:`2`, so
aligning them to the macro pins was not pursued. Hold on the data input
ports (190 um\ :sup:`2`) follows from their minimum input delay of 0 in the
interface specification and stays.

Area recovery for release 1.1
-----------------------------

Each change was laid out from synthesis to the ECO stage and read from the
flow's reports. Figures at six layout threads unless noted.

.. list-table::
   :header-rows: 1

   * - layout
     - routed cells and macros (um\ :sup:`2`)
     - utilisation
     - flow's setup at SS (ps)
     - flow's hold at FF (ps)
     - nets over the flow's slew limit
   * - release 1.0 (fa36e09)
     - 31,926 (flow's count)
     - 49.8% (flow's count)
     - -2.7
     - +6.6
     - 129
   * - scan order by leaf after the tree (dbb8390, four threads)
     - 31,673
     - 49.4%
     - -6.8
     - +7.3
     - 113
   * - and scan enable at the shift period (5713cc4)
     - 30,919
     - 48.10%
     - +14.0
     - +10.1
     - 354
   * - and 110 ps slew in the routed repair (de924d1)
     - 30,757
     - 47.85%
     - +13.6
     - +7.2
     - 97

The flow's area count includes the tap cells. The scan order after the tree
took the hold buffers at the final stage from 10,201 (841.5 um\ :sup:`2`) to
8,746 (729.1 um\ :sup:`2`), and those ending at scan inputs from 2,659 to
652. The hold buffers at the Q inverters (about 3,750) come from functional
paths and did not change. The routed repair's slew bound of 100 ps had been
chosen when the layout had no setup margin at sign-off. With scan enable out
of setup repair the flow reads +14 ps, and 110 ps takes the layout under
48%. A narrower window between leaves in the scan order (2 ps instead of
8 ps) gained nothing (30,954 um\ :sup:`2`), and freeing the delay cells
for hold repair alone took the hold area to 466.6 um\ :sup:`2` but tripled
the slew misses and took setup to -47.5 ps, so neither was taken.

A coarser grouping of the register-level gates was also measured (at least
16 flops a gate in synthesis). It cut the register gates from 3,409 to 788,
added 3,965 cells for the enables of the smaller registers, and saved 91 um\
:sup:`2` at synthesis and 268 um\ :sup:`2` routed. The latest sink rose from
434.8 to 455.5 ps and the slew misses from 129 to 178, so it was not taken.
Its power figures came from a netlist with 102,705 annotated driver pins
against 132,636, which we did not explain, so they are not compared here.
