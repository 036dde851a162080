Block mutant survivors: what each one changes, and the runs behind it
=====================================================================

This record follows each survivor of the block's mutant check from the
mutated line to the block's ports by reading the design, as it stood at 25
of 30 drawn mutants caught (26 needed) and 19 of 20 in control, the figures
of clean-1 at commit fa66c8f. It gives the runs that backed that reading:
the release-fill probe, the port-trace probe and the bound checks. Where a
step below rests on reading the design, it says so.

The reading of survivor 12 is wrong. A released group can still drop a word
after its release, when the lane clock's edges fall on ``core_clk`` edges,
and the mutant then hides the lost word from ``STATUS``. A scenario of the
block bench now catches it, and the score is 26 of 30. The other five
survivors are proved to change nothing at the block's ports. Both results
are in ``runs/mutant_proofs.rst``, which supersedes the readings below where
the two differ.

Survivors of the draw over all modules
--------------------------------------

========  ====================================================================
Mutant    What it changes, and why the block's ports do not show it
========  ====================================================================
5         ``fmc_predictor.sv:88``: ``stage_valid[3]`` is set on every
          ``advance``, so a bubble of the predictor pipeline becomes a
          residual write one stage later. Bubbles enter only while
          ``sample_pending`` is low, that is between traces and after a
          half's last trace, and a bubble then carries
          ``sample_first = !sample_pending = 1``. The Rice block buffer
          stores a write with the first flag at position 0, where it can
          neither end a block (only position 31 does) nor move the block
          sum beyond that position, and the next trace's first sample
          rewrites position 0 and restarts the sum. The finished block's
          entry 0 is read in the cycle after the block ends, the same cycle
          as the earliest overwrite, so it reads the old value. From reading
          the design, no frame word changes.
10        ``fmc_rice_block.sv:108``: ``read_trace_end`` has no reset. It is
          written at every block end, before ``read_active`` rises, and
          reaches the coder only as ``mapped_trace_end`` beside
          ``mapped_valid``, which is low until then.
12        ``fmc_gate_reader.sv:92``: a reader that gets ``ctl_abandon`` in a
          cycle without ``ctl_fire`` reads its head word in that cycle
          instead of the next. See the next section.
20        ``fmc_reset_sync.sv:12``: stage 2 of ``u_group1``'s core reset
          synchronizer has no reset, so that partition enters reset at the
          first ``core_clk`` edge after ``core_rst_n`` falls instead of at
          once, and its SRAMs can take one more access at that edge. The
          top's own synchronizer holds the top in reset from the same fall,
          every SRAM is written again before it is read after the reset,
          and the release is unchanged.
22        ``fmc_compressor.sv:107``: the compressor's clock gate is held
          open. The gate only saves power; every datapath flop has its own
          enable.
========  ====================================================================

Survivor 108 of the control draw makes the predictor ``advance`` whenever
``run`` is high, also inside a trace without a sample. It changes the
residuals only if ``sample_valid`` can be low inside a trace while ``run``
is high. That never happened in the bench runs (port-trace probe below),
and whether the sample reader can starve inside a trace was not settled.

Survivor 12 at the block's ports
--------------------------------

The mutant differs from the design only in a cycle in which the reader is
armed or released, ``ctl_abandon`` is high and ``ctl_fire`` is low. A held
reader reads nothing in such a cycle in either version, because the deskew
controller never pulses ``ctl_release`` and ``ctl_abandon`` together.

Armed. A word ahead of the marker is discarded one cycle early. The armed
reader reads every such word as it arrives, and words arrive at least two
core cycles apart, so the two versions differ at most in the cycle in which
the next firing's marker is aligned, by one cycle, and only when the next
fire reaches the partition in the cycle after the abandon. The deskew
controller reads no group status for four cycles after its ``fire_next``.
The mutant's earliest alignment shows ``sts_aligned`` in the last of those
cycles and the design's in the first cycle after them, so the controller
sees both versions aligned in the same cycle.

Released. The head word is read one cycle early, before the reader turns
idle, where it would be read and discarded in the next cycle anyway. Two
words would show the difference:

* A word with the gap bit: the design reads it in idle and raises
  ``sts_overflow``; the mutant reads it while the firing is still open and
  raises nothing. The lane buffer drops a word only when it is full, and a
  held reader abandons its firing at the high-water mark of 14 before that.
  Whether a word can still be dropped in the cycles after a release, while
  the read pointer travels back to the lane side, was not proved. In the
  release-fill probe below, releases came at a fill of at most 13 and no
  gap word reached the head of a released reader in 368 releases.
* The next A-scan's marker, with the next fire in the cycle after the
  abandon: the design keeps it and aligns the new firing on it, the mutant
  has read it. While a firing is released, ``ctl_abandon`` can come only
  from another group's ``sts_abandon``: the deskew timeout ends at the
  release, and a loss needs a gap word, which the previous point rules out.
  That leaves a lane reset. A lane reset lasts at least 16 ``lane_clk``
  cycles, so the reset lane's buffer is still stopped when the next fire
  reaches its group about 8 core cycles after the reset began, and that
  group abandons the new firing at once. Its ``sts_abandon`` reaches the
  deskew controller five cycles after ``fire_next``, the first cycle after
  the guard, and is passed on as ``ctl_abandon``. The marker that the
  design kept is then discarded as a held marker, and both versions leave
  the firing the same way, with the same counters and status bits.

