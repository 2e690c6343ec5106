Hand-off views
==============

The views were built by ``make handoff`` from the final routed layout of the
frozen RTL (``build/layout/6_final.*``, the layout of the whole sign-off run
that passed) and checked by ``make handoff-check``. The build took 60 to 70 s
on four threads, most of it the extraction. The check took about 70 s.

Checks on the views
-------------------

- The extracted SPEF equals the sign-off run's ``parasitics/SS.spef`` byte
  for byte but for the date. The netlist without fill equals the sign-off
  run's ``final.v`` but for the order of the wire declarations.
- OpenROAD reads the abstract back as one block of 350.46 x 175.23 um with
  2,081 pins and 39 obstructions (M1 to M7 and 32 M8 straps).
- A second build into another folder gave identical LEF, Liberty, SDC and
  netlists, and the views hold no dates or paths.

Wrapper check
-------------

The block was timed flat on its routed netlist with the SPEF in OpenSTA,
once under its own constraints and once under the hand-off SDC. Its model was
then timed as one cell in a wrapper with the same ports, under the hand-off
SDC. Setup is compared at SS and hold at FF, for every port that reaches a
check (2,027 of each).

.. code-block:: text

                             | setup slack at SS (ps)     | hold slack at FF (ps)
   port               dir    |      own hand-off    model |      own hand-off    model
   rx_tdata[0]        input  |   225.88   228.71   228.66 |    36.51    36.91    36.63
   rx_tvalid          input  |    28.07    30.90    30.48 |    38.63    39.03    36.46
   axi_awready        input  |     1.12     3.95     3.45 |    40.57    40.96    39.67
   apb_pwdata[0]      input  |  5798.30  5798.29  5798.27 |    18.80    18.80    18.41
   rst_n              input  |   343.96   346.78   669.05 |     none     none     none
   fwd_tdata[0]       output |   220.87   218.04   217.58 |   105.74   105.35   104.86
   axi_wdata[0]       output |   218.14   215.31   214.62 |    64.35    63.95    64.03
   cpl_tvalid         output |   139.83   137.00   136.95 |    98.22    97.82    97.63
   apb_prdata[0]      output |  5767.66  5767.66  5767.38 |    70.86    70.86    70.99
   ack_in_tdata[53]   input  |   248.53   251.36   248.27 |    54.53    54.93    59.10

.. list-table::
   :header-rows: 1

   * - comparison
     - setup at SS, largest difference
     - hold at FF, largest difference
   * - hand-off SDC against own constraints
     - 2.83 ps
     - 0.40 ps
   * - model against block, inputs
     - 3.09 ps
     - 4.17 ps
   * - model against block, outputs
     - 1.11 ps
     - 0.59 ps

The check fails above 10 ps. With the FF model timed at SS it failed on
1,760 ports, as ``make handoff-check-negative`` shows.

Causes of the differences
-------------------------

- Own constraints against the hand-off SDC: the SDC is written by the router
  and takes its reference register and arrivals, while sign-off's helper in
  OpenSTA picks its own register nearest the mean. The 2.8 ps at SS is that
  gap, the same on every ``clk`` port.
- Model against block: the model reduces each port's net and driver to one
  pin capacitance and slew, which moves the checks by up to 4 ps on the
  inputs with long nets (``ack_in_tdata[53]``, ``rx_tvalid``).
- ``rst_n`` and ``apb_rst_n`` are left out of the comparison. Their bound is
  a maximum delay that ignores the clock latency, and the model turns it into
  a check that counts the latency (669 against 347 ps of slack).

Decisions on the way
--------------------

- A first SDC counted every delay from the mean arrival. Sign-off takes the
  reference register's late arrival for maximum delays and its early one for
  minimum delays, so that SDC was 30.4 ps easier than the block's own
  constraints at SS (16.9 at FF) on every port, both ways. The SDC now adds
  the early and late arrivals.
- The first wrapper run set the derate of the model's instance to 1.0. Outputs
  then read 14 to 35 ps more slack than the block, because the model's
  clock-to-output arcs carry no derate. The top's 5% derate is now applied to
  the instance, and the notes say so.
- Ports that reach no check (the unread inputs) read as the negative of their
  input delay in the timer's port slack, so the check now looks for an end
  first and reports them as untimed on both sides.

Not checked
-----------

- The shift mode has constraints but no timing model.
- The abstract was not routed against at a top, and it has no antenna figures.
- The SRAM cells are empty in the GDS, and figures through the SRAMs rest on
  their typical-only views.

After the closure
-----------------

The views were built again from the layout of commit 899e088 (the 47%
outline and the new clock tree) and the check run once more. One port then
missed the 10 ps bound, with the model on the safe side:

