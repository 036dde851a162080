Block mutant survivors: proofs and the scenario that catches survivor 12
=========================================================================

Release 1.1's block bench caught 25 of the 30 drawn block mutants (26
needed). The survivors were 5, 10, 12, 20 and 22 of the full draw and 108 of
the control draw (``runs/mutant_survivors.rst``). Each of them is now settled.
Survivor 12 is caught by a new scenario of the block bench, which raises the
score to 26 of 30 at both block configurations. The other five are proved to
change nothing at the block's ports, by the project's own proofs
(``make mutant-proofs``, in ``formal/mutants/``).

======== ============================ =================================================
Survivor Result                       Deciding evidence
======== ============================ =================================================
5        proved equivalent            ``scope_compressor``: one miter of the whole
                                      compressor, with the predictor's data proved
                                      equal and the half control's start rule
10       proved equivalent            ``scope_back_end``: one miter of the whole
                                      compressor
12       caught by the block bench    ``phases`` run, lane 0 reset sweep; formal
                                      counterexample ``replay_block``
20       proved equivalent            ``fresh_sram`` and 14 supporting proofs,
                                      composed by a written argument
22       proved equivalent            ``scope_compressor``: one miter of the whole
                                      compressor, under the half control's start rule
108      proved equivalent            ``scope_reader``: the changed condition is
                                      unreachable
======== ============================ =================================================

Method
------

Each mutation is written as a patch against the repository
(``formal/mutants/mNN.patch``), exactly as the sign-off command's
``mutants.csv`` gives its place and change. ``formal/mutants/prepare.py``
copies the RTL twice into the build folder, applies the patch to the second
copy only and prefixes every module with ``gold_`` or ``gate_``, so that both
load into one design. The design in ``rtl/`` is never changed.

For every survivor the first job is a unit miter: the original and the
mutated unit with every input free, ``rst_n`` low in the first cycle and free
afterwards, and every unit output compared in every cycle after that reset.
Where it fails, its counterexample is read and the scope widened until the
result is settled. A wider scope either compares two copies of a larger unit
or proves on the design alone that the mutated expression equals the
original one in every reachable state, which makes the mutant's runs equal
the design's. Every assumption on a scope's inputs is proved on the RTL that
drives it, in a job of its own, or stated below with its source. Cover jobs
reach the conditions that each proof depends on, so that no assumption
leaves the mutation without effect.

Clock gates are modeled by the cell's function (a latch and an AND,
``formal/mutants/models/sg13g2_slgcp_1.sv``) under SBY's ``multiclock on``,
so a gated domain runs on a real gated clock. Storage without a reset (the
sample reader's word store, the Rice block store, the framer's queue) powers
up with independent contents in the two copies. Each miter keeps a flag per
entry that is set by the design's write and proves that every entry that can
be read was written and agrees in both copies. The trace SRAMs are modeled
from their wrapper with free read data and one tracked free address.

Every proof that passes is unbounded: ``abc pdr`` or k-induction with
``smtbmc`` and z3. Yices is used only for covers and for one counterexample
replay. A bounded run is reported as bounded and decides nothing.

``make mutant-proofs`` runs every job of ``formal/mutants/mNN/jobs.csv``
under its time limit (``MUTANT_PROOF_JOBS`` solver processes at once, 4 by
default) and prints one line per survivor. A job whose result differs from
its row, or that times out, ends in an error or gives no result, fails the
target. ``make signoff`` runs it with the partition's steps.
``make mutant-proofs-fault`` runs the same driver on mutant 0 of the draw
(``rtl/fmc_sample_reader.sv:52``, which the bench catches). Its unit miter
fails at step 2, the driver prints the counterexample as a table of the
miter's signals and fails, and the target passes only if that happens. CI
runs the fault target.

Survivor 12: caught by the bench
--------------------------------

The mutant reads a gate reader's head word in a cycle of ``ctl_abandon``
without ``ctl_fire``, one cycle early. The unit miter (``unit_reader``,
``abc pdr``) fails at step 2: after a fire the reader is armed, ``abandon``
comes with a non-marker word at the head, and the mutant raises ``read``.

