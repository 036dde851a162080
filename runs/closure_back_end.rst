Closure: the block's fourth back end
=====================================

The block was rebuilt from synthesis on the partition of signoff-6 (commit
5917186), with three changes to its back end. The figures below come from
that run (``make top-finish`` of commit c8f33c0, threads pinned at 8).

Shift-mode clock balance
------------------------

The flat run of the third layout missed shift-mode hold by -0.780 ns at the
slow corner on 1,004 endpoints, from the partitions' status outputs into the
top's flops. In shift mode the top's flops take ``scan_clk`` through the top's
clock mux and its whole tree, which the scan input reaches only after a long
wire from its port, while the partitions took it through an unpadded H-tree
to their ``scan_clk`` pins.

The partition's views now carry the shift mode too. Each corner's view is
written with ``scan_clk`` as a clock of its own, the test controls freed, and
the wires extracted at sign-off's RC for that corner (capacitance times 1.12
at the slow corner and 0.88 at the fast one). The slow view puts the
partition's registers 0.83 ns later behind ``scan_clk`` than behind
``core_clk``, because the scan clock crosses the partition to reach its clock
muxes. The clock stage then sets a probe clock on ``scan_clk`` with
``test_mode`` high and pads the scan H-tree until the partitions' core
registers sit on the top's flops::

    Shift: top flops 6.774 ns, partition scan pins 3.678 ns, partition registers 2.926 ns after them
    Shift: top flops 6.775 ns, partition scan pins 3.863 ns, partition registers 2.926 ns after them
    Shift: 3 cells added

The block's own sign-off run reads the same views, so its shift-mode timing
now includes the partitions' scan latency. The ECO's shift-mode reports gave
hold +0.184 ns at the slow corner and +0.020 ns at the fast one (into the
partitions' ``grp_ready`` pins).

Route stage
-----------

The first route of the new clock stage stopped in hold repair::

    [INFO DPL-0035]  wire12619
    [ERROR DPL-0036] Detailed placement failed.

A long-wire buffer from design repair stood over a partition, beyond the
reach of the legalizer inside ``repair_timing -hold``. Each design repair is
now legalized at once with the room of a partition's width, before hold
repair. The route then met setup by +0.363 ns and hold by +0.096 ns on the
flow's estimate, with no router or antenna violation (23,629 cells).

ECO stage on sign-off's RC
--------------------------

The third layout's ECO read +0.296 ns where sign-off read -0.297 ns. The
ECO now extracts and reads the wires at both of sign-off's RC corners, and
writes one report per mode and corner from a session with one corner
loaded, as sign-off times them. On the third layout those reports agreed
with its sign-off run to 0.000 ns on the ten worst endpoints of every mode,
corner and side (``make eco-timing`` on build/me/eco_cmp).

Repair's own estimate of an unchanged wire reads low, so a round that
repaired on extracted wires still left buffers over their load (up to
0.73 pF against 0.6 pF on the partitions' control nets). Every later round
now swaps the drivers of the remaining load and slew misses for the size that
covers the extracted load, keeps repair's margins, and routes again.

=============  ========  ========  ========  ========  ====  ===  ======  =======
State          setup     hold      setup     hold      slew  cap  fanout  changed
               slow, ns  slow, ns  fast, ns  fast, ns             cells
=============  ========  ========  ========  ========  ====  ===  ======  =======
routed         +0.128    +0.138    +2.742    -0.027    22    30   1
round 1        -0.203    +0.187    +2.748    +0.061    0     19   1       217
round 2        +0.114    +0.187    +2.745    +0.061    0     7    0       62
round 3        +0.106    +0.182    +2.755    +0.065    0     4    0       18
round 4        +0.106    +0.183    +2.770    +0.064    0     2    0       4
=============  ========  ========  ========  ========  ====  ===  ======  =======

Each row gives the state read before the round's repair, and the last the
final wires. Round 1's setup miss was the core reset into the partitions'
lane-side reset synchronizers (``u_group0/core_rst_n`` against
``lane_clk0``), whose buffers the new wires had loaded more. The two loads
left over are the FIFO SRAM's own ``A_DOUT[17]`` and ``A_DOUT[27]`` pins at
0.07 pF against their 0.06 pF limit, which the upsizing cannot reach. Each
round routes every signal net again, about 8 minutes at 8 threads.

Sign-off run and flat checks
----------------------------

The block's run signoff-t4 ran every check but DRC and the record on this
layout (DRC was started in a run of its own beside it). Slack, gate-level
simulation, LVS, antennas, IR drop, crossings, equivalence, bench, coverage
and clocks pass. It fails on three items::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_fifo_high.u_macro/A_DOUT[17] 67.93 fF (at most 64)
    fail input_delay/func: 1 inputs have no set_input_delay: scan_clk
    fail clock/func: 4 register clock pins have no clock: u_group0/scan_clk, u_group1/scan_clk, ...
    fail all: 83.333 % (at least 85), 25 of 30 caught

The second and third come from the views' new ``scan_clk`` arcs, which the
functional constraints do not clock. The project's scripts on the same
outputs:

====================  ==========================================  ======
Script                Figure                                      Result
====================  ==========================================  ======
flat timing           func setup +0.106 ns, hold +0.023 ns;       FAIL
                      shift hold +0.118 ns (slow), -0.043 ns
                      on 34 ``reg_rdata`` ports (fast)
clock tree            core_clk 4.161 ns, skew 0.721 ns (slow)     FAIL
Gray buses            16 of 16 bus checks                         PASS
ECO against sign-off  0.000 ns on every mode, corner and side     PASS
electromigration      worst 0.32 of the limit                     PASS
scan shift            14 of 14 chains                             PASS
release to write      7 cycles, RTL and netlist                   PASS
four-state reset      RTL and synthesized netlists                PASS
====================  ==========================================  ======

The fast shift miss is a difference of reference point. The output budget
counts from the mean ``scan_clk`` arrival at the port registers, and the flat
run counts the partitions' chain registers among them, which the scan H-tree
now delays. Its reference for ``reg_rdata[2]`` is 0.17 ns later than the block
run's, which reads +0.127 ns on the same port. The skew runs from a partition
SRAM clock pin (early) to a merger stream-buffer flop (late). The clock stage
aims the top flops' mean at the middle of the partition's range, and does not
bound their 0.78 ns spread.
