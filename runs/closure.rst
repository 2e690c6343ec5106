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