The block shows it when the head word is a gap word, that is the word after
one that the lane buffer dropped. The design reads that word after the
abandon, outside the firing, and raises the lane's ``sts_overflow``. The
mutant reads it in the abandon cycle, while the firing is still open, and
reports the lost word nowhere, which breaks the specification (Lane buffer):
every lost word is reported, as a loss inside a firing and as an overflow
outside one. The earlier reading of survivor 12 held that no word is dropped
after a release. That is wrong: with ``lane_clk2``'s rising edges on
``core_clk`` rising edges, both pointer synchronizers take their longest path,
and a group released at a fill of 13 still drops a word.

Two lane path jobs (``lane_released_gap``, ``lane_armed_gap``, ``abc bmc3``)
reach a gap word at the head of a released and of an armed reader in a cycle
of ``ctl_abandon`` at step 119, with the control inputs held to the transmit
sequencer's fire spacing and the deskew controller's guard.
``replay_block`` compares the design's and the mutant's block control path
(register file, transmit sequencer, deskew controller and four lane paths)
on a fixed port sequence and fails at step 235: ``STATUS`` reads 0x408 on
the design and 0x008 on the mutant. A Verilator simulation of the whole
block on the same sequence gives 0x448 and 0x048 at the ``STATUS``
acknowledge in cycle 118, with every other output equal.

The sequence has lane 2's marker about 11 words ahead of the others, with
``DESKEW_TIMEOUT`` at 255, and a reset of lane 0 after the release. The
integration notes (What the SoC must guarantee) ask the SoC to keep the
markers of a firing within 8 words. The specification (Deskew range, Lane
buffer) gives the block's behaviour beyond that, so the bench may test it.
Under all of the integration notes' rules together no difference was found
and none is proved: a proof that a released reader never meets a gap word
with the lane edges apart from the ``core_clk`` edges did not close (``abc
bmc3`` found none up to 65 core cycles in 821 s, ``abc pdr`` gave no result
in 570 s).

The bench's ``phases`` run now ends with 27 firings of that kind, each after
a reset of the core and every lane with the lane clocks locked to the same
phases, and a lane 0 reset one core cycle later than in the firing before
(offsets 56 to 82 cycles from the fire). From the specification, every
firing must report lane 2's lost word as ``STATUS.loss`` or as overflow bit
10, and the sweep must show each kind at least once. On the design, offsets
56 to 69 read 0x448 (overflow), 70 to 76 read 0x04C and 77 to 82 read 0x044
(loss). On a bench built with the mutant planted in ``u_group2`` only, the
firing at offset 69 reads 0x048, and the run fails there.

The sign-off command's mutant check then catches 26 of the 30 drawn mutants
at both block configurations (``signoff run --only
lock,design,bench,coverage,mutants`` on ``fmc_top`` and ``fmc_top_eco1``,
630 s and 638 s with 4 jobs, on commit 345920f). Both failed only because
the pending rows ``fmc_top:mutants`` and ``fmc_top_eco1:mutants`` had
nothing left to cover, and those rows were removed (commit 9df542d). The
clean-checkout run clean-5 of that commit then gave SIGNOFF PASS at both
blocks, with the same score (``runs/release_1_1_1.rst``).

Survivor 10
-----------

The mutant removes the reset of ``read_trace_end`` in the Rice block buffer.
The unit miter (``unit_block``, ``abc pdr``) fails at step 2: the mutant's
flag powers up as 1 and keeps it through the reset, and ``mapped_trace_end``
differs while ``mapped_valid`` is low in both.

``scope_back_end`` compares two whole compressors (sample reader, Rice
block, coder, packer, framer, busy and done flags and the clock gate from
the RTL) with every input free, later resets included. The predictor is
replaced in both copies by one shared free residual stream, which covers
every predictor. k-induction (z3, depth 4) proves every register pair equal,
except the three trace end flags, which must agree only while the valid flag
beside each is set, and so every output equal. ``cover_back_end`` reaches
the difference at ``read_trace_end``, ``mapped_trace_end`` and
``code_trace_end`` inside that scope. No assumption is made beyond the first
reset.

Survivor 22
-----------

