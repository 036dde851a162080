Release 1.2: two mends, the partition's ECO stage and a new layout of both levels
==================================================================================

Release 1.2 mends two faults that both block configurations share, and lays
out both levels again from the mended sources. The keep-all ECO of release
1.1 is applied, as before, to the routed base block.

First fire after a core reset
-----------------------------

``fmc_half_control`` reset ``sts_free`` to 0, although a reset leaves both
halves free. Each partition releases its core reset two cycles after the
top, and the transmit sequencer registers ``sts_free`` once more before it
decides a drop, so a first fire strobed at the fourth or fifth ``core_clk``
edge after ``core_rst_n`` rose found no free half. The transmit was dropped
with ``STATUS.overrun``, ``DROP_COUNT`` 1 and no frame, where the
specification (Resets, Transmit sequencer) has it start. ``sts_free`` now
resets to 1, and the sequencer's registered copy to all ones. The other
statuses that a group gives the top (``sts_aligned``, ``sts_open`` and the
pulses) already reset to the state that the reset leaves.

The block bench's ``resets`` run now holds ``core_rst_n`` low for 16 to 19
cycles with every lane running, writes ``CONTROL`` at the third edge and
strobes a first fire at the fourth or fifth. Each transmit must start and
send the reference model's frames. On a copy with the previous half control
and sequencer (run bench-25a) the run fails at its first fire:

::

  [26707] core reset of 16 cycles, write to 0x01 at edge 3, fire of transmit 9 at edge 4
  [26710] ERROR register 0x08 reads 0x00000000, expected 0x00000001 under mask 0xffffffff
  BENCH FAIL

With the mend every run passes in both configurations, and the mutant score
stays 26 of 30 and 19 of 20 in control, with survivors 5, 10, 20, 22 and 108
(bench-25b). The mutant proofs pass on the mended RTL (proofs-2).

Shift-mode hold from the lane buffer storage
--------------------------------------------

The partition's shift constraints dropped hold from the lane buffer storage
to ``all_registers -data_pins``. For ``sg13g2_sdfrbpq_1`` that returns D,
RESET_B, SCD and SCE, so the exception also removed hold on the chain link
from each storage flop to the next flop's SCD, which shift mode must time.
The exception now ends at D pins
(``get_pins -of_objects [all_registers] -filter {name == D}``) in the
partition's shift SDC and in the flat timing run, and the hand-off SDC is
written from it. Its endpoints fell from 927 to 127, and the partition's
excepted endpoints from 1,249 to 449.

Run clean-6
-----------

Run clean-6 was ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 7e87cf4, which holds both mends. The partition's sign-off run failed
two checks:

==================  ===================================================
Check               Miss
==================  ===================================================
slack               shift mode, fast corner: hold -0.030 ns at
                    ``ctl_gate_blocks_q[3]``, and four more core control
                    input registers down to -0.017 ns
electrical          ``g_channel[0].u_sram.u_macro/A_DOUT[16]`` at
                    69.08 fF against 64 fF; ``place8040/X`` with fanout 9
                    against 8
==================  ===================================================

The hold misses run from the ``ctl_*`` ports to D pins, which shift mode
times against the mean ``scan_clk`` arrival over every port register. The
lane tree pulls that reference early, and the route stage repairs hold in
functional mode only. Release 1.1's partition read +0.023 ns of shift-mode
hold at the fast corner.
The SRAM pin drives a NAND gate 231 um away. The block's flow ran on the
failing partition's views to its sign-off run, whose slack, electrical and
clocks checks passed, and the run was then stopped.

The partition's ECO stage
-------------------------

``make group-eco`` (``flow/scripts/group_eco.tcl``) now runs between route
and finish. It extracts the routed partition at sign-off's RC corners and
repairs each mode in a session of its own, reading that mode's SDC. The
shift session repairs hold (6 hold buffers). The functional session buffers
the 13 trace SRAM outputs whose farthest load lies over 150 um away at the
pin, and repairs load, fanout, setup and hold. Each session routes every
signal wire again.

================  =========  =========  =========  =========  =====  ======
Database          setup,     hold,      setup,     hold,      load   fanout
                  slow (ns)  slow (ns)  fast (ns)  fast (ns)  misses misses
