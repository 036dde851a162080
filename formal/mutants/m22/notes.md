# Survivor 22: compressor clock gate held open

Survivor 22 ties the enable of the compressor's clock gate in `u_group0` to 1
(`rtl/fmc_compressor.sv:107`, patch `m22.patch`), so the datapath clock never
stops. In the design the gate is open in the cycle that starts a half, while
`busy` is high and while `rst_n` is low. Between halves it is closed, unless
`test_enable` opens it. Note that `test_enable` is driven by the partition's
`scan_en`, not by `test_mode`. None of the proofs below constrains it, so they
hold for any `scan_en` in function mode.

The survivor is proved inside the partition: the compressor with the mutant
gives the same outputs as the design in every cycle after a reset, provided
no `start` arrives while `busy` is high, and the half control never raises
`start` then. At the unit boundary, where `start` is free, the mutant differs
from the design, and a counterexample is given below. It cannot be reached at
the block's ports.

## Why the open gate changes nothing in the partition

When the design's gate is closed, the mutant's datapath takes an edge with
`start` low that the design's datapath does not take. Such an edge changes a
register that keeps its value under its own enable only if that enable is
high. The proof shows that the design's compressor is idle whenever `busy` is
low: no fetch pending, no read or word in flight in the sample reader, no
valid stage in the predictor, no residual write, no block being read, no
mapped or coded value, no spilled word, an empty frame word queue and `run`
high. In that state the extra edge moves only these registers:

| Registers | What the extra edge does | Why it is never seen |
| --- | --- | --- |
| Predictor data stages (`stage_sample[1:3]`, products, sums, `prediction`, `residual_line`, `negative_line`, `nonzero_line`) | shift in a bubble | read only with a set `stage_valid` bit, and every stage is overwritten as a sample moves through it |
| `stage_first`, `stage_last`, `stage_channel` | shift in a bubble's flags | read only with the `stage_valid` bit of their stage |
| `mapped_block_start` (0 after reset, 1 after an edge) and the other `mapped_*` fields | reload from the block reader | read only with `mapped_valid` |
| `code_bits`, `code_length` and the other coded fields | recoded from the `mapped_*` fields | the packer uses them only with `code_valid` |

The weights move only with a sample, and the old residual signs that step
them are used only once the history holds that many samples of the same
trace, when every stage is full.

## Jobs

You run every job with `formal/mutants/run_proofs.py --only m22`. To run one
by hand, prepare a folder with `formal/mutants/prepare.py OUT
formal/mutants/m22.patch`, copy this folder's files into OUT and run
`sby -f JOB.sby` there. Times are wall times on one core of the shared
server, with other proofs running beside them. In a job with `multiclock on`
a step is one solver time step, and a `clk` cycle takes at least two.

| Job | Scope | Engine | Result | Time |
| --- | --- | --- | --- | --- |
| `unit_start_at_done` | design's `fmc_compressor`, one input sequence | `abc bmc3` | FAIL at step 169 | 233 s |
| `scope_start_rule` | `fmc_half_control` with `fmc_compressor`, `done` free | `abc pdr` | PASS | 1 s |
| `cover_start_rule` | as `scope_start_rule` | `smtbmc z3`, cover, depth 20 | PASS, covers at steps 5 and 6 | 1 s |
| `drain_compressor` | design's `fmc_compressor` | `smtbmc z3`, k-induction, depth 6 | PASS | 3 s |
| `scope_compressor` | design's and mutant's `fmc_compressor` under the start rule | `smtbmc z3`, k-induction, depth 4 | PASS | 81 s |
| `cover_compressor` | as `scope_compressor` | `smtbmc z3`, cover, depth 16 | PASS, covers at steps 1, 3 and 3 | 4 s |

`scope_compressor` decides the survivor. Every job with a clock gate uses the
cell model `formal/mutants/models/sg13g2_slgcp_1.sv` (which the driver copies into the job
folder) under `multiclock on`, with `clk` free, so both copies run on a real
gated clock.

### How the parts combine

1. `scope_start_rule` proves that `start` and `busy` are never high together
   after a reset, in a harness that wires the half control to the compressor
   as `fmc_group` does. The compressor's `done` is cut free there, which
   covers every compressor, and the half control's inputs are free.
   `cover_start_rule` reaches a start and a hand-back in the same harness.
   `start_next` requires `!busy` and no half in the compressing state, and a
   start marks its half as compressing, so a start never follows a start and
   `busy` is still low when the registered `start` arrives.
2. `drain_compressor` proves on the design alone that the compressor is idle
   whenever `busy` is low (the state listed above), assuming the start rule
   of step 1. The values entering the Rice coder (`mapped_value` and
   `mapped_k`) are cut free, so this holds for any code lengths. The proof
   follows the last sample of the half: the sample reader's counts
   (outstanding reads equal the words fetched less the words taken, in every
   channel order), then each stage down to the frame word queue holds it only
   when every stage behind it is empty, and `final_sent` and `done` then find
   the compressor idle. Without the start rule the same job fails (a start in
   the cycle of `final_sent` keeps `busy` high for one cycle, and `done` then
   drops it with a new half running).