The mutant holds the compressor's clock gate open. The plain unit miter gave
no result: ``abc pdr`` did not converge in 5 to 8 minutes, and a bounded
search with Yices reached 12 cycles without a counterexample. A difference
does exist at the unit's boundary, found by reading the design and shown by
an event simulation of the two compressors: a ``start`` in the cycle of
``final_sent`` keeps ``busy`` high for the new half, ``done`` drops it two
cycles later, and the design's gate then closes with a read pending, while
the mutant reads on. ``unit_start_at_done`` (``abc bmc3``) checks that
sequence on the design and fails at step 169, where the design is idle with
a read pending.

The half control never gives that start. ``scope_start_rule`` (``abc pdr``)
proves on the half control wired to the compressor as in the partition that
``start`` and ``busy`` are never high together. ``drain_compressor``
(k-induction) proves under that rule that the design's compressor is idle
whenever ``busy`` is low. ``scope_compressor`` compares two whole compressors
under both facts, with every other input free (``test_enable``, the read and
stream handshakes and later resets included). k-induction (z3, depth 4)
proves every register pair equal, except the predictor stages, which must
agree only while their valid bit is set, and the mapped and coded fields,
which must agree only with their valid flag. The two copies' multiplier
outputs are cut free and tied equal where their operands are equal, which is
true of any multiplier. ``cover_compressor`` reaches an edge that only the
mutant's datapath takes, a start and a hand-back.

Survivor 108
------------

The mutant makes the predictor advance whenever ``run`` is high. It differs
from the design only in a cycle with ``run`` high, ``sample_pending`` high
and ``sample_valid`` low. The unit miter (``unit_predictor``, k-induction)
fails at step 6 on exactly that input. ``scope_reader`` proves on the
design's sample reader and predictor, behind the compressor's clock gate,
with ``read_slot`` toggling as the partition drives it and ``run``,
``start`` and its settings, ``read_data`` and ``final_sent`` free, that the
condition never occurs (k-induction, z3, with the reader's bookkeeping as
strengthening assertions). In every reachable state the mutated ``advance``
therefore equals the design's. ``cover_reader`` reaches a take inside a
trace, a take of the only stored word in the cycle in which the next one
lands, a full word store and the last sample of a trace and of a half.