================  =========  =========  =========  =========  =====  ======
route, shift      7.960      0.016      7.985      -0.030     1      1
after shift ECO   7.960      0.173      7.985      0.057
route, func       0.628      0.173      2.491      0.057      0      1
after func ECO    0.615      0.175      2.488      0.058      0      0
================  =========  =========  =========  =========  =====  ======

The figures are the stage's own, from ``5_3_eco_shift.rpt`` and
``5_3_eco_func.rpt``; the shift session's extraction gave the same -0.030 ns
as sign-off. The partition's sign-off run on the working build then passed
every check but the record, whose figures it had changed (eco-g1: setup
+0.621 ns, hold +0.058 ns).

Run clean-7
-----------

Run clean-7 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 4f54d10, with ``build/`` an empty folder on the scratch disk, on
2026-12-26, with sign-off command 1.6d. It started at 13:37 and ended at
15:36 with status 2. The partition and the base block passed; three steps
failed on faults of the project's scripts, which were mended and those
steps run again in the same checkout:

=====================================================  ===========  =======
Step                                                   UTC          Minutes
=====================================================  ===========  =======
``fmc_group`` synthesis to views, ECO stage included   13:37-14:04  27
``fmc_group`` sign-off run, recorded, with its steps   14:04-14:38  34
``fmc_top`` flow to GDS (``top-finish``)               14:04-14:38  34
``make eco1``, failed at the chain report              14:38-14:55  17
``fmc_top`` sign-off run, recorded                     14:39-15:20  41
checks of the base block                               15:20-15:36  16
=====================================================  ===========  =======

* ``make eco1`` stopped in its finish stage: the chain report lost chain 13
  after 434 flops at a net that only feeds a FIFO SRAM input. A chain net of
  the new layout also drives a buffer towards that input, and the report
  followed the first buffer that it found. It now follows a buffer only when
  it leads on to the chain's next flop or output. Chains 12 and 13 then read
  1,663 and 1,661 flops, as in release 1.1. The keep-all block's sign-off run
  had started on the finished database and was stopped: its frozen check
  failed, because the ``[frozen]`` table listed the gates that the ECO had
  removed from the previous layout.
* ``make flat-timing`` failed both shift sessions with ``Error:
  flat_timing.tcl, 567 list element in braces followed by "]" instead of
  space``. The same session passed when the file was sourced from another
  script, and failed again with the filter in quotes. The flat run now
  collects the D pins into a variable before the exception.
* ``make eco1-compare`` failed for want of the keep-all block's sign-off run.

Before the keep-all ECO first ran, the checkout was moved to commit 63cb2bc,
which makes that ECO load the procedures that commit 4f54d10 had moved into
a file of their own; without it the ECO would have stopped at its first
stage. Before the keep-all branch ran again, the checkout was moved to commit
44208ed, and before the flat timing ran again to commit 27927e1. Those
commits change only the keep-all ECO's procedure loader and chain report,
the keep-all configuration (``[frozen]`` and goals, below), the flat timing
script, and documents and records, none of which an earlier step of the run
reads. The rerun of ``make eco1`` ran only its finish stage, since the
stamps of the earlier stages held.

The keep-all ECO on the new base block
--------------------------------------

The ECO applies the same patch, but the routed logic that its generator can
take gates from is new. It adds 58 gates and the 2 registers, and repair adds
8 fanout buffers, so 68 cells (the earlier layout: 52, 2, and 5 buffers and a
delay cell, 60 in all). It removes 41 gates of the old next-state logic of
the keep mask and of read data bit 0, moves none, and routes 238 nets again.
A sign-off run with only the frozen and goals checks read these counts
(68 cells added against the earlier goal of 60). The configuration's goals
were counts of the ECO on the previous layout, taken so that a later run of
the same ECO that changes more fails, so they are now this ECO's counts on
the new base block: at most 68 cells added, 41 removed, none moved and 238
nets rerouted. The ``[frozen]`` table lists the 41 removed gates by their new
names.

Verdicts
--------

==============  ===========================================================
Configuration   Recorded run
==============  ===========================================================
fmc_group       clean-7: SIGNOFF PASS, 29 checks passed; frozen, rebuilt,
                levels, faults and record not applicable
