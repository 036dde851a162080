Clock trees of the partition
============================

The partition's clock stage was judged on the placed database alone, from
the latencies at the slow corner (late derate, placement parasitics). The
core tree must reach every flop and SRAM clock pin within 0.7 ns of the
others, with the SRAM pins ahead of the flops, and the lane tree must stay
shallow enough for the 1.0 ns minimum delay of the lane inputs.

Stock tree builder
------------------

The first run, cts-1, gave the whole partition to the tree builder with
fanout 8 and 100 um between buffers. It moved both clock muxes to the middle
of their sinks, the core mux onto SRAM2, so each clock port drove a long
wire. It balanced the SRAM clock pins with the flops instead of ahead of
them, and it gave the lane input registers the latency of the gated
storage flops.

::

   core_clk  2.68 to 3.28 ns   skew 0.60   SRAM A_CLK at 3.09 ns
   lane_clk  1.36 to 1.65 ns   skew 0.29   lane_mark_q at 1.65 ns

The tree used 892 ``sg13g2_buf_16`` (35,200 um2). With ``sg13g2_buf_8`` below
a ``sg13g2_buf_16`` root the latencies stayed within 10 ps and the buffers
took 20,100 um2, so every later run uses that list.

Own structure
-------------

From cts-2 on, the stage works as follows.

* Both muxes are fixed on the row below their pins, turned as that row.
* The lane tree is built by hand before the core tree. Each clock gate sits
  at the middle of its 50 flops with two levels of buffers below it, and
  the ungated registers get pad buffers up to 0.45 ns ahead of the latest
  gated flop.
* The tree builder then builds the core tree with the lane mux unhooked and
  the SRAM clock pins detached.
* Each pin band gets one buffer for its four SRAM clock pins, fed from the
  core tree net that comes nearest a target 0.45 ns ahead of the latest
  flop, and padded up to it.

=============================  ============  ============
Figure (slow corner)           cts-1         cts-2
=============================  ============  ============
core flops                     2.68-3.28 ns  2.25-2.62 ns
core SRAM clock pins           3.09 ns       2.17-2.23 ns
core window, SRAM pins in      0.70 ns       0.45 ns
lane flops                     1.36-1.70 ns  0.88-1.33 ns
lane input registers           1.65 ns       0.97 ns
=============================  ============  ============

The SRAM pins of cts-2 are 0.08 to 0.45 ns ahead of the flops. The rest of
the SRAM input hold (1.38 ns at the slow corner) is made up by hold
buffers, 372 of them after the tree. The input registers at 0.97 ns still
need a few tens of picoseconds of hold delay on the lane inputs, because
the gated flops set the lane window.

Not judged here
---------------

The 0.7 ns core window is the block's, and the top's tree must bring the
four partition pins within what the partition leaves of it. These figures
use placement parasitics. The routed figures are in the sign-off record.
