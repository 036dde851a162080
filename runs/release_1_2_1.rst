Release 1.2.1: antenna diodes at the edges of hardened blocks
=============================================================

Release 1.2.1 changes no RTL. It puts antenna diodes at the edges of the
hardened blocks, adds a strict antenna reading of each level's GDS to
``make signoff``, and lays out both levels again; the keep-all ECO is applied
to the new base block.

The strict antenna reading
--------------------------

The kit's antenna rule sums, layer by layer, the metal that reaches a gate
without passing a diffusion, over the gate's area, against a limit of 200. A
driver or a diode counts only from the metal that joins it to the gate.
``make antenna-check`` (``flow/antenna.mk``) reads a level's GDS, SRAMs and
partitions included, with a copy of the kit's antenna deck written at run
time with three edits: the limit without a diode always holds, each layer's
ratio is read with the diffusions in the net, and a layer adds nothing once
a diffusion joins the gate through the metals up to it.
``scripts/antenna_check.py`` lists every gate that the copy reports and fails
on any, and on a run that stops short. ``make antenna-check-faults`` plants
three bad inputs and each fails the reading: a gate joined to its diffusion
only on Metal4 (388.9 on Metal3; the kit's own deck passes it), a run log cut
before the deck's last rule, and a kit deck in which one edit finds nothing
to change.

The command's antenna check runs ``check_antennas``, which does not reckon a
net so and sees an SRAM or a partition only through its LEF. It stays a
``tool:`` row in ``signoff/pending``, and the strict reading stands in for it.

Run repro-1 rebuilt release 1.2's partition (``make group-finish`` from a
clean clone of commit 59576b9, 8 threads, as every flow run here). Its make
was stopped after the route stage had written its database, and the stages
after it ran from that database. The strict reading of its GDS (antenna-r1,
8 minutes with 4 threads) fails:

::

  strict antenna reading of fmc_group: 2 gates over the limit
  gate at (375.530, 520.220) size 0.130 x 0.560 um, worst 245.7 at Ant.b_Metal4; rules: Ant.b_Metal3, ...
  gate at (375.530, 521.820) size 0.130 x 0.985 um, worst 245.7 at Ant.b_Metal4; rules: Ant.b_Metal3, ...

Both gates lie inside ``g_channel[1]``'s SRAM, 47 um above its address pins
``A_ADDR[9]`` (net ``net8580``, at x 376.0 um, whose driver stands 637 um away
by Manhattan distance) and ``A_ADDR[6]`` (at x 375.5 um, driver 110 um away).
The reading does not say which of the two pins the gates belong to.

Antenna diodes
--------------

``flow/scripts/diodes.tcl`` puts a ``sg13g2_antennanp`` beside every gate that
a wire across a hardened block's edge reaches: every load of an input port,
every SRAM input that logic drives (outside the SRAM's edge at the pin, past
the placement halo), and every load of an SRAM's or, at the top, a
partition's output. Tied SRAM inputs have a tie cell beside the pin, and a
partition's inputs have their diodes inside the partition. Each diode names
the gate it serves, so the procedure adds only what is missing; the route
stages call it after repair at global route, and every ECO session before it
routes again.

Distances from each diode to its gate once placed, from the route stages'
``5_1_diodes.rpt`` and the ECO stages' reports (run clean-8):

=========  ==================  ======  =========  ======  ==========  ==========
Level      Kind                Diodes  Median um  Max um  Over 10 um  Gate moved
=========  ==================  ======  =========  ======  ==========  ==========
fmc_group  port load           136     9.6        83.6    67          9
fmc_group  SRAM input          232     9.1        23.0    65          0
fmc_group  SRAM output load    128     1.9        12.8    6           0
fmc_top    port load           257     1.4        12.0    1           0
fmc_top    SRAM input          220     13.2       42.8    112         108
fmc_top    block output load   664     1.4        15.8    5           0
=========  ==================  ======  =========  ======  ==========  ==========

"Gate moved" counts diodes whose gate was later put behind a new buffer,
which took the diode's gate to a new net: the partition's shift-mode hold
repair buffered 9 port loads, and the top's ECO put a buffer at each of 108
FIFO SRAM inputs. Each such new load got a diode of its own, and the first
diode stays on the upstream net.

Run clean-8
-----------

Run clean-8 began as ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of commit a9c8bd0, with ``build/`` an empty folder on the scratch disk,
on 2026-12-27, with sign-off command 1.6d. Three things stopped parts of it,
and the parts after them ran again in the same checkout:

