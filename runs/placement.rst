First placement of both levels
==============================

The partition was synthesized at full size and placed on the designed
floorplan, then the top was placed with the partition's abstract taken from
that placement. Figures are at the slow corner (1.08 V, 125 C) with 5% OCV
and the specified uncertainty, ideal clocks, after placement and repair.

Predictor order
---------------

The first synthesis at ``ORDER`` 4 gave 24,634 cells for ``fmc_group``
(about 23,100 without ABC buffers), against a planned 17,000. The compressor
alone mapped to about 17,300 cells at order 4 and 12,500 at order 2, so the
order was set to 2, the value of the accepted range nearest the plan. The
partition then synthesized to 18,488 cells without ABC buffers (307,399 um2),
still about 9% above the plan. The remaining excess is not removed by any
order in the range, and no function was cut.

==============  =========  =========  ==========  ============  ===========
Run             Order      Cells      Cell area   core_clk WNS  Utilization
==============  =========  =========  ==========  ============  ===========
place-1         4          28,172     396,831     +1.371 ns     52.0%
place-2         2          23,599     344,616     +1.396 ns     52.0%
==============  =========  =========  ==========  ============  ===========

Partition paths
---------------

The worst ``core_clk`` path of place-2 is the SRAM read into its pin
register, 8.08 ns of which the SRAM is 7.80 ns. The second is the lane
buffer's synchronized write pointer through the fill count, the gate reader
and the accumulator pair register (28 stages, 8.01 ns). The lane clock has
5.7 ns in hand.

Top
---

The top placed at -0.477 ns WNS on ``core_clk`` (4 endpoints, -1.32 ns TNS),
inside the -0.5 ns aim for placement. The worst endpoint is ``core_rst_n``
into ``u_group3``, where the abstract of the placed partition adds a 6.5 ns
clock insertion that the routed partition will replace. This figure is an
estimate until the partition's routed views exist.

Not run
-------

Clock trees, routing, hold repair, scan insertion and every sign-off check
after placement were not run for these figures.

Scan
----

Scan flops and chains were then added in the floorplan and placement stages
(commit a9e8399). The partition grew by 50,803 um2 to 1,070.40 x 1,738.80 um
and kept its timing; the top lost 0.27 ns.

==============  ==========  ==========  ============  =================
Run             Level       Cell area   core_clk WNS  core_clk TNS
==============  ==========  ==========  ============  =================
place-2         fmc_group   344,616     +1.396 ns     0
place-3         fmc_group   400,903     +0.744 ns     0
place-1         fmc_top     322,056     -0.477 ns     -1.320 ns
place-2         fmc_top     375,933     -0.751 ns     -3.059 ns
==============  ==========  ==========  ============  =================

The top's six failing endpoints all end at ``u_group3`` or ``u_group2``:

::

  Startpoint: u_core_reset_sync.stage2$_DFF_PN0_
  Endpoint: u_group3 (rising edge-triggered flip-flop clocked by core_clk)
                    -0.751   slack (VIOLATED)
  Startpoint: u_sequencer.ctl_fire$_DFF_PN0_
  Endpoint: u_group3 (rising edge-triggered flip-flop clocked by core_clk)
                    -0.535   slack (VIOLATED)

The die grew 253 um wider with the partitions, and the sequencer sits at the
west end, about 4 mm from ``u_group3``. The fix for the next run is to place
the sequencer and the reset synchronizer beside the deskew controller at the
centre of the strip and to replace the placed partition's abstract by the
routed one; the reset path also needs the partition's view to model
``core_rst_n`` as the asynchronous input it is. The top is 0.25 ns outside
the -0.5 ns aim for placement.

Centre region for the partition drivers (failed)
------------------------------------------------

A trial run kept the 119 flops of the sequencer and of the core reset
synchronizer in an inclusive region 500 um wide below the FIFO SRAMs. Global
placement stopped at once:

::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
  resulting in an invalid step length (Inf or NaN).

The region held only flops, while their input and output logic had no
group, which left the placer with a small region whose cells are pulled hard
towards the west pins. The trial was not kept. The RTL fix named above (one
output flop per partition, placed beside it) does not need a region.
