Third full sign-off run of the partition
========================================

The partition's layout is that of the second run (signoff-2). Only the
shift-mode constraints changed, and the run was recorded with ``--record``
(signoff-3). The verdict was SIGNOFF PASS.

Cause
-----

In shift mode both of the partition's trees run on ``scan_clk``, so the
lane buffer's crossings, which the functional constraints treat as
asynchronous, become paths inside one clock. The core tree is about 1.1 ns
deeper than the lane tree, and hold missed at nine first synchronizer
stages and at the storage reads:

::

  hold/shift/slow_1p08V_125C  -0.885 ns  u_lane_buffer.write_gray[1] to
    u_lane_buffer.u_write_sync.stage1[1]/D

Every flop of the partition is a scan flop in one of its three chains
(3,500 flops, chains of 1,315, 1,308 and 877), so with ``scan_en`` high no
flop stores its D pin. Hold buffers on these paths would have widened the
Gray bus spread for nothing.

Fix
---

The shift constraints drop hold into the four synchronizers' first stages
and from the lane buffer's storage to any D pin, with setup still timed.
The scan shift simulation now backs these exceptions: every flop model
reports its scan enable at each clock edge, and the run fails if any flop
is clocked with its enable low or has no scan input. On the routed netlist
it saw 14,059,500 flop edges, all with the enable high, and no other flop.
Its fault test ties the enable of one write-pointer synchronizer flop low
and the probes report it (``scripts/test_scan_shift_sim.sh``).

Results
-------

==========================  ====================  ====================
Figure                      signoff-2             signoff-3
==========================  ====================  ====================
verdict                     FAIL                  PASS
shift hold, slow            -0.885 ns             +0.147 ns
shift hold, fast            not met               +0.033 ns
func setup, slow            +0.262 ns             +0.262 ns
func hold, fast             +0.033 ns             +0.033 ns
exceptions                  15                    17
record                      no row                14 figures written
==========================  ====================  ====================

The other figures are those of the second run: static drop 0.10% (VDD)
and 0.06% (VSS), 16.5 mW on the workload, clock pin slew 92 ps, core port
registers within 0.135 ns of their mean (slow), no DRC marker, no LVS
fault.

Not covered by this run: capture mode. With ``scan_en`` low and both trees
on ``scan_clk``, the same crossings are real paths that miss hold, so a
pattern generator must treat the synchronizers' first stages and the lane
buffer's storage reads as unknown in capture. No sign-off mode describes
capture, and no capture pattern was generated.
