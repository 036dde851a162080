# Survivor 10: trace end flag of the Rice block without reset

Survivor 10 removes the reset of `read_trace_end` in the Rice block buffer of
`u_group2` (`rtl/fmc_rice_block.sv:108`, patch `m10.patch`). After a reset the
flag keeps its old value, or its power-up value, until the next block end
writes it. The flag reaches the Rice coder only as `mapped_trace_end`, which
is copied from it in every run cycle, also while `mapped_valid` is low.

The survivor is proved: the compressor with the mutant gives the same outputs
as the design in every cycle after a reset, for every residual stream that a
predictor can deliver. The compressor's outputs are its only connections to
the rest of the partition, so no port of the block can show the mutant.

## Jobs

You run every job with `formal/mutants/run_proofs.py --only m10`. To run one
by hand, prepare a folder with `formal/mutants/prepare.py OUT
formal/mutants/m10.patch`, copy this folder's files into OUT and run
`sby -f JOB.sby` there. Times are wall times on one core of the shared
server, with other proofs running beside them. In a job with `multiclock on`
a step is one solver time step, and a `clk` cycle takes at least two.

| Job | Scope | Engine | Result | Time |
| --- | --- | --- | --- | --- |
| `unit_block` | `fmc_rice_block`, inputs free | `abc pdr` | FAIL at step 2 | 2 s |
| `scope_back_end` | `fmc_compressor`, predictor outputs free | `smtbmc z3`, k-induction, depth 4 | PASS | 58 s |
| `cover_back_end` | as `scope_back_end` | `smtbmc z3`, cover, depth 12 | PASS, covers at steps 1, 3 and 5 | 3 s |

`scope_back_end` decides the survivor.

### Unit miter

`miter_block.sv` holds the design's and the mutant's Rice block with shared,
free inputs and compares all eight outputs in every cycle after the first
reset. The counterexample is the expected one:

1. Step 0: `rst_n` is low. The mutant's `read_trace_end` powers up as 1 and
   keeps it through the reset. The design's is cleared.
2. Step 1: `rst_n` is high and `run` is high. `start` and `residual_write` are
   low, so no block is written.
3. Step 2: the mutant's `mapped_trace_end` is 1 and the design's is 0.
   `mapped_valid` is low in both.

The same difference appears after any later reset that follows a block whose
last residual carried the trace end.

### Compressor from the Rice block inputs

`miter_back_end.sv` instantiates the design's and the mutant's
`fmc_compressor`. Both are complete except for the predictor, which
`predictor_free.sv` replaces in both copies by one free source: `sample_take`
and the five residual outputs come from the miter's inputs, so the two copies
receive the same stream and the stream is otherwise unconstrained. This
covers every predictor and every sequence of residual writes, first and last
flags and channels, including ones that the real predictor never makes. The
sample reader, the Rice block, the coder, the packer, the framer, the busy and
done flags and the clock gate are the real RTL. The clock gate cell is
`formal/mutants/models/sg13g2_slgcp_1.sv` (which the driver copies into the job folder), under
`multiclock on`, so the datapath runs on a real gated clock. `clk` is free,
and every other input (`rst_n` after the first reset, `test_enable`, `start`
and its fields, `read_slot`, `read_data`, `grp_ready`) is free in every step.

The proof shows by k-induction that every register of the design's copy
equals its counterpart in the mutant, with three exceptions that are allowed
to differ:

| Register | Must agree while |
| --- | --- |
| `u_block.read_trace_end` | `read_active` is high |
| `u_block.mapped_trace_end` | `mapped_valid` is high |
| `u_coder.code_trace_end` | `code_valid` is high |

These hold because `read_active` rises only at a block end, which writes
`read_trace_end`, and each valid flag is loaded in the same edge as the flag
next to it. The packer takes `code_trace_end` into `spill_trace_end` or a
queue entry only with a push, and a push needs `code_valid` (a full word needs
a code length, which is zero without `code_valid`) or a spill. So the packer,
the frame word queue, `final_sent`, `done`, `busy` and the clock gate's latch
are equal in both copies, and so is every output. The equality of the latch
shows that the two gated clocks are the same clock.

The Rice block's `block_store` and the framer's `queue` have no reset, and
the two copies power up with independent contents. The miter keeps a flag
for every entry that was written since power-up, set by the design's write
enables (which the proof shows equal to the mutant's), and proves that a
written entry agrees in both copies, that every entry below `write_index`
(all of them once it reaches 32) is written, that all 32 are written while a
block is read, and that every occupied queue slot is written, with at most
four words in the queue and at most three while `run` is high.

`cover_back_end` reaches the difference inside the scope: the two copies'
`read_trace_end` differ at step 1, `mapped_trace_end` at step 3 and
`code_trace_end` at step 5, so the proof does not pass for want of the
difference.

## Assumptions

| Assumption | Source |
| --- | --- |
| `rst_n` is low until the first `clk` edge | every job starts from a reset |
| The predictor's outputs are any sequence, the same for both copies | none needed, since this widens the inputs |

No assumption is placed on the power-up contents of the storage without
reset, and none on `test_enable`, `start` or the stream handshake.

## What stays open

Nothing for this survivor. The proof covers `u_group2`'s compressor in every
context, because it holds for the compressor module with free inputs apart
from the predictor, which is widened to any source.
