# Mutant 5: predictor valid tag bit 3 stuck at 1

The predictor keeps a valid tag for each of its five stages
(`stage_valid[4:0]`, `UPDATE_DELAY` is 4) and writes a residual when it
advances with `stage_valid[4]` set. Mutant 5 ORs 8 into the new tag value at
every advance (`rtl/fmc_predictor.sv` line 89, instance
`u_group0.u_compressor.u_predictor`), so `stage_valid[3]` is set after every
advance and `stage_valid[4]` one advance later. From the third advance after a
start or reset, every advance writes a residual.

The extra writes fall where the design has no sample five advances earlier:
a bubble, or a stage cleared by the start. A bubble enters only while
`sample_pending` is low (`advance` needs `sample_valid` or
`!sample_pending`), so its tags carry `sample_first = !sample_pending = 1`.
The writes at the third to fifth advance after a start carry the tags that
the stages held before the start.

## Result

The mutant is equivalent to the design at the compressor's ports, and so at
the block's ports. Job `scope_compressor` proves it on a miter of the whole
gold and mutant `fmc_compressor`, with every output compared in every cycle
after the first reset. It rests on two further proofs, and two cover jobs
reach the cases that the proofs depend on:

1. `unit_predictor_data`: the mutant's predictor has the same residual value,
   residual tags and `sample_take` as the design's in every cycle. Only
   `residual_write` differs, so `stage_valid` feeds nothing else (weights,
   history and the datapath included). This lets `scope_compressor` cut the
   residual value of both predictors and hold the two equal, which removes
   the multipliers from the model.
2. `scope_start`: the half control starts a half only while the compressor
   is idle, which `scope_compressor` assumes of its `start` input.
3. `scope_compressor`: the extra writes with `residual_first` set are stored
   at position 0 of the Rice block buffer, which restarts the block sum but
   cannot end a block, and they come only when the design's next stored
   residual starts a trace, so it rewrites position 0 before any block end.
   Entry 0 of the block being read is read in the cycle after the block end.
   An extra write reaches entry 0 in that cycle at the earliest, and a read
   in the cycle of the overwrite still gets the old value. Extra writes
   without `residual_first` carry the tags left from before a start. The
   final frame of a half goes out only after the last block has been read,
   and by then the predictor has advanced at least five times past the last
   sample, so every half leaves all first tags set. Only the first half
   after a reset starts from the cleared tags, and there these writes land
   at the write index 0 to 2, where they cannot end a block either.

The rest of the partition and the block is the same in both versions and
sees the compressor only through its ports, so the block's ports are the
same too. No testbench scenario follows from this mutant.

`scope_block` and `scope_final` are the two halves of the same proof on
smaller scopes (the block buffer with the final frame rule assumed, and the
rule itself on the design). They run in less time and stay in the job list
as a cross-check.

## Jobs

Every job runs in `build/mutant_proofs/m5/` as the project's driver sets it
up. Times were measured on one core.

| Job | Scope | Engine | Depth | Time | Result |
|---|---|---|---|---|---|
| `unit_predictor` | `fmc_predictor`, gold against mutant, every input free | smtbmc z3, k-induction | 12 steps | 1 s | FAIL at step 3, as expected |
| `unit_predictor_data` | `fmc_predictor`, gold against mutant | Yosys `equiv_simple -seq 5` and `equiv_induct` | 706 signal pairs | 3 s | PASS |
| `scope_start` | gold `fmc_half_control` with the compressor's `busy` and `done` | abc pdr | unbounded | 1 s | PASS |
| `scope_final` | gold `fmc_compressor` | smtbmc z3, k-induction, multiclock | 12 steps, induction closed at step 3 | 80 s | PASS |
| `scope_block` | gold `fmc_sample_reader`, two `fmc_predictor` and two `fmc_rice_block` behind the compressor's clock gate | smtbmc z3, k-induction, multiclock | 12 steps, induction closed at step 3 | 81 s | PASS |
| `scope_compressor` | gold and mutant `fmc_compressor` behind the clock gate | smtbmc z3, k-induction, multiclock | 10 steps, induction closed at step 1 | 409 to 452 s | PASS |
| `cover_block` | same harness as `scope_block` | smtbmc yices, cover | 95 steps | 29 s | PASS, 4 of 4 covers reached at steps 9 to 89 |
| `cover_final` | same harness as `scope_final`, steered | smtbmc yices, cover | 92 steps | 195 s | PASS, 3 of 3 covers reached at steps 77 to 89 |

