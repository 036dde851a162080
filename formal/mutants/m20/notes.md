# Mutant 20: partition core reset synchronizer without a second-stage reset

The mutant replaces the partition's core reset synchronizer
(`fmc_group.u_core_reset_sync`) by `fmc_reset_sync_late`, whose second stage
`stage2` has no reset. The sign-off tool mutated only `u_group1`, and the
patch changes every partition, so the proofs below are made on the
partition and cover any instance.

When the partition's `core_rst_n` falls, the design's synchronizer output
falls at once. The mutant's output stays high until the next rising
`core_clk` edge, so the partition's core side takes one more clock edge
before it clears: every flop with an asynchronous reset updates once more,
and each trace SRAM can take one more read and one more write. The release
is unchanged, and in test mode both outputs are held high.

## Result

The mutant is proved to give the same block outputs as the design in every
cycle, for every input sequence that keeps the rules listed under
Assumptions. No single job covers the block. The verdict rests on all the
pass jobs below together, composed as described in the next section.
`fresh_sram` is marked as the deciding job because it settles the
partition-level question that the rest depends on.

| Job | Scope | Engine | Time | Result |
|-----|-------|--------|------|--------|
| `unit_reset_sync` | gold and gate synchronizer, inputs free | abc pdr | 1 s | FAIL at step 5 (expected) |
| `window_reset_sync` | gold and gate synchronizer, release rule A0 | abc pdr | 1 s | PASS |
| `window_cover` | as above | smtbmc cover | 1 s | PASS, step 1 |
| `release_reset_sync` | top's synchronizer (`fmc_reset_sync`) | abc pdr | 1 s | PASS |
| `release_cover` | as above | smtbmc cover | 1 s | PASS, step 4 |
| `deskew_guard` | `fmc_tx_sequencer` and `fmc_deskew` | abc pdr | 1 s | PASS |
| `deskew_cover` | as above | smtbmc cover | 1 s | PASS, step 8 |
| `lane_head` | `fmc_lane_buffer` | abc pdr | 1 s | PASS |
| `bound_reader` | `fmc_sample_reader` | smtbmc z3, k-induction, depth 2 | 1 s | PASS |
| `fresh_sram` | `fmc_group` with cut units | smtbmc z3, k-induction, depth 3 | 7 s | PASS |
| `fresh_cover` | as above | smtbmc cover, depth 70 | 90 to 100 s | PASS, all 8 covers by step 49 |
| `fresh_reader` | `fmc_sample_reader` with `fmc_predictor` | abc pdr | 1 s | PASS |
| `reader_cover` | as above | smtbmc cover | 1 s | PASS |
| `miter_reader` | two `fmc_sample_reader` | smtbmc z3, k-induction, depth 2 | 1 s | PASS |
| `miter_reader_cover` | as above | smtbmc cover | 1 s | PASS, step 7 |
| `fresh_block` | `fmc_rice_block` | abc pdr | 2 s | PASS |
| `block_cover` | as above | smtbmc cover, depth 80 | 3 s | PASS, step 65 |
| `miter_block` | two `fmc_rice_block` | smtbmc z3, k-induction, depth 2 | 2 s | PASS |
| `miter_block_cover` | as above | smtbmc cover, depth 80 | 10 s | PASS, step 66 |
| `fresh_framer` | `fmc_framer` with its clock gate | abc pdr | 1 s | PASS |
| `framer_cover` | as above | smtbmc cover | 1 s | PASS |
| `miter_framer` | two `fmc_framer` | smtbmc z3, k-induction, depth 3 | 3 s | PASS |
| `miter_framer_cover` | as above | smtbmc cover | 1 s | PASS, step 5 |
| `fresh_merger` | `fmc_merger` with its clock gate | abc pdr | 5 s | PASS |
| `merger_cover` | as above | smtbmc cover | 2 s | PASS |
| `miter_merger` | two `fmc_merger` | smtbmc z3, k-induction, depth 3 | 90 to 180 s | PASS |
| `miter_merger_cover` | as above | smtbmc cover | 3 s | PASS, step 7 |
| `unguarded_sram` | `fmc_group` with cut units, no release guard | abc bmc3, depth 50 | 8 s | FAIL at step 44 (expected, see Assumptions) |

Times are wall times of single runs, and the longer figures were taken on
a busy machine. The whole set runs in about 5 minutes, two jobs at a time.
Every prove job that passes is unbounded (PDR or k-induction), and every
k-induction job uses z3.

## Unit miter counterexample

`unit_reset_sync` compares the two synchronizers with `clk`, `rst_n` and
`test_mode` free, from a first reset. It fails at step 5:

| Step | `clk` | `rst_n` | Design `stage1`/`stage2` | Mutant `stage1`/`stage2` | Outputs (design, mutant) |
|------|-------|---------|--------------------------|--------------------------|--------------------------|
| 0 | 0 | 0 | 0/0 | 0/0 | 0, 0 |
| 1 | 1 | 1 | 0/0 | 0/0 | 0, 0 |
| 3 | 1 | 1 | 1/0 | 1/0 | 0, 0 |
| 5 | 1 | 0 | 0/0 | 0/1 | 0, 1 |

