Release 1.2.2: antenna diodes at the partition inputs of the top
===============================================================

Release 1.2.2 changes no RTL. At the top, a diode now stands outside each
partition's edge at every partition input that logic drives, and both blocks
are laid out again from global routing on; the partition's layout is the
same as release 1.2.1's. The keep-all ECO keeps each resized cell of the
start at its place.

What release 1.2.1 left failing
-------------------------------

Release 1.2.1's strict antenna reading (``make antenna-check``) failed on
both blocks at four gates, 447.1 and 262.3 against 200, summed up to Metal4:
the input gates of ``hold10662``, a ``sg13g2_dlygate4sd3_1`` that the
partition's shift-mode hold repair put behind the input port
``ctl_seq[15]``, in ``u_group2`` and ``u_group3`` (run clean-8,
``runs/release_1_2_1.rst``). The partition puts a diode beside each load of
its input ports, but the legalizer placed that one 43 um from its gate, and
the wire meets it only above Metal4, the partitions' pin metal. At the top,
the top's wire into the pin then counts against the gate up to Metal4. In
the partition, 67 of the 136 port-load diodes stand more than 10 um from
their gate (up to 83.6 um), so any partition input with a long top wire
could fail the same way.

The mend
--------

``place_diodes`` (``flow/scripts/diodes.tcl``) now treats a partition's input
as it treats an SRAM's: every input of a hardened block that logic drives
gets a ``sg13g2_antennanp`` just outside the block's nearest edge, level with
the pin, past the placement halo, and the gate that it serves is the pin.
Tied inputs keep their tie cell. The partition's own flow has no hardened
block but its SRAMs, so its diodes are as before. The top's route stage
frees the channel wires (kept from repair until then) before it places the
diodes, since a channel wire ends at a partition input and odb refuses a new
pin on a net kept from change (ODB-0373, seen on the first start of clean-9).

Distances from each diode to its gate once placed, from the route stages'
``5_1_diodes.rpt`` and, where the ECO stages added diodes, their last
report (run clean-9):

=========  ==================  ======  =========  ======  ==========  ==========
Level      Kind                Diodes  Median um  Max um  Over 10 um  Gate moved
=========  ==================  ======  =========  ======  ==========  ==========
fmc_group  port load           136     9.6        83.6    67          9
fmc_group  SRAM input          232     9.1        23.0    65          0
fmc_group  SRAM output load    128     1.9        12.8    6           0
fmc_top    port load           261     1.4        18.9    5           0
fmc_top    SRAM input          220     13.2       42.8    112         108
fmc_top    partition input     493     10.3       23.6    294         1
fmc_top    block output load   664     1.4        15.8    9           0
=========  ==================  ======  =========  ======  ==========  ==========

A partition-input diode's distance runs from the pin's centre, and the
first 5 um of it are the halo and the step past it. "Gate moved" counts
diodes whose gate was later put behind a new buffer: the top's ECO put one
buffer in front of a partition input, and that new net got a diode of its
own.

The keep-all ECO's resized cells
--------------------------------

On the new layout the keep-all ECO's repair upsized ``_27436_``
(``sg13g2_nor3_1`` to ``_2``), and the legalizer moved it 1.92 um to make
room, which the frozen placement fails (third start of clean-9). After each
round's legalization, ``flow/scripts/eco1_repair.tcl`` now puts every moved
cell of the start back at its place, at its new size if that fits between
the start's cells there and else at its old size, kept from repair; the new
cells are then legalized around the start's. In clean-9 ``_27436_`` did not
fit and kept its old size, and the round ended with no limit missed.

Run clean-9
-----------

Run clean-9 is ``make signoff SIGNOFF_ARGS=--record`` in the checkout and
build of release 1.2.1's run clean-8 (8 threads for every flow session, as
before), on 2026-12-27, with sign-off command 1.6d. Each stage ran again only
where its inputs' content had changed. It was started four times:

=============================================================  ===========  ========
Start                                                          UTC          Commit
=============================================================  ===========  ========
first: stopped at once, to add ``SIGNOFF_ARGS=--record``       11:34        e51078a
second: the partition's route, ECO, finish and views; the      11:35-12:02  e51078a
top's route stage stopped on ODB-0373
third: the partition's steps, recorded sign-off run            12:04-13:05  61a1944,
(SIGNOFF PASS); the top from its route stage to its finish;                 7cee1f1
the keep-all ECO, whose sign-off run failed its frozen
placement; stopped during the base block's sign-off run
fourth, the run recorded here: every flow stage of both        13:07-15:15  0fb28bd
levels kept; the partition's steps; the keep-all ECO from its
repair stage, its recorded sign-off run and scripts; the
base block's recorded sign-off run and scripts
=============================================================  ===========  ========

* Release 1.2.2 changes ``flow/scripts/diodes.tcl``, which the partition's
  route and ECO stages read, so the second start routed the partition again.
  The partition has no hardened block but its SRAMs, and its four views came
  out byte for byte as clean-8's, so none of the top's stages before its
  route stage ran again.
* The second start's top route stage stopped when odb refused the new
  diode on a channel wire, which the stage keeps from repair until then
  (ODB-0373). Commit 7cee1f1 frees those wires before the diodes go in. The
  third start began at commit 61a1944, whose message was then rewritten as
  7cee1f1's, with the same tree; the checkout was moved to 7cee1f1 at once.
* In the third start the keep-all sign-off run failed its frozen placement
  on ``_27436_`` (see above). It was stopped, with the base block's sign-off
  run, and commit a8c0fb1 mended the ECO. A scratch copy of the keep-all
  build ran the new repair stage (eco1-t1) before the fourth start reached
  it.
* The fourth start ran through to its end and exited in error: the flat
  clock-tree check of both blocks (``make clock-tree``, ``make
  eco1-clock-tree``) failed on the antenna diode that now stands beside each
  partition's ``lane_clk`` pin. The check took any leaf pin on the wire from
  the block pin to the partition pin for a cell between them. The diode has
  no output and its capacitance is in the wire's parasitics, so commit
  b93c561 lets the check pass over an antenna diode. Both checks then ran
  by hand on clean-9's build and passed. ``make clock-tree-faults`` still
  caught its five bad inputs, and a sixth, added with the mend, in which a
  buffer takes the place of the diode on ``lane_clk0``'s wire: the check
  fails it, ``lane_clk0 reaches diode_port_12/A outside u_group0/ before
  the partition pin``. Every other step passed.

Verdicts
--------

==============  ===========================================================
Configuration   Recorded run (fourth start, commit 0fb28bd)
==============  ===========================================================
fmc_group       SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels,
                faults and record not applicable
fmc_top         SIGNOFF PASS, 30 checks passed, DRC, LVS and mutants among
                them, 26 of 30 caught and 19 of 20 in control; frozen,
                rebuilt, faults and record not applicable
fmc_top_eco1    SIGNOFF OPEN, 30 checks passed, DRC, LVS, equivalence,
                frozen and mutants among them; goals open, 81 cells added
                against 68 and 317 nets rerouted against 238, both in
                ``signoff/pending``
==============  ===========================================================

The partition's scripts passed: scan shift of its 3 chains, the Gray-bus
report, the four-state reset simulation, the mutant proofs and their fault
run, the antenna reading's fault run and its reading (0 gates over the
limit). The base block's scripts passed: the netlist reset check, the ECO
timing comparison (0.000 ns) and its fault run, the scan shift of 14 chains
(chains 12 and 13 at 1,661 flops), the release check (7 cycles) and its
fault run, flat timing in both modes at both corners (+0.079 ns setup,
+0.058 ns hold), the 16 flat Gray-bus checks, electromigration (0.25 of the
limit, block VSS Metal1) with its fault run, and the strict antenna reading
(0 gates over the limit); the clock trees passed once mended (``core_clk``
3.868 ns and 0.518 ns at the slow corner). The keep-all block's scripts
passed: the reset simulation of the patched RTL and of both netlists, the
ECO timing comparison (0.000 ns), the scan shift of 14 chains (chain 13 at
1,663 flops), the release check on the patched RTL and on the routed
netlist (7 cycles), flat timing (+0.094 ns setup, +0.058 ns hold), the 16
flat Gray-bus checks, electromigration (0.25 of the limit) and the strict
antenna reading (0 gates over the limit); the clock trees passed once
mended (``core_clk`` 3.864 ns and 0.537 ns at the slow corner). ``make
eco1-compare`` wrote ``runs/eco1_before_after.rst`` again.