3. `scope_compressor` is the unit miter of the design's and the mutant's
   compressor with every input free except two assumptions: the start rule of
   step 1, and the idle state of step 2 on the design's copy. It proves by
   k-induction that every register pair is equal, except for the predictor
   stages, which must agree only while their `stage_valid` bit is set, and the
   `mapped_*` and `code_*` fields, which must agree only with their valid
   flag. It also proves that the mutant's latch is always open and that the
   weight update finds full stages (a set history bit within a trace implies
   that many valid stages). From this, every output is equal in every cycle.
   The sample reader's `word_store`, the Rice block's `block_store` and the
   framer's `queue` have no reset, and the two copies power up with
   independent contents. The miter keeps a flag for every entry written
   since power-up, set by the design's write enables, and proves that a
   written entry agrees in both copies and that every entry that can be read
   (a stored word, the 32 entries of a block being read, an occupied queue
   slot) is written. The mutant writes only where the design does, because
   every write enable is low while the design's gate is closed.

`cover_compressor` runs the miter of step 3 with all its assumptions and
reaches an edge that only the mutant's datapath takes (step 1), a start
(step 3) and a hand-back (step 3), so the assumptions leave the mutation
active and do not rule out the traces that matter.

Since the design's copy in step 3 receives the same free inputs as in step 2,
its reachable states satisfy the idle invariant, so assuming it is sound. The
start rule holds in the partition by step 1, and the compressor's `start` and
`busy` are connected there exactly as in the harness.

As a check of the miter itself, `scope_compressor` was run once on a planted
fault instead of the mutant, a gate enable of `busy | !rst_n` that misses the
start cycle, with the check of the mutant's open latch left out. It fails in
its base case at step 3, where the two copies' `consume_mask` and
`last_sample` differ, so the miter sees a real difference within a few steps.

### Multipliers in `scope_compressor`

The two copies' predictor multipliers made the induction step too slow for
the solver. The job cuts the outputs of both copies' multipliers
(`low_product` and `high_product`) free and assumes that they are equal in
the two copies whenever their operands (`weight[i]` and `history[i]`) are
equal. Real multipliers meet this, so the cut only adds behaviours and the
proof stays sound. The sums after the multipliers stay exact.

### Counterexample at the unit boundary

At the unit boundary `start` is free, and a start can meet a busy compressor.
If it arrives in the cycle in which `final_sent` is high, `busy` stays high for
the new half, but `done` rises in the next cycle and drops `busy` one cycle
later, while the new half is running. The design's gate then closes with the
sample reader in the middle of a fetch, and the design's compressor stalls
with `read_enable` held high, while the mutant's clock keeps running and the
mutant reads on. The sequence, in `core_clk` cycles with `test_enable` low:

| Cycle | Inputs | Both copies |
| --- | --- | --- |
| 0 to 1 | `rst_n` low | reset |
| 2 | `rst_n` high | idle |
| 4 | `start` with `start_keep` = 0001, `start_blocks` = 1, `start_step` = 16 | half of one 32-sample trace starts |
| every cycle | `read_slot` = bit 0 of the cycle count, `read_data` = 0x00030001, `grp_ready` = `grp_valid` of the cycle | |
| 83 | `start` again, same settings, while `final_sent` is high | `busy` stays high |
| 84 | | `done` high |
| 85 | | `busy` low, the design's gate closes |
| 86 on | | design: `read_enable` stuck at 1, `read_addr` 0x000. Mutant: `read_enable` toggles and `read_addr` counts 0x001, 0x002 and so on |

The cycle numbers come from an event simulation of the two compressors with
Icarus Verilog, fed with this sequence (bench in
`build/mutant_proofs_dev/m22/sim/`). `unit_start_at_done` checks the same
sequence formally on the design alone, with `clk` free and every register and
array at zero at power-up. Its trace has `final_sent` and the second `start`
in cycle 83, `done` in cycle 84 and, at step 169 (cycle 85), `busy` low with
`fetch_mask` = 0001 and `read_enable` high, which fails the check that an
idle compressor has no read pending. The design's gate stays closed from
there on, while the mutant's datapath serves the pending read at its next
edge. The half control never produces the start of cycle 83 (step 1 above),
so this is not a scenario for the block bench.

## Assumptions

| Assumption | Jobs | Source |
| --- | --- | --- |
| `rst_n` is low until the first `clk` edge | every proof and cover | every job starts from a reset |
| No `start` while `busy` is high | `drain_compressor`, `scope_compressor` | `fmc_half_control` (`start_next`), proved by `scope_start_rule` |
| The design's compressor is idle while `busy` is low | `scope_compressor` | proved by `drain_compressor` |
| `low_product` and `high_product` are equal in the two copies when their operands are | `scope_compressor` | true of any multiplier, so the cut only widens the model |
| `mapped_value` and `mapped_k` are free | `drain_compressor` | none needed, since this widens the model |

No assumption is placed on the power-up contents of the storage without
reset, and none on `test_enable`, the read handshake or the stream handshake.

## What stays open

Nothing for the survivor inside the partition. The proofs hold for the
compressor module in any partition whose half control keeps the start rule,
which `scope_start_rule` proves for `fmc_half_control` with free inputs.