fmc_top         clean-7: SIGNOFF PASS, 30 checks passed, DRC, LVS and
                mutants among them, 26 of 30 caught and 19 of 20 in control;
                frozen, rebuilt, faults and record not applicable
fmc_top_eco1    run again in clean-7's checkout at commit 44208ed: SIGNOFF
                PASS, 31 checks passed, DRC, LVS, equivalence, frozen, goals
                and mutants among them, 26 of 30 caught and 19 of 20 in
                control; rebuilt, faults and record not applicable
==============  ===========================================================

The partition's scripts (scan shift of its 3 chains, the Gray-bus report,
the four-state reset simulation, the mutant proofs and their fault run)
passed in clean-7. So did the base block's: the netlist reset check, the ECO
timing comparison and its fault run, the scan shift of 14 chains, the
release check and its fault run, the clock trees, the flat Gray buses and
electromigration with its fault run, and flat timing on its second run. The
keep-all block's checks ran after its sign-off run: the reset simulation of the patched RTL and of both netlists,
the ECO timing comparison (0.000 ns), the scan shift of 14 chains with
chains 12 and 13 at 1,663 and 1,661 flops, the release check on the patched
RTL and on the routed netlist (7 cycles), flat timing in both modes at both
corners (+0.085 ns setup, +0.058 ns hold), the clock trees (``core_clk``
3.832 ns and 0.443 ns at the slow corner), the 16 flat Gray-bus checks and
electromigration (0.30 of the limit, block VSS Metal1). ``make
eco1-compare`` then wrote ``runs/eco1_before_after.rst`` again.

================================  ===================  ===================
Figure                            Release 1.1          Release 1.2
================================  ===================  ===================
partition setup, hold             +0.699, +0.023 ns    +0.621, +0.058 ns
partition excepted endpoints      1,249                449
base block setup, hold            +0.051, +0.051 ns    +0.180, +0.096 ns
keep-all block setup, hold        +0.086, +0.051 ns    +0.179, +0.096 ns
flat setup, hold (base block)     +0.051, +0.023 ns    +0.086, +0.058 ns
core_clk insertion, skew (slow)   4.115, 0.668 ns      3.831, 0.442 ns
die                               9,995,200 um2        10,003,785 um2
power at the workload             91.1 mW              91.5 mW
================================  ===================  ===================

The partition's synthesized cells rose from 20,124 to 20,181, and its
outline, which the floorplan derives from the synthesized area, grew by
0.09%, so the block's die grew with it. The M2.d marker that the kit's extra rules had shown inside
``u_group0`` in release 1.1's keep-all block is not in release 1.2: every
extra rule run of both blocks holds no marker.

Hand-off
--------

``make handoff`` built every view of both levels and both blocks from
clean-7's build at commit 27927e1 on a clean tree, and its check passed 69
of 69 (excerpt of the manifest in ``runs/handoff_manifest.txt``, naming the
three runs with verdict PASS). ``make timing-summary-eco1`` and ``make
gray-doc-eco1`` wrote ``doc/timing_summary.rst`` and ``doc/gray_buses.rst``
again from the same build, at commit 59e9049. The timing summary first
stopped on its own cross-check of the keep-all block's IR drop, whose rail
log printed 2.20 mV and whose report printed 2.19 mV for one 2.195 mV value;
the cross-check now allows one 0.01 mV step between the two.

Release runs
------------

``signoff run --release`` ran in clean-7's checkout, each with its own
``--out`` and 3 cores, beside clean-7: release-10 (fmc_group, 14:05-14:14),
release-11 (fmc_top, 14:39-15:05) and release-12 (fmc_top_eco1,
15:20-15:44). Each gives SIGNOFF PASS, with 30, 31 and 32 checks passed. Their
check lines are in ``runs/release_1_2_checks.txt``.

What is not covered
-------------------

No ``make signoff`` of release 1.2's commit has run through from an empty
build: the three steps above ran again after their mends. The cause of the
flat session's stop was not found. The keep-all configuration's goals were
set from the ECO's own counts after it had run. No fire can start a
transmit at the third edge after a core reset, because the reset clears
``CONTROL.enable`` and a write at that edge takes effect later, so the
bench's earliest starting fire is at the fourth edge.