The keep-all ECO's goals
------------------------

The ECO added its 58 gates and 2 flops as on release 1.2.1's layout. Its
repair added 21 buffers, where clean-8's added 9: 11 for fanout, because
eight nets that the new gates read already drove 8 loads on this layout,
and 10 on nets whose slew or load came within the repair's 25% margin of
its limit, three of them bits of ``u_output.word_data``, which the ECO does
not change. The repair runs on the whole block. The edit routed 135 nets
again and the repair 40; the command counts 317 nets whose wires differ from
the start's. The goals are the ECO's counts on release 1.2's layout and
stay as they are; both misses stand in ``signoff/pending``.

================================  ===================  ===================
Figure                            Release 1.2.1        Release 1.2.2
================================  ===================  ===================
partition setup, hold             +0.712, +0.058 ns    +0.712, +0.058 ns
base block setup, hold            +0.053, +0.039 ns    +0.087, +0.030 ns
keep-all block setup, hold        +0.143, +0.039 ns    +0.089, +0.031 ns
flat setup, hold (base block)     +0.053, +0.058 ns    +0.079, +0.058 ns
core_clk insertion, skew (slow)   3.842, 0.461 ns      3.868, 0.518 ns
partition cells, cell area        26,185, 429,679 um2  26,185, 429,679 um2
base block cells, cell area       24,360, 405,116 um2  24,850, 408,265 um2
die                               10,003,785 um2       10,003,785 um2
power at the workload             91.5 mW              91.5 mW
================================  ===================  ===================

The block's hold figure is the shift mode's at the fast corner, as before.
The base block's excepted endpoints rose from 44 to 60 with the same
constraints; the cause was not looked into.

Hand-off
--------

``make handoff`` built every view of both levels and both blocks from
clean-9's build at commit 6e9fe8f on a clean tree, and its check passed 69
of 69 (excerpt of the manifest in ``runs/handoff_manifest.txt``; it names
the keep-all run with verdict OPEN). ``make timing-summary-eco1`` and
``make gray-doc-eco1`` wrote ``doc/timing_summary.rst`` and
``doc/gray_buses.rst`` again from the same build and commit, and
``scripts/cell_kinds.py`` wrote ``runs/cells.rst``.

Release runs
------------

``signoff run --release`` ran in clean-9's checkout at commit 0fb28bd, each
with its own ``--out``: release-16 (fmc_group, 3 jobs, 13:25-13:36) and
release-17 (fmc_top, 4 jobs, 14:49-15:11) give SIGNOFF PASS with 30 and 31
checks passed. The keep-all block's release run was not made, since its
goals stand open. The check lines are in ``runs/release_1_2_2_checks.txt``.

The command's antenna check
---------------------------

Tried again with signoff 1.6d on release 1.2's partition (run
tool-retry-1, ``signoff run --only antenna`` on repro-1's build), the
command's antenna check still passes the GDS that the strict reading fails
(antenna-r1), so the ``tool:`` row stands.

What is not covered
-------------------

No ``make signoff`` of release 1.2.2 has run from an empty build: clean-9
ran in clean-8's checkout, and its layouts came from its earlier starts
there. Its last start exited in error on the clock-tree check of both
blocks, which passed by hand once mended; ``make signoff`` was not run again
after the mend. The keep-all ECO's
goals are missed. The cause of the base block's larger count of excepted
endpoints was not looked into.
