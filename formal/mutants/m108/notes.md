# Mutant 108: predictor advance without the pending term

Mutant 108 ties the `!sample_pending` term of the predictor's `advance` to 1
(`rtl/fmc_predictor.sv` line 65, instance
`u_group3.u_compressor.u_predictor`), so the predictor pipeline advances in
every cycle in which `run` is high. In the design it holds inside a trace
until the next sample is there. The two versions differ only in a cycle with
`run` high, `sample_pending` high and `sample_valid` low, that is a sample
reader that runs empty inside a trace.

`sample_take` is `advance && sample_valid` in both versions, which reduces to
`run && sample_valid` in both. The sample reader therefore sees the same take
in every cycle, and only the predictor's own pipeline would shift a bubble.

## Result

The mutant is equivalent to the design at the compressor's ports, and so at
the block's ports. Job `scope_reader` proves that the compressor's sample
reader never shows `sample_pending` high with `sample_valid` low while `run`
is high, for every sequence of `run`. In every reachable state the mutated
`advance` therefore equals the design's. By induction over the cycles after a
reset, the mutant's state equals the design's: both start from the same
reset state, and while the states are equal the inputs, `run` (a flop of the
framer) and the reader outputs are equal, so the invariant makes both
`advance` values equal and the next states equal again.

No testbench scenario follows from this mutant.

## Jobs

Every job runs in `build/mutant_proofs/m108/` as the project's driver sets it
up. Times were measured on one core.

| Job | Scope | Engine | Depth | Time | Result |
|---|---|---|---|---|---|
| `unit_predictor` | `fmc_predictor`, gold against mutant, every input free | smtbmc z3, k-induction | 12 steps | 1 s | FAIL at step 6, as expected |
| `scope_reader` | gold `fmc_sample_reader` and `fmc_predictor` behind the compressor's clock gate | smtbmc z3, k-induction, multiclock | 24 steps (12 core cycles), induction closed at step 15 | 9 s | PASS |
| `cover_reader` | same harness as `scope_reader` | smtbmc yices, cover | 100 steps | 16 s | PASS, 6 of 6 covers reached at steps 15 to 75 |

### Unit miter counterexample

`miter_predictor.sv` compares every predictor output of the two copies in
every cycle after the first reset. The counterexample needs a pending sample
without a valid one, which the free inputs allow:

| Step | Inputs | What happens |
|---|---|---|
| 0 | `rst_n` low | both copies reset |
| 1 | `run`, `sample_valid`, sample 1 | both take the sample |
| 2 | `run`, no sample, `sample_pending` low | both advance a bubble |
| 3 | `run`, `sample_valid`, sample 0 | both take the sample |
| 4 | `run`, `sample_valid` low, `sample_pending` high | the design holds, the mutant advances |
| 5 | `run`, `sample_valid`, sample 0x8000 | both take the sample |
| 6 | | the mutant raises `residual_write` with residual 1 and the tags of the step 1 sample, the design does not |

Step 4 is the condition that `scope_reader` shows to be unreachable inside
the compressor.

### Scope harness

`reader_starve.sv` holds the gold sample reader and the gold predictor, both
clocked by the real `fmc_clock_gate` (cell model
`formal/mutants/models/sg13g2_slgcp_1.sv`, which the driver copies into the
job folder, with `multiclock on`). The gate enable is `busy | start | !rst_n`
as in `fmc_compressor`, and `busy` and `done` are copied from the compressor
with `final_sent` free. `read_slot` is copied from the partition's "Port A
slot" flop, so it toggles on the free core clock from reset while the reader
may be stopped. `core_clock.v` (in `formal/mutants/common/`) toggles the core
clock at every solver step.

`start`, `start_half`, `start_keep`, `start_blocks`, `start_step`,
`read_data`, `run` and `final_sent` come from core clock flops with free
inputs, so every half control sequence and every framer is covered. The
predictor instance supplies only `sample_take`; its datapath has no load and
is removed.

The proof asserts `!(run && sample_pending && !sample_valid)` and, to make the
induction close, the reader's bookkeeping: the stronger
`!sample_pending || sample_valid`, the word store count against the pointers,
`outstanding` as words in flight plus words stored, the port A slot of each
read in flight while `busy`, the channel masks, and the word and sample
counts of the trace being fetched against the trace being consumed. All of
these are proved in the same job.

`cover_reader` (define `REACH`) reaches a take inside a trace, a take that
pops the only stored word in the cycle in which the next word lands, the last
sample of a trace with the next trace already being fetched, the last sample
of a half, a full word store with `run` low, and a half that ends with a
sample still pending.

## Assumptions

| Assumption | Source |
|---|---|
| `rst_n` is low in the first cycle; later resets are free | proof method |
| `test_enable` (the partition's `scan_en`) is low | specification (Names), where `scan_en` is high only in shift mode, and the interface guide (Block ports), where `scan_en` is the scan shift enable |
| Compressor inputs and `run` change only at core clock edges | they are flops in `fmc_half_control` and `fmc_framer` (RTL) |
| `read_slot` toggles in every core cycle after reset | `rtl/fmc_group.sv`, copied |
| `busy` and `done` as in the compressor, `final_sent` free | `rtl/fmc_compressor.sv`, copied; a free `final_sent` covers every framer |

The scan shift assumption carries weight in this harness. With `test_enable`
left free, bmc finds a starving reader at step 19: a free `final_sent` ends a
half early, the gate stops, and `test_enable` then clocks the reader only in
cycles with `read_slot` high, where it cannot fetch. In the compressor the
final frame comes only after the half's last sample (job `scope_final` of
mutant 5 proves this for the design), so only the scan shift enable could
open the gate in that way.

## What stays open

Shift mode (`test_mode` and `scan_en` high) is not covered. The RTL has no
scan chains yet, and the block's function is defined in functional mode only.

## Files

| File | Contents |
|---|---|
| `jobs.csv` | the three jobs |
| `unit_predictor.sby` | unit miter (harness `formal/mutants/common/miter_predictor.sv`) |
| `reader_starve.sv`, `scope_reader.sby` | starvation proof |
| `cover_reader.sby` | covers of the same harness |
| `formal/mutants/common/core_clock.v` | core clock toggled at every solver step |
| `notes.md` | this record |
