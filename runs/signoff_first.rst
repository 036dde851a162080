First full sign-off run of the partition
========================================

The partition was taken through clock trees, routing, fill, GDS and views
(flow of commit 6266e4a, RTL equal to a9e8399's) and the sign-off command was
run on it in full. The verdict was FAIL. The run is not recorded in
``runs/signoff.csv`` yet.

Results
-------

===========  ======  =============================================================
Check        Result  Figure
===========  ======  =============================================================
bench        pass    drain 4,154 cycles
coverage     pass    lines 100.0%, branches 98.6%
mutants      pass    90% of all, 85% of control
gatesim      pass
equiv, rtl   pass
crossings    pass    2,130 crossings
placement    pass    25,506 cells, 422,782 um2
antenna      pass
power        pass    16.4 mW on the workload
clocks       pass    core latency 2.25 ns, lane 1.16 ns (slow), clock slew 92 ps
slack        fail    func: setup +0.735 ns, hold +0.098 ns (slow), +0.004 ns (fast);
                     shift: hold -0.877 ns
electrical   fail    19 SRAM write-data pins over their slew limit
grid         fail    lane clock mux cut off from VDD and VSS
routing      fail    1 short (router violations 0)
ir           error   supply nets not in one piece
drc          fail    43 violations, all in one cell
lvs          fail    1 short
structure    fail    constant ``grp_flags[3]`` and unread ``ctl_gate_blocks[5]``,
                     since listed with reasons
record       error   no row in ``runs/signoff.csv``
===========  ======  =============================================================

Causes
------

Five failures have one cause. The lane clock mux ``u_lane_clock_mux.u_cell``
sits in the bottom row at (876.5, 7.3) um, beside the lane pins, where its
rails do not reach the grid:

::

  connected/VDD: 8 pins and shapes are cut off: u_lane_clock_mux.u_cell/VDD,
    Metal1 (876.480um, 7.340um) - (877.455um, 7.780um) ...
  shorts: 1 shorts: VDD to VSS on Metal1 at 879.120 7.560 um
  rule/NW.a: 4 of 'Min. NWell width = 0.62' at (876.48, 9.45) ...

The clock-tree stage fixes each clock mux on the row below its clock pin, so
that the pin drives a short wire (see the clock-tree record). This cell's
place or orientation there leaves its rails off the grid; which of the two
was not yet examined. The next run checks the fixed muxes against the rows
and the grid (check_power_grid) before routing.

The shift-mode hold misses are the Gray pointer crossings, which are false
for hold in functional mode but are ordinary ``scan_clk`` paths in shift
mode:

::

  hold/shift/slow_1p08V_125C: -0.87653 ns, u_lane_buffer.write_gray[3]/Q to
    u_lane_buffer.u_write_sync.stage1[3]/D; 14 of 7237 endpoints miss

The flow repairs hold in functional mode only. The next run repairs hold
with the shift constraints loaded as well, which the design review listed as
a suspected case.

The SRAM write-data pins are driven by the accumulators across the pin band
(worst ``B_DIN[18]`` 0.751 ns against 0.595 ns). ``repair_design`` after
routing did not see the SRAM's own slew limit at the slow corner; the next
run repairs them before routing.

Not run
-------

The top level has no back end yet, so neither its sign-off run nor the flat
timing, clock insertion across levels or IR drop per level were measured.