The reset is released in step 1, the first stage sets at the edge of
step 3, and in step 5 `rst_n` falls together with a rising clock edge. The
design's stages clear at once. The mutant's second stage takes the first
stage's 1 at that edge, so its output is high while `rst_n` is low, and it
stays high until the next rising edge.

## How the parts compose

Take one run of the block, the same for the design and the mutant, from
the same power-up state (the mutant's `stage2` may power up with any
value). A window is the time from a fall of a partition's `core_rst_n` to
the first rising `core_clk` edge that samples it low.

1. Synchronizer. `window_reset_sync` proves that the two synchronizer
   outputs agree at every step outside a window, for any `test_mode`,
   provided that `rst_n` rises only after such an edge (A0). The
   partition's `core_rst_n` is the output of the top's synchronizer, and
   `release_reset_sync` proves A0 for it. Outside the windows the mutant's
   partition therefore runs exactly the design's logic.

2. The window in the top. The top's synchronizer drives both the top's
   reset and the partitions' `core_rst_n`, so the top is in reset for the
   whole window and after it, until the release. Every block output comes
   from a flop of the top with an asynchronous reset, so the block outputs
   are reset values in both. Every top flop that takes a partition output
   has an asynchronous reset from `core_reset_n`, except the storage of the
   merger's input buffers (`fmc_stream_buffer.entries`, written on
   `grp_valid` with no reset). The FIFO SRAMs' enables, the merger's
   completion queue and the frame output's storage load only under enables
   from flops held in reset. So at the window edge the mutant can write
   entry 0 of an input buffer with a word of its partition, and the top
   differs from the design in nothing else.

3. The window in the partition. After the window edge both partitions are
   in reset until the common release, and they then agree in every flop
   with a reset. The lane side of the lane buffer is the same in both: it
   is cleared through `u_core_reset_lane_sync`, which is not mutated and
   falls with `core_rst_n`, and it sees the core side only through
   `u_stop_sync` and `u_read_sync`, which are held in reset from the same
   fall. The core-side `u_running_sync` has no reset but the same input in
   both. The compressor's clock gate latch agrees after the first low clock
   phase, since its enable is high in reset. The partitions can differ only
   in state without a reset: trace SRAM words, the SRAM macros' read data
   registers, the sample reader's word store, the Rice block store and the
   framer's queue. A Yosys listing of the flattened partition confirms that
   these, the lane buffer entries, `u_running_sync` and the clock gate
   latches are its only storage without an asynchronous reset.

4. After the reset, in the partition. By induction over the cycles from the
   release, both partitions agree in every flop with a reset, in every
   trace SRAM word written since the reset and in `head_read`, so the lane
   buffer shows both the same head:
   * every trace SRAM read is of a word written since the reset
     (`fresh_sram`), and a macro's read data register reaches `read_data_q`
     only in the cycle after a read, so both take the same read data;
   * the gate reader, the accumulators, the half control, the predictor,
     the Rice coder and the packer have a reset on every flop, so equal
     inputs give equal outputs;
   * two sample readers, two Rice block buffers and two framers with equal
     inputs from a reset give equal outputs whatever their stores held
     (`miter_reader`, `miter_block`, `miter_framer`, which use the store
     lemmas `fresh_reader`, `fresh_block` and `fresh_framer`). For the
     sample reader the sample is equal whenever `sample_take` is high, and
     the predictor loads it only then (`stage_sample[0] <= sample` under
     `sample_take`);
   * every SRAM write takes its address, enable and data from equal flops
     and equal read data, which keeps the written words equal.

   So the partitions' outputs agree in every cycle in which the top is out
   of reset.

5. After the reset, in the top. Two mergers with equal inputs from a top
   reset give equal outputs whatever their input buffers and completion
   queue held (`miter_merger`, with the lemmas of `fresh_merger`), so the
   entry written in the window is never used. The rest of the top has a
   reset on every flop that partition outputs reach, and its FIFO SRAMs
   are written only through the merger.

6. Together: the partitions' outputs agree whenever the top is out of
   reset (3 and 4), what the top keeps from the window is never used
   (2 and 5), and so every block output agrees in every cycle. The same
   argument covers the power-up reset, where the mutant's `stage2` starts
   with any value.

## Assumptions

