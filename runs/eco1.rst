Release 1.1: the keep-all ECO on release 1.0's routed block
===========================================================

Release 1.1 adds ``FILTER.keep_all`` (register 0x0C, bit 0), which keeps all
16 receive channels of every transmit. It is made as a functional ECO on
release 1.0's routed block (``build/fmc_top/final.odb`` from ``make
top-finish``), with the RTL and bench changes in ``eco/eco1.patch``. The
partition and its views are release 1.0's. This record covers run eco1-3 of
``make eco1``, in the working build on top of release 1.0's layouts, and its
two sign-off runs of ``signoff/fmc_top_eco1.toml`` at commit d14f23c: eco1-s1
and, with ``--record``, eco1-s2. Run eco1-3 ran from the working tree just
before d14f23c, which then moved the routing-layer commands of the edit and
repair scripts into ``eco1_procs.tcl`` unchanged. Run eco1-4, ``make eco1``
at commit 81caeeb, ran the edit, repair and finish stages again (15 minutes
44 seconds) and wrote a DEF and netlist byte-identical to eco1-3's. The earlier runs eco1-1 and eco1-2 are
described where they changed the flow.

=======  ==================================================================
Run      Verdict
=======  ==================================================================
eco1-s1  SIGNOFF FAIL: 30 checks pass, DRC, LVS, equivalence, frozen and
         goals among them; mutants open; record had no row for the new
         configuration yet
eco1-s2  SIGNOFF OPEN: 30 checks pass, mutants alone open; its figures are
         the configuration's rows in ``runs/signoff.csv``, equal to
         eco1-s1's
=======  ==================================================================

The change
----------

The top gains two registers, the staged and the committed keep-all flag,
and the keep mask of the settings record takes ``keep_all || c >= t`` for
each receive channel c. Read data bit 0 gains the ``FILTER`` read-back. No
other register changes its next state, which the sign-off equivalence check
proves against the resynthesized top.

Tests first
~~~~~~~~~~~

The block bench gained five scenarios in existing runs: a full matrix with
the setting on (``txchange``: transmits 0 to 15, 256 frames checked against
the model), the setting switched on and off over eight transmits
(``txchange``), the commit write 3, 2 and 1 edges before, at, and 1 and 2
edges after a first fire (``settings``), the register itself (``registers``)
and a keep-all workload (``workload``). On release 1.0's RTL, with the new
bench and vectors, four runs fail and eight pass:

::

  [8846] full matrix with keep_all, transmits 0 to 15, two firings each
  [10401] seq 2 complete, 54 frames matched so far
  [52919] ERROR seq 17 incomplete after 30000 cycles (15 frames missing)
  == workload   [66834] ERROR seq 7 incomplete after 30000 cycles (60 frames missing)
  == settings   [94940] ERROR seq 12 incomplete after 20000 cycles (9 frames missing)
  == registers  [1620] ERROR register 0x0c reads 0x00000000, expected 0x00000001 under mask 0xffffffff

That run was made by hand, with release 1.0's ``rtl/`` beside the patched
bench in a scratch copy; it is not a make target. On the patched RTL all 12
runs pass (eco1-s1), coverage is 99.7% of lines and 98.7% of branches.

Drain
~~~~~

The keep-all section of the workload run sends transmits 9, 15, 9 and 15
with the setting on, at the 20 kHz pulse period, after the four transmits
of transmit 0. Each transmit sends 64 frames in both sections (16 traces of
four frames), and the drain after the last gate word is:

==================  ==============================  =========================
Section             Drain per transmit (cycles)     Figure
==================  ==============================  =========================
transmit 0          4,255, 4,268, 4,256, 4,262      ``drain_cycles`` 4,268
keep-all, 9 and 15  4,263, 4,253, 4,267, 4,257      ``drain_cycles_keep_all``
                                                    4,267
==================  ==============================  =========================

The drain of a transmit depends on its samples as well as on its trace
count, and the figures come from one seed.

The ECO
-------

``make eco1`` resynthesizes the patched top as release 1.0's top was
synthesized (17,129 cells against 17,192), and ``scripts/eco_patch.py``
compares it with the routed netlist. Both are simulated on 32,768 random
patterns with register outputs, input ports and macro outputs as free
inputs. For each gate in front of the named registers, the generator takes
a routed net of the same signature and the same free inputs where one
exists, and adds the gate otherwise. ``u_sequencer.ctl_keep[15]`` keeps its
next state, since channel 15 is kept for every transmit.

===================================  =====  ==================================
Edit                                 Cells  What
===================================  =====  ==================================
gates added                          52     the logic in front of the 16
                                            rewired registers that the routed
                                            block did not hold (mostly
                                            ``o21ai``, ``a22oi``, ``nor2``)
registers added                      2      ``staged_keep_all`` and
                                            ``keep_all``, scan flops
registers rewired                    16     ``ctl_keep[0]`` to ``[14]`` and
                                            ``reg_rdata[0]``
cells removed                        45     44 gates and one buffer of the old
                                            next-state logic, left without a
                                            load
repair and antenna repair            7      5 fanout buffers, 1 hold delay
                                            cell, 1 antenna diode
