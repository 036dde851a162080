First back end of the block
===========================

The block ``fmc_top`` was taken from placement through clock trees and
routing on the views of the routed partition (signoff-3). Four runs decided
something: the first global route, the first clock tree, and two failed
route stages.

Placement on the routed views
-----------------------------

With the placed partition's abstract the top missed setup by 0.751 ns
(place-2). That abstract carried the unbuffered clock net of the placed
partition, so each partition input needed its data 6.52 ns before the
clock edge at the pin:

::

  -6.521    3.179   macro clock tree delay

The routed views give the partition's own tree as 1.95 to 2.29 ns (slow),
and the same placement met setup at +0.147 ns. No RTL change was needed for
the reset and fire nets.

Global routing at a 330 um strip
--------------------------------

The first global route (place-4) did not converge. A probe of two
iterations on the clock-tree database read:

::

  Metal3    270497    110920    41.01%    11 /  1 / 17007
  Metal5    462903    115644    24.98%     8 /  1 / 13817
  Total    1251370    319566    25.54%    21 / 11 / 40446

Nearly all of the overflow lay between x = 1,500 and 3,000 um, at
y = 1,500 to 1,630 um, inside the middle partitions, whose abstract leaves
no capacity there. The band under the FIFO SRAMs was only 105 um tall, and
every partition's frame bus crosses it towards the merger, so the router
spilled into the partitions. The strip was raised to 450 um (band 225 um,
die 4,481.76 x 2,230.20 um, aspect 2.0). A two-iteration probe on the new
placement left an overflow of 33, and the route stage then finished global
routing with none.

Clock trees
-----------

The top's stage builds its own tree with the tree builder, an H-tree of
``sg13g2_buf_16`` to the four partition ``core_clk`` pins and another to
their ``scan_clk`` pins, then delays its own tree to the middle of the
partition's range after the pin.

=============================  ====================  ====================
Figure (slow, estimate)        first tree            clusters of 40 um
=============================  ====================  ====================
partition pins                 1.895 to 1.904 ns     1.895 to 1.904 ns
top flops                      3.814 to 4.506 ns     3.802 to 4.405 ns
partition sinks                3.85 to 4.19 ns       3.85 to 4.19 ns
block window                   0.69 ns               0.60 ns
=============================  ====================  ====================

The latest top flops were 120 stream-buffer and deskew flops under one leaf
whose sinks lay up to 0.29 ns of wire away, so the tree builder's clusters
were limited to 40 um across and its levels balanced. The window is an
estimate from placement, and the flat clock script gives the routed figure.

Route stage failures
--------------------

The first route stage stopped in legalization after repair:

::

  [INFO DPL-0035]  wire12654
  [ERROR DPL-0036] Detailed placement failed.

Repair had put four long-wire buffers over the partitions. With a larger
displacement allowed, the next run legalized them, but one went to the
west margin, 2.2 mm from its net, and setup missed by 0.307 ns at global
route on two chain outputs of ``u_group1``:

::

  0.577    0.160    0.881    6.800 ^ wire12640/X (sg13g2_buf_8)
  0.007    0.129    2.133    8.933 ^ wire8919/X (sg13g2_buf_8)
                                     -0.307   slack (VIOLATED)

These ports sit in the channel east of their partition, 1.7 mm from its
north-edge pin, and no cell may stand in a channel. The route stage now
takes the buffers off each of the 12 channel wires, drives the wire from a
``sg13g2_buf_16`` at its north end (outputs) or at the port (inputs), and
keeps it from repair until antenna repair. The same run showed
``test_mode`` at a 12.95 ns slew, because case analysis kept it from
repair, so it is freed for repair with the scan ports. Global route then
met timing:

=========================  ==============  ==============
Figure                     slow            fast
=========================  ==============  ==============
setup WNS                  +0.133 ns       +2.525 ns
hold WNS                   +0.157 ns       +0.085 ns
overflow                   0               0
=========================  ==============  ==============

First sign-off run and the ECO stage
------------------------------------

The first sign-off run of the routed block (flow of commit 9fe8e1c) was
stopped during DRC, once the ECO below had replaced its layout. Its other
checks read:

::

  FAIL  structure    unread_input: 20 unread inputs ... reg_wdata[12] ...
  FAIL  electrical   slew/func/slow: 11 pins over; capacitance/func/slow:
                     41 pins over; worst place11026/X 745.7 fF (at most 600)
  FAIL  slack        setup/func/slow: -0.31702 ns ... 3 of 7209 endpoints
                     hold/shift/slow: -0.18937 ns, scan_in[12] to
                     u_core_reset_sync.stage1/SCD
  FAIL  crossings    unlisted/func: 26 crossings with no [[crossing]] entry
  FAIL  gatesim      2 of 24 items passed
  OPEN  mutants      25 of 30 caught