| Name | Rule | Source | Checked by |
|------|------|--------|------------|
| A0 | The partition's `core_rst_n` rises only after a rising `core_clk` edge has sampled it low | top's `u_core_reset_sync` (`fmc_top.sv`) | `release_reset_sync` |
| A1 | `ctl_release` and `ctl_abandon` are low in the cycle of `ctl_fire` and the four cycles after it, until the next core reset | `fmc_deskew` guard (`FIRE_GUARD`) and the `ctl_fire` flop of `fmc_tx_sequencer` | `deskew_guard` |
| A2 | `head_valid` is low while `stopped` is high | `fmc_lane_buffer` read side | `lane_head` |
| A3 | Every sample reader read lies in the half, kept channels and words of its last start | `fmc_sample_reader` | `bound_reader` |
| A4 | `sample_take` is high only while `sample_valid` is high | `fmc_predictor` (`sample_take = advance && sample_valid`) | read from the RTL; `fresh_reader` has the real predictor |
| A5 | `queue_pop` is high only while `queue_valid` is high | `fmc_frame_output` (`queue_pop = slot_header`) | read from the RTL |
| A6 | `test_mode` is low in function | the interface guide (Block ports: `test_mode` is static), the specification (Clocks, resets and test) | with `test_mode` high both synchronizers are held inactive; `window_reset_sync` covers any value |
| A7 | Design and mutant power up in the same state, apart from the mutant's `stage2` | comparison of two designs | not a property of the RTL |
| A8 | Every job starts with its reset low in the first step | the specification (Resets) | by construction |

The two-copy jobs also assume the store lemmas of the single-copy jobs
named in step 4 and 5 (for example "a sample is taken only from a written
slot"). These are invariants proved from a reset, so assuming them removes
no reachable behaviour.

A1 is not stated in the interface guide. It is how the top's deskew
controller drives every partition, and `unguarded_sram` shows that the
partition needs it. Without the guard, BMC finds this sequence after a reset
at step 0: a first fire (with `ctl_last`) at step 3 and `ctl_release` at
step 5, two cycles later. The gate reader takes its copy of the half record
while it is armed, before the half control has taken a half for the
transmit, so the firing runs with keep mask 0 and writes nothing. It still
completes after 32 gate words and is counted as the first firing of the new
half. The next first fire (step 39) closes that half as full, and at
step 44 the compressor reads word 0 of channel 0 of the half, which was not
written since the reset. In the design this word returns whatever was
stored before the reset. A partition driven by another top would need the
same guard.

## Cut units and models

`fresh_sram` replaces units that the property does not need by models that
allow more behaviour than the RTL, so the proof also holds for the RTL:

* `lane_buffer_cut.sv` gives the core side any head, fill and stop flag in
  every cycle, keeping A2 only.
* `reader_cut.sv` takes the half, keep mask and length at each `start` and
  reads any word of them at any time until the next start (A3). With it,
  `clock_gate_open.sv` holds the compressor's gate open: the cut reader
  reads any allowed word in any cycle, which includes every cycle in which
  the real, gated reader can read.
* `predictor_cut.sv` and `framer_cut.sv` give `sample_take`, `run` and
  `final_sent` any value in every cycle. A `done` at any time is allowed,
  which frees a half early, and the proof holds with it.
* `sram_free.sv` models the trace SRAM macro with free read data: a read
  registers any value. Only addresses matter to the property, so contents
  need not be tracked. Each channel tracks one free address (a flop that
  holds its initial value) with a flag for "written since the reset", and
  a proof for any such address covers every address.
* The free values in these models are undriven signals, which the flow
  turns into a free input in every step. Each is used once, as the data of
  a flop, so every reader sees the same value.
* `formal/mutants/models/sg13g2_mux2_2.sv` models the clock mux cell
  (`X = S ? A1 : A0`) and `formal/mutants/models/sg13g2_slgcp_1.sv` the clock
  gate cell. The driver copies both into the job folder.

`fresh_sram` is proved by k-induction with strengthening assertions in the
harness. They relate the gate reader's copy of the half record to the half
control, bound the age of pending accumulator writes, and state which words
of each half are written: words of a firing from the load of their pair on,
every in-gate word of an accumulating half with summed firings, of a full
half and of a half under compression, and every word that the compressor
may still read. All of them are proved together with the read check. The
two-copy jobs assert that every flop with a reset agrees in both copies and
that every store entry written since the reset agrees.

Multi-clock jobs (`window_reset_sync`, `release_reset_sync`, `lane_head`,
`fresh_framer`, `miter_framer`, `fresh_merger`, `miter_merger`) use
`multiclock on`. Where the harness needs a step-by-step clock, its core
clock toggles in every step from harness flops on `global_clk`, which
`formalff -clk2ff` turns into global-clock flops. Single-clock jobs run
without it, and SBY models their asynchronous resets with `async2sync`.

## What stays open

* Steps 2 to 6 above compose the jobs by an argument written here, not by
  one formal model. Read from the RTL and not proved: the top-side claim of
  step 2, the lane side and `u_running_sync` of step 3, the stateless units
  and the predictor's use of `sample` in step 4, A4 and A5.
* A two-copy miter of the whole partition (two design partitions from a
  reset with any contents, every flop with a reset asserted equal, smtbmc
  z3 k-induction at depth 4 with `multiclock on`) was tried and gave no
  answer within 10 minutes, so it is not part of the jobs.
* The proofs are two-valued: X propagation and the analog timing of the
  extra edge (a reset that asserts right after a clock edge) are not
  covered.
* A1 comes from the RTL of the top, not from the interface guide.