The eight jobs take about 14 minutes on one core, and the driver runs them
side by side. A multiclock step is half a core cycle. `scope_compressor`
has a limit of 1,500 s, since it runs beside the flow in `make signoff`.

### Unit miter counterexample

`miter_predictor.sv` compares every predictor output of the two copies in
every cycle after the first reset.

| Step | Inputs | What happens |
|---|---|---|
| 0 | `rst_n` low | both copies reset |
| 1 | `run`, `sample_valid` | both take a sample |
| 2 | `run`, no sample, `sample_pending` low | both advance a bubble |
| 3 | | the mutant has `stage_valid[4]` set after two advances and raises `residual_write` with residual 0 and all tags 0, the design does not |

### Predictor data

`unit_predictor_data.sby` pairs every signal of the two predictor copies by
name, except `stage_valid` and `residual_write` (`equiv_blacklist.txt`), and
proves all 706 pairs with Yosys's `equiv_simple -seq 5` and `equiv_induct`.
`equiv_status -assert` stops the job with an error if any pair stays
unproved. The SMT step that follows has no property left, so the job's PASS
rests on the equivalence passes. The pairing is sound because both copies
leave reset with the same register values. A k-induction miter of the same
claim with every register pair asserted did not finish in 10 minutes with z3
or in about 5 minutes with abc pdr, held up by the two copies of the
multipliers.

### Compressor miter

`comp_miter.sv` holds the gold and the mutant `fmc_compressor` with shared
inputs: `start` and its settings from core clock flops with free values (a
half starts only while idle), `read_data` and `grp_ready` free, and
`read_slot` as in the partition's "Port A slot" flop. Both run on their own
real clock gate (cell model `formal/mutants/models/sg13g2_slgcp_1.sv`, which
the driver copies into the job folder, with `multiclock on`). The script
flattens the design and makes the compressor-level wire `residual` a cut point
in both copies, and the harness holds the two equal. The invariants are those
of the block buffer miter and the final frame proof below, for the gold copy
and for the pair, together with the equality of the sample readers, the
coders, the packers, the framers (queue entries in use included) and the
`mapped_*` registers. All of them are proved in the same job.

### Block buffer miter

`block_miter.sv` holds one gold sample reader, the gold and the mutant
predictor, and a gold and a mutant copy of `fmc_rice_block` (the module is not
mutated). All of them run on the real clock gate (cell model
`formal/mutants/models/sg13g2_slgcp_1.sv`, which the driver copies into the
job folder, with `multiclock on`), with `busy` and `done` copied from the
compressor and `read_slot` copied from the partition. `start`, `start_half`,
`start_keep`, `start_blocks`, `start_step`, `run`, `final_sent` and the
residual value come from core clock flops with free inputs. The residual value
is shared because of `unit_predictor_data`, which removes both predictor
datapaths from the model. Each block buffer takes the write strobe and tags of
its own predictor.

The miter asserts equal `mapped_*` outputs and equal `sample_take`. The
induction needs these invariants, all proved in the same job:

* the predictor tags of the two copies are equal, the two low valid bits are
  equal, and the mutant's bits 3 and 4 follow the count of advances since the
  start;
* a stage without a sample carries `sample_first` set, and the next sample
  after it starts a trace;
* a half ends with the reader and the predictor empty and all tags set,
  except in the first halves after a reset that keep no channel;
* the design's write index plus the residuals in flight matches the reader's
  sample index modulo 32, and is a multiple of 32 whenever the next stored
  residual starts a trace;
* a pending write of the design is pending in the mutant with the same value
  and tags; a pending write of the mutant alone starts a trace or, in the
  first half after a reset, comes at the third to fifth advance with the
  mutant's write index at most 2;
* the two buffers have the same write index and block sum, or the design's
  next stored residual starts a trace;