============================================================  ===========  ========
Step                                                          UTC          Commit
============================================================  ===========  ========
``fmc_group`` synthesis to views                              06:43-07:20  a9c8bd0
``fmc_group`` sign-off run, recorded, with its scripts        07:20-08:01  a9c8bd0
``fmc_top`` flow to the ECO, stopped on three load misses     07:20-08:17  a9c8bd0
``fmc_top`` margin stage and finish                           08:20-08:29  1453a53
``make signoff`` again, the partition's steps left out:       08:30-09:24  1453a53
netlist reset check, ``fmc_top`` sign-off run, recorded
keep-all branch, stopped on a clock leaf over its fanout      08:30-08:52  1453a53,
limit, and the ECO of commit 555b0bb, stopped after its edit               555b0bb
keep-all branch by hand: ``make eco1``, recorded sign-off     08:53-10:40  f3ed228
run, then each keep-all script
``fmc_top`` scripts by hand after the sign-off run            09:30-10:16  f3ed228
============================================================  ===========  ========

* The top's ECO ended its fourth round with three long partition control
  nets at 0.60 to 0.65 pF against 0.60 pF, each driven by a
  ``sg13g2_buf_2``. Each round had upsized the drivers that it saw missing,
  and the new routes took others just under their limit over it. The margin
  stage (``top-eco-margin``, commit 1453a53) read the ECO's database with the
  slow corner's capacitance raised by a tenth, upsized 13 drivers (11
  ``sg13g2_buf_2`` to ``_4``, 2 ``sg13g2_buf_1`` to ``_2``), moved or resized
  21 cells and routed once more: no load, slew or fanout miss, setup +0.053 ns
  at the slow corner and hold +0.061 ns at the fast one, by the stage's own
  extraction. The stamps of the top's earlier stages held, so only the margin
  stage and the finish ran.
* ``make signoff`` was then started again with ``SIGNOFF_GROUP_STEPS`` empty,
  since none of the partition's inputs had changed. Its keep-all ECO took
  the clock leaf of ``u_regfile.abandon_count[5]`` for both new flops, chosen
  from their first place, 590 um from one of them. Antenna repair put two
  diodes on that clock wire, and the leaf drove 10 loads against the fanout
  limit of 8 (``eco1_repair.rpt``). The keep-all branch was stopped. Commit
  555b0bb chose the leaf from where the flop stands once placed by its data;
  the second flop's nearest register on a leaf with room still lay 453 um
  away, and that ECO was stopped after its edit. Commit f3ed228 moves each
  new flop beside that register. The keep-all branch then ran by hand, step
  by step as ``make signoff`` lists it.
* The kill that stopped the ECO of commit 555b0bb also ended the shell of
  the second ``make signoff``, whose command line held the keep-all log's
  name.
  The base block's sign-off run, already started, ran to its end; the base
  block's scripts that follow it ran by hand from 09:30, in the order that
  ``make signoff`` gives.

Commits 1453a53, 555b0bb and f3ed228 change the top's stages after its ECO,
the keep-all ECO's edit, ``flow/antenna.mk`` and documents. No stage that ran
before them reads the first two. The partition's strict antenna reading and
its fault run ran with commit a9c8bd0's ``flow/antenna.mk``, which wrote the
strict deck to one shared file and planted two bad inputs; the later ones
write it into each run's own folder and plant a third (a kit deck that one
edit leaves unchanged).

Verdicts
--------

==============  ===========================================================
Configuration   Recorded run
==============  ===========================================================
fmc_group       clean-8 at a9c8bd0: SIGNOFF PASS, 29 checks passed; frozen,
                rebuilt, levels, faults and record not applicable
fmc_top         clean-8 at 1453a53: SIGNOFF PASS, 30 checks passed, DRC,
                LVS and mutants among them, 26 of 30 caught and 19 of 20 in
                control; frozen, rebuilt, faults and record not applicable
fmc_top_eco1    clean-8 at f3ed228: SIGNOFF FAIL, 30 checks passed, DRC,
                LVS, equivalence, frozen and mutants among them; goals
                failed, 69 cells added against 68 and 267 nets rerouted
                against 238 (``signoff/pending`` now lists both)
==============  ===========================================================

The partition's scripts passed: scan shift of its 3 chains, the Gray-bus
report, the four-state reset simulation, the mutant proofs and their fault
run, the antenna reading's fault run and its reading (0 gates over the
limit). The base block's scripts passed but one: the netlist reset check,
the ECO timing comparison (0.000 ns) and its fault run, the scan shift of 14
chains, the release check (7 cycles) and its fault run, flat timing in both
modes at both corners (+0.053 ns setup, +0.058 ns hold), the clock trees
(``core_clk`` 3.842 ns and 0.461 ns at the slow corner), the 16 flat
Gray-bus checks, and electromigration (0.25 of the limit, block VSS Metal1)
with its fault run. The strict antenna reading of the base block failed:

::

  strict antenna reading of fmc_top: 4 gates over the limit
  gate at (3078.380, 1768.265) size 0.130 x 0.420 um, worst 447.1 at Ant.b_Metal4; rules: Ant.b_Metal4, ...
  gate at (3078.380, 1770.230) size 0.130 x 0.420 um, worst 447.1 at Ant.b_Metal4; rules: Ant.b_Metal4, ...
  gate at (4189.580, 1768.265) size 0.130 x 0.420 um, worst 262.3 at Ant.b_Metal4; rules: Ant.b_Metal4, ...
  gate at (4189.580, 1770.230) size 0.130 x 0.420 um, worst 262.3 at Ant.b_Metal4; rules: Ant.b_Metal4, ...

Both pairs are the input gates of ``hold10662``, a ``sg13g2_dlygate4sd3_1``
inside ``u_group2`` and ``u_group3`` at (815.0, 1727.5) um in the
partition, which the partition's shift-mode hold repair put behind the input
port ``ctl_seq[15]``. Its diode, ``diode_port_34``, stands at (803.5, 1685.9)
um, 43 um away, and the wire meets it above Metal4, so the top's wire to
that pin counts up to Metal4. In ``u_group0`` and ``u_group1`` the same net
stays under the limit.

The keep-all block's scripts passed but two, the scan check and the strict antenna reading: the reset simulation of the
patched RTL and of both netlists, the ECO timing comparison (0.000 ns), the
release check on the patched RTL and on the routed netlist (7 cycles), flat
timing in both modes at both corners (+0.078 ns setup, +0.058 ns hold), the
clock trees (``core_clk`` 3.842 ns and 0.473 ns at the slow corner), the 16
flat Gray-bus checks and electromigration (0.25 of the limit). Its scan check
failed as it stood at f3ed228: the 14 chains shifted clean, but the check
expected the two new flops on chain 12, and they now follow
``u_regfile.abandon_count[5]`` on chain 13 (1,663 flops; chain 12 is 1,661).
Commit 5cfdcd4 moves the expectation to chain 13, and the integration notes
say so; run again at commit 5cfdcd4, the check passed: 14 chains, chain 12 at 1,661 and chain 13 at 1,663 flops, no mismatch.
The strict antenna reading of the keep-all block fails at the same four gates
as the base block's, with the same figures.

``make eco1-compare`` then wrote ``runs/eco1_before_after.rst`` again.

================================  ===================  ===================
Figure                            Release 1.2          Release 1.2.1
================================  ===================  ===================
partition setup, hold             +0.621, +0.058 ns    +0.712, +0.058 ns
base block setup, hold            +0.180, +0.096 ns    +0.053, +0.039 ns
keep-all block setup, hold        +0.179, +0.096 ns    +0.143, +0.039 ns
flat setup, hold (base block)     +0.086, +0.058 ns    +0.053, +0.058 ns
core_clk insertion, skew (slow)   3.831, 0.442 ns      3.842, 0.461 ns
partition cells, cell area        25,821, 427,806 um2  26,185, 429,679 um2
base block cells, cell area       23,716, 401,133 um2  24,360, 405,116 um2
die                               10,003,785 um2       10,003,785 um2
power at the workload             91.5 mW              91.5 mW
================================  ===================  ===================

The block's hold figure is the shift mode's at the fast corner, as before.
The base block's excepted endpoints rose from 24 to 44 with the same
constraints; the cause was not looked into.

Hand-off
--------

``make handoff`` built every view of both levels and both blocks from
clean-8's build at commit f3ed228 on a clean tree, and its check passed 69
of 69 (excerpt of the manifest in ``runs/handoff_manifest.txt``; it names
the keep-all run with verdict FAIL). ``make timing-summary-eco1`` and ``make
gray-doc-eco1`` wrote ``doc/timing_summary.rst`` and ``doc/gray_buses.rst``
again from the same build, at commit 2e83e14, whose scripts differ from
f3ed228's only in the keep-all scan check's chain and the release name that
both generators print.

Release runs
------------

``signoff run --release`` ran in clean-8's checkout, each with its own
``--out``: release-13 (fmc_group, 3 jobs, 09:30-09:44) gives SIGNOFF PASS
with 30 checks passed. The base block's first release run (release-14)
failed only its record check, because ``runs/signoff.csv`` in the checkout
had been set back to release 1.2's figures while it ran, for the hand-off
build on a clean tree; release-15 ran it again with clean-8's figures in
place (4 jobs, 10:03-10:39) and gives SIGNOFF PASS with 31 checks passed. The keep-all block's release run was not made,
since its goals stand open. The check lines are in
``runs/release_1_2_1_checks.txt``.

What is not covered
-------------------

No ``make signoff`` of release 1.2.1's commit has run through from an empty
build: clean-8 stopped twice for mends, and its later steps ran again or by
hand in the same checkout. The top's diodes do not include one beside each
partition input pin, and the strict reading fails at two such nets. The
keep-all ECO's goals are missed. The cause of the base block's larger count
of excepted endpoints was not looked into.