The proof assumes ``test_enable`` (the partition's ``scan_en``) low. With it
free, a bounded search finds a starving reader after a free ``final_sent``
ends a half early and shift enable then clocks the reader only in
``read_slot`` cycles. The partition's function is defined in functional mode,
where ``scan_en`` is low.

Survivor 5
----------

The mutant sets ``stage_valid[3]`` at every advance, so the predictor writes
a residual at every advance from the third after a start. The unit miter
(``unit_predictor``, k-induction) fails at step 3 with a write that the
design does not make.

``unit_predictor_data`` pairs every signal of the two predictors except
``stage_valid`` and ``residual_write`` and proves all 706 pairs with Yosys's
``equiv_simple -seq 5`` and ``equiv_induct``, so the residual value, its
tags and ``sample_take`` are the design's and ``stage_valid`` feeds nothing
else. ``scope_compressor`` compares two whole compressors behind the clock
gate, with the residual value of both predictors cut and held equal (which
that proof allows, and which removes the multipliers) and every output
compared in every cycle. k-induction (z3, 10 steps) proves it under the half
control's start rule, proved by ``scope_start``. The extra writes carry
``residual_first`` and are stored at position 0 of the Rice block buffer,
which restarts the block sum but cannot end a block, and the design's next
stored residual starts a trace and rewrites that position before any block
end. Entry 0 of a finished block is read in the cycle after the block end,
and a mutant write in that same cycle, the earliest, leaves the read with the
old value. Extra writes without ``residual_first`` carry tags left from
before a start. Only the first half after a reset starts from cleared tags,
where they land at write index 0 to 2.

``scope_block`` and ``scope_final`` prove the same result on smaller scopes:
the Rice block buffers of both versions behind one sample reader, under the
rule that the final frame of a half goes out only after its last block has
been read, and that rule on the design's compressor. ``cover_block`` reaches
a mutant-only store in the cycle in which the design reads entry 0 of the
finished block, the closest case, and ``cover_final`` the last sample of a
half in the predictor and the block buffer. No cover reaches ``final_sent``
itself, which needs about 170 steps.

Survivor 20
-----------

The mutant removes the reset of the second stage of the partition's core
reset synchronizer. The unit miter (``unit_reset_sync``, ``abc pdr``) fails
at step 5: ``rst_n`` falls with a rising clock edge, and the mutant's output
stays high until the next edge. ``window_reset_sync`` proves that the two
outputs agree outside that window, given that ``core_rst_n`` rises only after
an edge has sampled it low, which ``release_reset_sync`` proves for the
top's synchronizer that drives it.

In the window the mutant's partition takes one more ``core_clk`` edge: its
flops update once more, each trace SRAM can take one more access, and the
top, which is in reset, can write entry 0 of a merger input buffer. After
the reset the two blocks can differ only in storage without a reset. The
proof that this never shows has these parts:

* ``fresh_sram``: after a partition reset every trace SRAM read is of a word
  written since that reset (k-induction over the partition, with the lane
  buffer, sample reader, predictor and framer replaced by models that allow
  more behaviour, and an SRAM model that tracks one free address per
  channel);
* ``fresh_reader``, ``fresh_block``, ``fresh_framer`` and ``fresh_merger``:
  no entry of the word store, block store, frame queue or merger buffers is
  used before it is written after a reset;
* ``miter_reader``, ``miter_block``, ``miter_framer`` and ``miter_merger``:
  two copies of each of these units with equal inputs from a reset give equal
  outputs, whatever their stores held;
* ``deskew_guard``, ``lane_head`` and ``bound_reader``: the rules that the
  partition proof assumes (no release or abandon within four cycles of a
  fire, no head word from a stopped lane buffer, every sample reader read
  inside its half).

``unguarded_sram`` (``abc bmc3``) shows that the first rule is needed:
without it, a release two cycles after the first fire of a transmit lets a
firing run before its half is taken, and the compressor later reads a word
not written since the reset. The deskew controller's guard rules this out,
and the interface guide does not state it.

The parts are joined by a written argument in ``formal/mutants/m20/notes.md``.
These steps of it were read from the RTL and are not proved: that the top
keeps nothing from the window except the merger buffer entry, that the lane
side and the core side's running synchronizer are the same in both blocks,
that units with a reset on every flop give equal outputs for equal inputs,
and that the predictor and the frame output use their inputs only with their
strobes. A two-copy miter of the whole partition gave no result in 10
minutes.

Limits of the proofs
--------------------

* The proofs are two-valued. X propagation is not covered, and neither is
  the analog timing of a reset that falls just after a clock edge.
* Shift mode is not covered. The proofs of 5 and 108 hold ``scan_en`` low.
* The proof of 20 is composed by a written argument, whose unproved steps
  are listed above. For 5, 10, 22 and 108 the step from the compressor's
  ports to the block's is that the rest of the block is the same in both
  versions and sees the compressor only through its ports.
* The same power-up state is assumed for the design and the mutant, apart
  from the mutated register and the storage without a reset.

Run
---

Run proofs-1 is ``python3 formal/mutants/run_proofs.py --jobs 4``, the
command of ``make mutant-proofs``, on the working tree of commit ae5ada6, whose
``formal/`` folder it equals, on 2026-12-26, beside a clean-checkout
``make signoff`` and three sign-off runs. Its 52 jobs took 10 minutes 46
seconds, the longest being ``scope_compressor`` of survivor 5 (508 s of its
1,500 s limit), and every result matched its row. It printed::

  MUTANT 5 PROVED by scope_compressor (fmc_compressor gold against mutant behind the clock gate, PASS in 508 s)
  MUTANT 10 PROVED by scope_back_end (fmc_compressor with free residual inputs, PASS in 54 s)
  MUTANT 12 COUNTEREXAMPLE by replay_block (block control path, FAIL in 284 s)
  MUTANT 20 PROVED by fresh_sram (fmc_group, PASS in 6 s)
  MUTANT 22 PROVED by scope_compressor (fmc_compressor under the start rule, PASS in 95 s)
  MUTANT 108 PROVED by scope_reader (fmc_sample_reader and fmc_predictor behind the compressor clock gate, PASS in 8 s)
  MUTANT PROOFS PASS

``make mutant-proofs-fault`` then ended with ``mutant 0 fails the proofs
with its counterexample, as it must``. Each job's notes, with its
counterexample in full and every assumption with its source, are in
``formal/mutants/mNN/notes.md``.