grid, ir, routing, rtl, lvs, equiv, bench, coverage, clocks, power and the
constraint checks passed. The unread write-data bits and the four kinds of
crossing (the core reset into its synchronizer, the lane resets and the
synchronized core reset into the partitions' own synchronizers, and the
constant ``grp_flags[3]``) are now listed with their reasons.

The flow's repair had worked on estimated wires, so a stage ``top-eco`` now
repairs the routed block on its own extraction (nominal RC, with 30%
margins on slew and load for the 12% that sign-off adds at max RC). It puts
a ``sg13g2_buf_4`` beside each FIFO SRAM input (108), repairs slew, load,
setup and hold, adds one delay cell behind each of the top's two chain
inputs for shift-mode hold, and routes every signal net again from
incremental global routes. Routing only the touched nets left a
non-orthogonal segment that stopped the router:

::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4132.8, 1778.7)
    end=(4133.28, 1828.8), layer Metal5 on net net11035

============================  ==============  ==============  ==============
Figure (nominal extraction)   first ECO       with SRAM bufs  limit
============================  ==============  ==============  ==============
setup, slow                   +0.299 ns       +0.262 ns       0
hold, slow / fast             +0.131 / 0.055  +0.153 / 0.064  0
FIFO SRAM input slew          0.92 ns         within          0.6 ns
other slew, load, fanout      4 pins          4 pins          none
router, antenna violations    0, 0            0, 0            0
============================  ==============  ==============  ==============

The remaining electrical pins after the ECO are one long-wire buffer
(``wire12868``, 2.69 ns of slew, 0.43 pF), one fanout buffer with 12 loads
and one driver at 0.60 pF.

The first ECO wrote its database after the report's extraction, which drops
the router's patches, and the second block run (stopped in DRC) read:

::

  fail rules/Min_Area/Metal2: 8384 in .../routing/violations.txt

The database is now written before that extraction. The ECO's margins were
raised to 40% on slew and 50% on load and 0.15 ns on setup for the third
run.

Third sign-off run
------------------

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
slack                  func setup -0.297 ns (slow), 2 endpoints, from
                       ``u_merger.g_stream[1].u_buffer.read_pointer[0]``; every
                       hold and shift figure met
electrical             9 loads and 2 slews over at the slow corner, worst
                       ``wire12926/X`` 402 fF against 300 fF
gatesim                2 of 24 items pass (see below)
mutants                open, 25 of 30
routing, ir, lvs       pass
drc, levels, others   pass (DRC 5,174 s); verdict SIGNOFF FAIL, recorded
=====================  ==========================================================

The ECO's own nominal extraction read +0.296 ns on the same setup path, and
sign-off reads -0.297 ns with max RC. The path starts at a read pointer
whose fanout buffer drives 11 loads, which repair created and left over
the fanout limit. The load misses are long-wire buffers that the ECO's
repair added before all wires were routed again. Both need a second round
on the sign-off parasitics, which was not run.

The block's gate-level simulation passes with all registers starting at
one and with seed 3, and fails with seeds 1 and 2 on the synthesized and
the final netlist alike. With seed 1 the workload run receives frames only
from ``u_group1`` and ``u_group3``. The RTL bench built by the same command
passes with the same seeds, and equivalence passes, so the cause lies in
how the netlist starts up in that simulation. It was not found.

Flat checks on the third run's outputs
---------------------------------------

``make flat-timing`` reads both levels' final netlists and extracted
parasitics in one session a corner and mode:

=======  ======  ===========  ===========  ==================
Corner   Mode    Setup WNS    Hold WNS     Failing endpoints
=======  ======  ===========  ===========  ==================
slow     func    -0.297 ns    +0.128 ns    2
slow     shift   +7.874 ns    -0.780 ns    1,004
fast     func    +2.582 ns    +0.033 ns    0
fast     shift   +7.948 ns    -0.241 ns    621
=======  ======  ===========  ===========  ==================

The shift-mode hold misses run from the partitions' status registers into
the top's flops. In shift mode the partitions' registers take ``scan_clk``
through its own H-tree and the partitions' muxes, about 1 ns away from the
top's tree, while the block run times the partitions by their functional
views and does not see it. Balancing the ``scan_clk`` H-tree against the
top's tree is the next fix.

``make clock-tree``: ``core_clk`` reaches all 13,850 flops and SRAM clock pins
within 4.028 ns (limit 5.1) with 0.533 ns of skew (limit 0.7) at the slow
corner, and 1.711 ns and 0.234 ns at the fast one. Each ``lane_clk`` reaches
its 877 sinks within 1.257 ns with 0.445 ns of skew (slow). ``make flat-gray``:
all eight Gray buses have a spread of at most 0.053 ns and a delay of at
most 0.481 ns (slow). These two scripts fail only on the missing
``report.json`` of an unfinished block run.
