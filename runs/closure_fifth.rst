Closure: the block's fifth back end
====================================

The block was rebuilt from floorplan on the partition of signoff-6, whose
run was repeated as signoff-7 on commit 5c60ea5 with the same figures
(SIGNOFF PASS, recorded). A further partition run with the release bars
(``signoff run --release``, commit 8f7da74) also gave SIGNOFF PASS, with
30 checks passed. The layout comes from ``make top-finish`` of commit
8da5e9d, threads pinned at 8. Four changes answer the fourth layout's open
items.

Changes
-------

==========================  ===============================================  =====================================
Open item                   Change                                           Stage
==========================  ===============================================  =====================================
``scan_clk`` unclocked in   the functional constraints hold ``scan_clk``     constraints; clock stage feeds the
func (constrained)          low, as the SoC does outside test                mux's scan input from the port
2 FIFO SRAM read data       a ``sg13g2_buf_4`` beside each FIFO SRAM         ECO, round 1
pins over 64 fF             output pin (64 pins)
flat shift hold -0.043 ns   a ``sg13g2_dlygate4sd3_1`` ahead of each         ECO, round 1
on ``reg_rdata``            register port output buffer (33 ports)
shift hold into the         hold repair in shift mode to 0.08 ns, with a     ECO, every round
partitions                  probe clock on ``scan_clk``
flat ``core_clk`` skew      the top's flops aimed 0.08 ns before the         clock stage
0.721 ns                    middle of the partition's range
==========================  ===============================================  =====================================

Defining ``scan_clk`` as a clock of the functional mode, physically exclusive
with the functional clocks, was tried first on the fourth layout with
``signoff run --only constrained,sdc,exceptions``. It left the partitions'
input pins with ``core_clk`` data checked against ``scan_clk`` in the views,
which the command reads as unbounded crossings (256 pins). Holding the port
low passed the same checks.

The first ECO of this layout stopped in its second round, in
``repair_design``, on the global routes of the shift-mode hold buffers that
had just been inserted ahead of it::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_26826_/Y' and net '_10288_'

The shift-mode hold repair now follows the design and setup repairs, like
the functional one (commit 8da5e9d), and the stage was run again from the
routed database.

Clock and route stages
----------------------

With ``scan_clk`` held low, placement leaves its net unbuffered, and the
clock stage builds the scan H-tree and a feed to the mux from the port::

    group_scan: H-tree from port scan_clk to 4 pins
    Top flops: 4 pad cells, 3.798 to 4.423 ns (mean 4.075) against a target of 4.030 ns
    Align: top flops 2.143 ns after the partition pins, aim 2.122 ns
    Shift: top flops 5.302 ns, partition scan pins 2.354 ns, partition registers 2.926 ns after them
    Shift: 2 cells added

The route met setup by +0.114 ns and hold by +0.035 ns on the flow's
estimate, with no router or antenna violation (23,509 cells).

ECO stage
---------

=============  ========  ========  ========  ========  ====  ===  ======  =======
State          setup     hold      setup     hold      slew  cap  fanout  changed
               slow, ns  slow, ns  fast, ns  fast, ns             cells
=============  ========  ========  ========  ========  ====  ===  ======  =======
routed         -0.300    +0.051    +2.657    -0.022    7     28   0
round 1        +0.098    +0.176    +2.664    +0.081    0     16   0       432
round 2        +0.184    +0.184    +2.672    +0.080    0     8    0       54
round 3        -0.099    +0.184    +2.649    +0.074    0     2    0       22
round 4        +0.051    +0.170    +2.665    +0.075    0     0    0       7
=============  ========  ========  ========  ========  ====  ===  ======  =======

Each row gives the functional state read before the round's repair, and the
last the final wires. Round 1 put 108 buffers at the FIFO SRAM inputs, 64 at
their outputs and 33 delay cells at the register port, and the shift-mode
repair added 35 hold buffers (37 endpoints inside its margin). Later rounds
added one each. Round 3's route lengthened the worst path, the merger's
stream-buffer read pointer into its write data, to -0.099 ns, and round 4
repaired it to +0.051 ns.

Sign-off run and flat checks
----------------------------

The block's run signoff-t5 (every check, recorded) gives SIGNOFF OPEN: 29
checks pass, DRC, LVS, slack, electrical, constrained, gatesim and IR among
them, and the mutant score stays open at 25 of 30 with 19 of 20 in control.
Its figures equal the ECO's final ones: functional setup +0.051 ns at the
slow corner and hold +0.075 ns at the fast one, shift hold +0.170 ns (slow)
and +0.051 ns (fast). IR drop is 1.53 mV on VDD (0.127%) and 1.49 mV on VSS
(0.124%), power 91.1 mW at the workload.

==================  ===========================================  ======
Script              Figure                                       Result
==================  ===========================================  ======
flat timing         func setup +0.051 ns, hold +0.123 ns (slow)  PASS
                    and +0.023 ns (fast); shift hold +0.123 ns
                    (slow) and +0.023 ns (fast)
clock tree          core_clk 4.115 ns, skew 0.668 ns (slow);     PASS
                    1.761 ns, 0.302 ns (fast); lane_clk 1.210
                    ns, 0.436 ns (slow)
==================  ===========================================  ======

The flat block's worst hold now lies inside the partitions, at the
partition's own figure, and the register read data ports no longer set it.
The skew fell from 0.721 ns to 0.668 ns with the top's flops aimed early.
