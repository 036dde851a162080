Second full sign-off run of the partition
=========================================

The partition was taken again through clock trees, routing, fill, GDS and
views, with the fixes for the misses of the first run, and the sign-off
command was run on it in full (signoff-2). The RTL and the placement are
those of the first run.

Fixes
-----

The lane clock mux was fixed on the bottom row in the orientation it had
from placement, which is turned against that row, so its rails sat on the
opposite supply. The clock stage now gives each fixed mux the orientation
of its row and runs ``check_power_grid`` on both nets before it saves.
Run on the first run's clock-tree database, the check stops as it should:

::

  [WARNING PSM-0039] Unconnected instance u_lane_clock_mux.u_cell/VSS at
    location (879.566um, 11.011um).
  [ERROR PSM-0069] Check connectivity failed on VSS.

The SRAM data inputs read up to 0.44 ns of slew in the flow and 0.79 ns in
sign-off. Their wires cross the pin bands, whose coupling the estimate
leaves out, and ``repair_design`` did not touch them even at half the
limit. The routing stage now gives every SRAM input a ``sg13g2_buf_4`` of
its own (127 drivers resized, 82 buffers added), and routing keeps 0.05 ns
more hold margin than the clock stage for the same reason.

The chain ports get one delay cell each, because shift mode times them
against the mean ``scan_clk`` arrival, which the core tree sets.

Results
-------

The verdict was FAIL. Every check passed or is open except five, which
fail only because their pending rows (grid, routing, ir, drc, lvs) and the
one for electrical no longer cover any miss.

===========  ======  ===========================================================
Check        Result  Figure
===========  ======  ===========================================================
slack        open    func: setup +0.262 ns (slow), hold +0.147 (slow),
                     +0.082 (typ), +0.033 ns (fast); shift: hold -0.885 ns
electrical   pass    no pin over its limit (stale pending row)
grid, ir     pass    static drop 0.10% (stale pending rows)
routing      pass    router violations 0 (stale pending row)
drc, lvs     pass    0 markers, no short (stale pending rows)
clocks       pass    clock pin slew 92 ps, port registers within 0.21 ns
power        pass    16.5 mW on the workload
placement    pass    25,754 cells, 427,620 um2
record       open    no row in ``runs/signoff.csv``
===========  ======  ===========================================================

The other checks (bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, antenna, macros, corners, parasitics, sdc,
constrained, exceptions, goals) passed.

Clock trees
-----------

The windows below come from the routed database, extracted at nominal RC,
without derates, with the SRAM clock pins counted in the core window.

=========================  ===================  ===================
Figure                     Slow corner          Fast corner
=========================  ===================  ===================
core flops                 2.00 to 2.32 ns      0.90 to 1.07 ns
core SRAM clock pins       1.98 to 2.01 ns      0.90 to 0.92 ns
core window                0.34 ns              0.17 ns
lane flops                 0.79 to 1.22 ns      0.36 to 0.54 ns
lane input registers       0.95 to 0.97 ns      0.41 to 0.42 ns
=========================  ===================  ===================

The partition's core insertion is 2.32 ns and its window 0.34 ns, so the
top's tree may take up to 2.78 ns and must bring the four partition pins
within 0.36 ns of one another. No delay cell sits on a lane input path.
The Gray-bus report passes at both corners (spread at most 0.08 ns,
arrival at most 0.44 ns).

Open items
----------

The remaining miss is shift-mode hold from the Gray write pointer and the
lane's running flag into their synchronizers' first stages (9 endpoints at
the slow corner, worst -0.885 ns). In shift mode both trees run on
``scan_clk``, so these functional crossings become ordinary paths. The
first stages are in no chain and nothing takes their value in shift mode,
and the scan flops there select their chain input. With these two hold
exceptions added to the shift constraints, a session on this layout found
no hold miss at either corner:

::

  set_false_path -hold -to [get_pins -hierarchical {*u_write_sync.stage1*/D
    *u_running_sync.stage1*/D *u_read_sync.stage1*/D *u_stop_sync.stage1*/D}]
  set_false_path -hold -from [get_cells -hierarchical
    *u_lane_buffer.g_entry*entry_data*] -to [get_pins -hierarchical */D]

Padding those paths with hold buffers instead would spend the Gray bus
spread (design review table, O1). The run is not recorded in ``runs/signoff.csv``,
and the top was not run against these views.