===================================  =====  ==================================

The new cells are placed at the middle of their drivers and loads, with
every other cell locked, and legalization moved them by 6.3 um at most. The
new flops take the clock leaf, reset and scan enable of the nearest register
on a core_clk leaf with fewer than 8 sinks (``u_regfile.gate_start[0]`` on
leaf 374, which has 5 loads before and 7 after, one of them a tree load
cell). They follow that register in chain 12, the top's core_clk chain that
holds it, so the chain keeps one clock. They stand 101 um and 201 um
(Manhattan) from the leaf's buffer, since they are placed by their data
pins. Chain 12 grows from 1,661 to 1,663 flops; chain 13 keeps 1,661.

Only the 133 nets whose pins changed were routed again, and one repair
round on the extracted wires added 7 cells and routed 26 nets again. The
frozen check of eco1-s1 counts what the ECO changed against release 1.0's
database:

=================  =====  ==================================================
Figure             eco1   Derivation
=================  =====  ==================================================
``cells_added``    60     52 gates and 2 registers of the patch, 5 fanout
                          buffers and 1 hold delay cell of repair; the one
                          antenna diode of the edit's route is not counted
``cells_removed``  45     the old next-state logic left without a load
``cells_resized``  1      one buffer upsized by repair
``cells_moved``    0      every cell of the start is locked while the new
                          ones are legalized
``nets_rerouted``  248    the 133 nets routed again by the edit and the 26
                          by repair, and the neighbours whose wires the
                          detailed router moved around them
=================  =====  ==================================================

The frozen check keeps ports, pins, pin order and outline with no exception,
placement with the 45 removed cells listed, and the clock tree with the two
new flops listed. These counts are the configuration's goals (at most 60
cells added, 45 removed, none moved and 248 nets rerouted), so a later run of
the ECO that changes more fails its goals. Runs eco1-s1 and eco1-s2 read the
configuration of commit d14f23c, whose goals were 61 cells added and had no
bound on rerouted nets; both counts were set from these runs afterwards.

Runs that changed the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ===================================================================
Run     Outcome and fix
======  ===================================================================
eco1-1  The new cells stood at the middle of the registers they fed, which
        left nets of 0.18 pF on ``nor2_1`` gates: -2.35 ns at the slow
        corner before repair. The first repair round's detailed route then
        stopped on non-orthogonal segments (``DRT-1010``) that extraction
        in the routing session had left on untouched nets. Fixes: each
        new cell moves to the middle of its drivers and loads, and the
        wires are extracted in a session of their own.
eco1-2  Setup +0.103 ns after three rounds, but sign-off found the two new
        flops on a leaf with 10 sinks (limit 8), ``ctl_keep[13]`` and
        ``[14]`` not equal to the resynthesized netlist (the patterns had
        matched their old next state, which differs only when keep-all, a
        started transmit and transmit 14 or 15 meet), and 8 moved cells.
        Fixes: a leaf with room, a match only with the same free inputs,
        every other cell locked through antenna repair and legalization,
        and no buffer removal in setup repair.
eco1-3  The run of this record: setup -1.34 ns before repair, +0.086 ns
        after one round; every sign-off check but mutants passes.
======  ===================================================================

Margins
-------

The ECO holds every margin of release 1.0 that the change was asked to keep.
Release 1.0's figures are those of its sign-off outputs in the same build
(equal to clean-1's), and release 1.1's are eco1-s1's and the project's
flat checks on them (``make eco1-checks``).

======================================  ===============  ===============
Figure                                  Release 1.0      Release 1.1
======================================  ===============  ===============
block setup, func, slow                 +0.051 ns        +0.086 ns
block hold, func, fast                  +0.075 ns        +0.093 ns
block hold, shift, fast                 +0.051 ns        +0.051 ns
flat setup, func, slow                  +0.051 ns        +0.086 ns
flat hold, func and shift, fast         +0.023 ns        +0.023 ns
flat core_clk insertion and skew, slow  4.115, 0.668 ns  4.113, 0.667 ns
flat core_clk insertion and skew, fast  1.761, 0.302 ns  1.760, 0.307 ns
scan_clk mean arrival, shift, slow      4.803 ns         4.790 ns
IR drop, VDD and VSS                    0.127%, 0.124%   0.128%, 0.124%
worst electromigration ratio            0.261 (VDD       0.261 (VDD
                                        Metal1)          Metal1)
power at the workload                   91.08 mW         90.98 mW
======================================  ===============  ===============

The full before-and-after tables of the ten worst endpoints of each mode,
corner and side, of every clock tree, and of IR drop and electromigration are
in ``runs/eco1_before_after.rst``, written by ``scripts/eco_compare.py``.

Open
----

The mutant score is 25 of 30 (26 needed) and 19 of 20 in control, with the
same survivors as release 1.0's block; none of the new scenarios catches
one. The row stands in ``signoff/pending`` as ``fmc_top_eco1:mutants``.
Release 1.1 itself, the clean-checkout ``make signoff`` run clean-4 and the
release runs of each configuration, is recorded in ``runs/release_1_1.rst``.