.. code-block:: text

   setup, model against block, inputs: 621 ports, largest difference -10.69 ps (axi_bid[2])
   1 differences over 10 ps, first: axi_bid[2] setup: model 59.03 against block 69.72 ps
   handoff check: FAIL

The bound stays at 10 ps and the miss was listed.

On the final views
------------------

``make handoff`` and ``make handoff-check`` were run again on the final
routed layout (RTL and flow of commit e5bfe44, unchanged since; the built LEF
and both Liberty models equal the committed copies in views/ byte for byte).
Every port is within the bound:

.. code-block:: text

   hold, model against block, inputs: 621 ports, largest difference -7.84 ps (axi_bid[2])
   hold, model against block, outputs: 1406 ports, largest difference -0.43 ps (ack_out_tdata[42])
   setup, block against own, inputs: 621 ports, largest difference -0.84 ps (rx_tdata[474])
   setup, block against own, outputs: 1406 ports, largest difference +0.84 ps (fwd_tdata[15])
   setup, model against block, inputs: 621 ports, largest difference -8.19 ps (axi_bid[2])
   setup, model against block, outputs: 1406 ports, largest difference -0.97 ps (ack_out_tdata[29])
   not compared: apb_rst_n rst_n
   handoff check: every port within 10 ps

``axi_bid[2]`` is still the largest difference, with the model on the safe
side (68.12 ps of setup slack against 77.14 ps in the block at SS, 53.08
against 60.62 ps of hold at FF): its input net is long, and the model reduces
it to one pin capacitance. ``make handoff-check-negative`` on the same views
failed as it should (1,551 differences over 10 ps with the FF model timed at
SS).

Release 1.1
-----------

``make handoff-check`` on the views of the whole run of commit 04df879
(release 1.1), with the sign-off release run sharing the machine:

.. code-block:: text

   hold, block against own, inputs: 621 ports, largest difference +1.41 ps (ack_in_tdata[49])
   hold, block against own, outputs: 1406 ports, largest difference -1.41 ps (fwd_tdata[92])
   hold, model against block, inputs: 621 ports, largest difference -7.69 ps (axi_bid[2])
   hold, model against block, outputs: 1406 ports, largest difference -0.53 ps (fwd_tdata[43])
   setup, block against own, inputs: 621 ports, largest difference -2.15 ps (ack_in_tdata[52])
   setup, block against own, outputs: 1406 ports, largest difference +2.15 ps (fwd_tdata[103])
   setup, model against block, inputs: 621 ports, largest difference -7.19 ps (axi_bid[2])
   setup, model against block, outputs: 1406 ports, largest difference -0.95 ps (ack_out_tdata[6])
   not compared: apb_rst_n rst_n
   handoff check: every port within 10 ps

``axi_bid[2]`` is again the largest difference, with the model on the safe
side (114.33 ps of setup slack against 121.52 ps in the block at SS, 31.46
against 39.15 ps of hold at FF). The negative case was not run again on
these views.

Release 1.6
-----------

``make views`` and ``make handoff-check`` on the layout of release 1.6
(commit 0c34f4c, whose placement and abstract are those of release 1.5).
The LEF abstract is unchanged and both Liberty models are new. The check
fails on one port, with the model on the unsafe side:

.. code-block:: text

   hold, model against block, inputs: 621 ports, largest difference +4.01 ps (ack_in_tdata[51])
   hold, model against block, outputs: 1406 ports, largest difference -0.48 ps (ack_out_tdata[22])
   setup, block against own, inputs: 621 ports, largest difference +1.65 ps (ack_in_tdata[32])
   setup, block against own, outputs: 1406 ports, largest difference -1.65 ps (fwd_tdata[183])
   setup, model against block, inputs: 621 ports, largest difference +15.11 ps (rx_tuser[0])
   setup, model against block, outputs: 1406 ports, largest difference -0.93 ps (ack_out_tdata[30])
   1 differences over 10 ps, first: rx_tuser[0] setup: model 95.10 against block 79.99 ps
   handoff check: FAIL

``rx_tuser[0]`` was already the largest difference of release 1.5 (+3.74
ps). Its worst path ends at ``u_ingress.rx_ready`` through the port's input
buffer, which drives a long net (59.9 ps), and the block reads it at 80.0 ps
of slack in both the static timer and the layout tool. With the hand-off
constraints stripped of their driving cells, as the model is written, and
the port and clock transitions set to the model's lookup points (23.5 and
20.2 ps), the block reads 82.5 ps, which is the same path less the driver
delays that the wrapper adds back. The model's setup arc at those points is
104.9 ps, where the block's path gives about 119.9 ps. The error therefore
lies in the model writer's arc for this port, not in the constraints, and
its cause was not traced further. The bound stays at 10 ps and the miss is
listed. The negative case was not run again on these views.