From reading the design, survivor 12 therefore changes nothing at the
block's ports in any sequence that the specification allows, provided that
no word is dropped after a release, which the probe supported and no proof
covered. That proviso fails: with ``lane_clk2``'s edges on ``core_clk``
edges and lane 2 about 11 words early, group 2 is released at a fill of 13
and its lane still drops a word, whose gap word can meet a ``ctl_abandon``
from another lane's reset (``runs/mutant_proofs.rst``). The probe's phases
never put the two clocks' edges together. The cycle
counts above were read from the RTL (deskew controller, partition input
flops, gate reader, lane buffer); they were not measured on a mutated
simulation, because the bench has no operation that starts a lane's next
scan before the fire that it belongs to.

Release-fill probe
------------------

``tests/probes/release_fill.sh`` (``make probe-release-fill``) builds the
block bench with a monitor bound into every gate reader and runs 24 seeds,
each with a different set of lane clock phases and offsets. Every run fires
six transmits whose lane 1 marker comes 9, 10, 11, 12, 13 and 14 words after
the other lanes' markers, with ``DESKEW_TIMEOUT`` at 255 so that only the
high-water mark or a lost word can end a held firing. The monitor counts
releases with the lane buffer's core-side fill, high-water losses, gap
words at the head of a released reader and overflows. The probe judges
nothing; it stops with PROBE FAIL on a missing tool or input, a run that
does not end with BENCH PASS, a probe line it cannot parse or a seed without
a release.

Run release-fill-1 is ``make probe-release-fill`` and ``make
probe-release-fill-fault`` from a clean clone of commit b11a1f0, whose RTL
is that of release 1.0 (last changed in commit 5917186), on 2026-12-25. Its
per-seed table is in ``runs/release_fill_summary.txt``.

==============================  =======  ==========================================
Figure                          Design   Fault run (high-water mark raised to 16)
==============================  =======  ==========================================
releases                        368      480
fill at release, at most        13       15
high-water losses               104      0
gap words at a released head    0        104
overflow words                  104      0
==============================  =======  ==========================================

In the design every lost word followed a high-water loss and raised
``sts_overflow`` outside the firing, as the specification (Lane buffer)
states; none reached a released reader. The fault run (``make
probe-release-fill-fault``) plants a high-water mark at the buffer depth in
a copy of the RTL, and the probe then counts 104 gap words at released
heads, so the monitor sees the event when it exists. The probe fails if
the fault run counts none.

Bound checks
------------

Survivors 20 and 22 change the design inside it. The specification now
states both rules that they break: no SRAM port is enabled at a clock edge
while ``core_rst_n`` is low (Clocks, resets and test), and the compressor's
gated clock is stopped between halves (Compressor). ``make bind-checks``
checks both on all 12 block bench runs, with monitors bound to the SRAM
macros and the clock gate cells (``tests/bind_checks``), and ``make
bind-checks-faults`` plants a late partition reset synchronizer, a gate held
open and an SRAM enable tied high, each of which fails.

Run once as an extra bench of the sign-off command, on the ``resets`` and
``phases`` runs (run top-mut-3, commit f0cf529), these checks raised the
block's mutant score to 27 of 30, with 5, 10 and 12 left. The command's
bench must not reach inside ``dut``, and a bound monitor inside an SRAM
macro or clock gate does, so the configuration does not keep them as a
bench, and the score stays at 25 of 30. Commit f0cf529 was replaced before
any sign-off run was recorded with it.

Port-trace probe
----------------

``tests/probes/port_trace.sh`` (``make probe-port-trace``) plants each
survivor in a copy of the RTL, in every instance of its module (so it covers
the one instance that the command mutates), builds the block bench with a
monitor that prints every change of the block's outputs with its
``core_clk`` cycle, and runs the 12 bench runs from a random register start
(seed 1, or the run's own). It compares each trace with the design's. The
design build also counts the cycles out of reset in which the mutated line
of 5, 12 or 108 would have changed a value. A variant whose idle gate
reader reads nothing must change the trace, or the probe fails.

Run port-trace-1 is ``make probe-port-trace`` from a clean clone of commit
03a19e9, on 2026-12-25:

=======  ==============================  ====================================
Mutant   Runs with a changed trace       Cycles in which the line took effect
=======  ==============================  ====================================
5        0 of 12                         20,651 bubble advances
10       0 of 12                         not counted
12       0 of 12                         13 (11 in the resets run)
20       0 of 12                         not counted
22       0 of 12                         not counted
108      0 of 12                         0
broken   12 of 12 (every run fails)      not counted
=======  ==============================  ====================================

Every output of the block stays the same in every cycle of every run for
all six survivors, although 5 and 12 took effect in those runs. 108 never
took effect, which is why no run can show it. The table's per-run verdicts
are in ``runs/port_trace_summary.txt``.

What was not done
-----------------

* No scenario was added to the bench: none of the readings above points to
  a port-visible difference that a legal sequence can reach.
* No formal proof of equivalence was run for any survivor; a proof of 22 on
  the whole block did not finish in an earlier round.
* The port-trace probe covers only the 12 bench runs. It plants each
  mutation in every instance of its module, not in the one instance that
  the command draws.