* the read state is equal, and every stored entry that will still be read is
  equal;
* the reader bookkeeping of survivor 108 (`formal/mutants/m108`).

The final frame rule is needed by this induction. Without it, bmc of the
miter found no difference up to step 92 in 15 minutes. The difference that
the rule excludes would need a half cut short inside a block, followed by a
new start, at about step 100.

`cover_block` (define `REACH`) reaches a mutant-only store with
`residual_first` set (step 15), one without it in the first half after the
reset (step 9), a block end (step 87), and a mutant-only store in the cycle
in which the design reads entry 0 of the finished block (step 89).

### Final frame

`final_frame.sv` holds the gold `fmc_compressor` with `start` and its
settings free (a half starts only while idle), `read_data` and `grp_ready`
free, and `read_slot` as in the partition. It proves that `final_sent` is
high only while `busy`, with the reader's consume mask empty, the predictor
holding bubbles only and all its first tags set, and the block buffer with no
pending write and no block being read. The induction follows the half's last
residual (the last tag of the final channel) through the predictor stages,
the write register, the block read, the mapped value, the coder, the packer's
spill word and the frame queue, and keeps one such mark at most.

The side-band settings of the half (`start_tx`, `start_seq`, `start_tag`,
`start_firings`, `start_saturated`, `start_early`) are tied to 0 in this
harness, because they reach only the frame's side-band fields.

`cover_final` steers the search to one half of one block of one channel with
`grp_ready` high, and reaches the last sample of the final trace in the
predictor (step 77), in the block buffer's write register (step 87) and in
the block read (step 89). `final_sent` itself needs about 170 steps, and a
cover run for it stalled at step 101 after 5 minutes, so `final_sent` is not
covered formally. The block bench sends the final frame of every half that
it compresses.

## Assumptions

| Assumption | Where | Source |
|---|---|---|
| `rst_n` is low in the first cycle; later resets are free | every job | proof method |
| `test_enable` (the partition's `scan_en`) is low | `scope_compressor`, `scope_block`, `scope_final` | specification (Names), where `scan_en` is high only in shift mode, and the interface guide (Block ports), where `scan_en` is the scan shift enable |
| Inputs change only at core clock edges | `scope_compressor`, `scope_block`, `scope_final` | they are flops in `fmc_half_control`, `fmc_framer` and the partition (RTL) |
| `read_slot` toggles in every core cycle after reset | `scope_compressor`, `scope_block`, `scope_final` | `rtl/fmc_group.sv`, copied |
| `start` only while `busy` is low | `scope_compressor`, `scope_block`, `scope_final` | `fmc_half_control`, proved by `scope_start` |
| `final_sent` only while `busy`, with the reader's consume mask empty, the predictor's valid tags clear and first tags set, and the block buffer's write and read idle | `scope_block` | `fmc_framer`, `fmc_packer`, `fmc_rice_coder` and the design's own predictor and buffer, proved by `scope_final` |
| The residual value is the same in both versions | `scope_compressor`, `scope_block` | proved by `unit_predictor_data` |

## What stays open

Shift mode (`test_mode` and `scan_en` high) is not covered. The RTL has no
scan chains yet, and the block's function is defined in functional mode only.
The step from the compressor's ports to the block's ports is by reading: the
mutation lies inside `u_group0.u_compressor`, and nothing else in the block
reads its internal signals.

## Files

| File | Contents |
|---|---|
| `jobs.csv` | the eight jobs |
| `comp_miter.sv`, `scope_compressor.sby` | compressor miter |
| `unit_predictor.sby` | unit miter, with `miter_predictor.sv` from `formal/mutants/common/` |
| `unit_predictor_data.sby`, `equiv_blacklist.txt` | predictor data equivalence |
| `block_miter.sv`, `scope_block.sby`, `cover_block.sby` | block buffer miter and its covers |
| `start_idle.sv`, `scope_start.sby` | start rule of the half control |
| `final_frame.sv`, `scope_final.sby`, `cover_final.sby` | final frame rule and its covers |
| `formal/mutants/common/core_clock.v` | core clock toggled at every solver step |
| `notes.md` | this record |
