# Survivor 12: early read of an abandoned gate reader

Survivor 12 removes the `!control_end` term from the read strobe of the gate
reader in `u_group2` (`rtl/fmc_gate_reader.sv:92`, patch `formal/mutants/m12.patch`,
which matches the survivor as listed). An armed or released reader that gets
`ctl_abandon` in a cycle without `ctl_fire` then reads its head word in that
cycle instead of the next one. A held reader is not affected, because the
deskew controller never drives `ctl_release` and `ctl_abandon` in the same
cycle.

## Result

The mutant changes the block's ports. On a port sequence with one fire,
`STATUS` reads 0x00000448 on the design and 0x00000048 on the mutant: the
mutant loses the `overflow` bit of lane 2 (bit 10), so a word that lane 2's
buffer dropped is reported nowhere. The sequence was run on a Verilator
simulation of the whole block with the mutant planted in `u_group2` only, and
replayed by the deciding job `replay_block` on the block's control path.

The sequence keeps the reset lengths, the fire rules and the marker order of
the documents, and it needs two conditions that the bench does not produce
today:

* lane 2's marker leads the other lanes' markers by about 11 words, more than
  the 8 words that the integration guide (What the SoC must guarantee) asks
  of the SoC, in the range where the specification (Lane buffer, Deskew
  range) describes how the block reports a lost word;
* every `lane_clk2` rising edge falls on a `core_clk` rising edge, where each
  clock domain samples the other's pointer before it moves.

A second sequence drops the second condition (lane 2 edges 7.5 ns after the
core edges) but needs a second fire 45 cycles after the first and a `STATUS`
read in one exact cycle. It shows the same bit one cycle early on the mutant.

## How the mutant reaches the ports

A dropped lane word is reported by the gap bit of the next word that is
written. A gap word read by a held or released reader is a loss, and one read
at any other time raises `sts_overflow` (specification, Lane buffer).

1. Group 2 aligns on its marker and holds it while lane 2 streams on. The
   late lanes align, and `ctl_release` reaches the groups when group 2's
   core-side fill is 13, one below the high-water mark.
2. The lane side of the buffer sees the freed entries only through its read
   pointer synchronizer. With the lane 2 edges on `core_clk` edges, each side
   samples the other's pointer just before it moves. The lane side then
   still counts 16 entries at the third lane edge after the release, drops
   that word and writes the next one with the gap bit. The gap word reaches
   the head of the released reader 16 cycles after the release.
3. A reset of lane 0 ends group 0's released firing with `sts_abandon`. The
   deskew controller passes it on, and `ctl_abandon` reaches group 2 in the
   cycle in which the gap word is at its head.
4. The design reads nothing in that cycle, turns idle, reads the gap word in
   the next cycle and raises `sts_overflow`, which sets `STATUS` bit 10. The
   mutant reads the gap word while the firing is still open, where it counts
   neither as a loss nor as an overflow.

## Port sequence

Times are in ns from the start of the simulation. Cycle N of `core_clk` starts
at its rising edge at 10N - 5 ns. Every input that is not listed is 0, and
`frame_ready` is 1 throughout.

| Inputs | Sequence |
| --- | --- |
| `core_clk` | period 10 ns, rising at 5 + 10k |
| `lane_clk2` | period 20 ns, rising at 5 + 20k (every edge on a `core_clk` rising edge) |
| `lane_clk0`, `lane_clk1`, `lane_clk3` | period 20 ns, rising at 10 + 20k |
| `core_rst_n`, `lane_rst_n0` to `lane_rst_n3` | low from 0, high from 340 |
| `lane_valid<k>`, `lane_word<k>` | a new valid word at every falling edge of `lane_clk<k>` while `lane_rst_n<k>` is high |
| register port | write `DESKEW_TIMEOUT` (0x06) = 255, `reg_req` 370 to 380 |
| | write `CONTROL` (0x01) = 1, `reg_req` 410 to 420 |
| `fire_strobe` | 500 to 510, with `fire_tx` = 0 and `fire_avg` = 0 |
| `lane_mark2` | 615 to 635, with the lane 2 word driven at 615 |
| `lane_mark0`, `lane_mark1`, `lane_mark3` | 840 to 860, with the word driven at 840 |
| `lane_rst_n0` | low from 1011 to 1411 (20 `lane_clk0` cycles) |
| register port | read `STATUS` (0x07), `reg_req` 1160 to 1170 |

The design goes through these internal events:

| Cycle | Event |
| --- | --- |
| 53 | `ctl_fire` reaches the partitions |
| 68 | group 2 holds its marker |
| 92 | `ctl_release` reaches the partitions, group 2 fill 13 |
| 97 | lane 2 buffer drops a word (edge at 965 ns) |
| 104 | group 0's lane buffer shows the lane reset |
| 108 | gap word at group 2's head, `ctl_abandon` at group 2 |
| 109 | design: group 2 reads the gap word as idle, `sts_overflow` |

The first port that differs is `reg_rdata` with the `STATUS` acknowledge:

| Port | Cycle | Design | Mutant |
| --- | --- | --- | --- |
| `reg_rdata` (`reg_ack` high) | 118 (1175 to 1185 ns) | 0x00000448 | 0x00000048 |

Both versions show `lane_reset` (bit 3) and `empty` (bit 6), and a later read
of `ABANDON_COUNT` gives 1 in both. A second `STATUS` read at 3510 ns gives the
same two values again, since the bit is sticky. Every other output is the same
in every cycle of the run.

## Rules the sequence relies on

| Input behaviour | Source | Held in the sequence |
| --- | --- | --- |
| `core_rst_n` low for at least 16 `core_clk` cycles, `lane_rst_n` for at least 16 `lane_clk` cycles | specification (Resets) | 34 and 17 cycles at the start, 20 lane cycles for lane 0 |
| `fire_strobe` one cycle, taken while `CONTROL.enable` is set | interface guide (Block ports, Register port) | one strobe after the enable |
| `DESKEW_TIMEOUT` is written by the host | interface guide (Register port) | 255, so that the long skew ends in a release |
| each marker reaches the lane pins after `fire_strobe` | integration guide (What the SoC must guarantee) | 115 ns and 340 ns after the strobe |
| one lane word per `lane_clk` cycle, any phase between the clocks | interface guide (Block ports), specification (Data flow) | lane 2 edges on `core_clk` edges |
| markers of one firing within 8 lane words of each other | integration guide (What the SoC must guarantee), which adds that a larger skew can abandon the firing | **not held**: about 11 words |

The last rule is the one that the sequence breaks. The specification
describes the block for a larger skew. A skew of 9 words or more can drop a
word, which the gap bit turns into an abandoned firing (Deskew range), and
every lost word is reported, as `sts_loss` during a firing and as
`sts_overflow` outside one (Lane buffer). The design keeps that rule in the
sequence and the mutant does not. A bench scenario with this skew therefore tests behaviour that the
specification describes and that the integration guide asks the SoC to avoid.
The release-fill probe (`runs/mutant_survivors.rst`) already drives skews of 9
to 14 words.

The coincident clock edges are exact in the zero-delay simulation, where each
flop samples the value before the edge. In silicon they stand for lane edges
within a clock-to-output delay of a `core_clk` edge. A sweep of the lane 2
phase over 5, 5.001, 6, 7.5, 9.999, 10, 12.5, 14.999, 15, 15.001, 20 and 24.999
ns and of the marker skew over 16 to 30 core cycles found a gap word at the
head of a released reader only at the phase of 5 ns (skews of 23 and 24
cycles). At every other point the reader was released at a fill of 13 or
less without a drop, or it met the high-water mark first.

## A sequence without coincident edges

The armed case also reaches the ports. Here the early read is of a plain
word, and it moves the later gap word and its overflow one cycle earlier.
Lane 2 rises at 7.5 + 20k ns, the other lanes at 10 + 20k ns, and the
sequence is otherwise the one above with these changes (times in ns):

| Inputs | Sequence |
| --- | --- |
| resets | high from 400 |
| register port | `DESKEW_TIMEOUT` = 255 at 610, `CONTROL` = 1 at 650 |
| `fire_strobe` | 1000 to 1010, and again 1450 to 1460 (`fire_tx` = 0, `fire_avg` = 0) |
| `lane_mark2` | with the lane 2 word driven at 1097.5 |
| `lane_mark0`, `lane_mark1`, `lane_mark3` | with the word driven at 1400, and all four again at about 2060 |
| `lane_rst_n0` | low from 1511 to 1911 |
| register port | read `STATUS`, `reg_req` 1610 to 1620 |

Lane 2 leads by 15 words, so group 2 reaches the high-water mark in cycle 141
and abandons the first firing, and its lane drops a word at 1447.5 ns. The
second fire arms the groups in cycle 149 while group 2 is still reading out
its backlog. The lane 0 reset brings `ctl_abandon` to group 2 in cycle 158,
when it is armed with a plain word at its head. The mutant reads that word at
once, so the gap word and its `sts_overflow` come one cycle earlier, and
`STATUS` bit 10 is set from cycle 162 instead of 163.

| Port | Cycle | Design | Mutant |
| --- | --- | --- | --- |
| `reg_rdata` (`reg_ack` high) | 163 (1625 to 1635 ns) | 0x0000005c | 0x0000045c |

This sequence breaks the 8-word skew rule as well, and also the pulse period
of at least 5,000 core cycles of the integration guide (What the SoC must
guarantee), since the second fire follows the first by 45 cycles. The fire
spacing of at least 17 cycles is kept. A `STATUS` read one cycle earlier or
later shows no difference.

## Formal jobs

The jobs run from `build/mutant_proofs/m12` as `formal/mutants/run_proofs.py` sets them up.
Times are wall times from `formal/mutants/run_proofs.py --only m12 --jobs 2`,
which ends with `MUTANT 12 COUNTEREXAMPLE by replay_block` and `MUTANT PROOFS
PASS` and took about 7 minutes, with other jobs on the machine.

| Job | Scope | Engine | Depth | Time | Result |
| --- | --- | --- | --- | --- | --- |
| `unit_reader` | `fmc_gate_reader`, design against mutant, inputs free | abc pdr | unbounded | 1 s | FAIL at step 2 (counterexample) |
| `lane_released_gap` | partition lane path, design only | abc bmc3 | 130 steps (65 core cycles) | 154 s | FAIL at step 119: condition reached |
| `lane_armed_gap` | partition lane path, design only | abc bmc3 | 130 steps | 215 s | FAIL at step 119: condition reached |
| `replay_block` | block control path, design against mutant, inputs fixed to the sequence | smtbmc yices, prove mode | 240 steps | 264 s | FAIL at step 235 (counterexample), deciding job |

### unit_reader

The gold and gate copies of `fmc_gate_reader` share every input, with
`rst_n` low in the first cycle and free later. Every output is compared in
every cycle after the reset. Counterexample: after the reset, `fire` comes in
cycle 1 with a word at the head. In cycle 2 the reader is armed, `abandon` is
high, `fire` low and the head word is not a marker. The mutant raises `read`
in cycle 2 and the design does not.

### lane_released_gap and lane_armed_gap

The scope is one partition's lane path, wired as in `fmc_group` (the three
reset synchronizers, the lane and control input flops, the lane buffer with
its clock gates and the gate reader). The half control and the accumulators
are left out, so the gate settings and `write_presented` are free. The lane
clock phase is free and fixed, the lane inputs are free, and the control
inputs follow the rules of the transmit sequencer and the deskew controller
(assumptions below). Each job asserts that its condition never occurs, so a
failure is a trace to it:

* released: reader released, `ctl_abandon` without `ctl_fire`, a gap word at
  the head;
* armed: reader armed, `ctl_abandon` without `ctl_fire`, a gap word at the
  head that is not a marker.

Both are reached at step 119, both with the lane phase on `core_clk` edges.
The released trace aligns on a marker, is released at a fill of 13, drops a
word and meets `ctl_abandon` when the gap word reaches the head, the same
chain as the block sequence. In the armed trace a fire reaches a held reader
at a fill of 13, which discards the held marker and arms, and the gap word
comes up while it is armed. These jobs only show that the condition exists
in the lane path. The control inputs are free within the rules, so the
traces are not port sequences.

### replay_block

The scope is the block's control path: the top's reset synchronizer, the
register file, the `overflow` status flops, the transmit sequencer, the
deskew controller and four lane paths, wired as in `fmc_top`. Two copies
run side by side, the second with the mutant in group 2, and `reg_ack` and
`reg_rdata` are compared from step 4 on. The inputs are fixed to the port
sequence above (`replay_script.v`, one step per 5 ns). Input changes fall on
that grid: the lane 0 reset, for example, runs from 1010 to 1415 ns, which no
clock edge tells apart from 1011 to 1411 ns. The half controls,
compressors and frame path are left out: `sts_free` is high, which it is for
every partition after a reset, and `sts_empty` and `frame_sent` are low.
`STATUS` therefore reads 0x408 on the design and 0x008 on the mutant at step
235, without the `empty` bit that the whole block shows. The job writes no
VCD, because dumping it doubles the run time. The witness is in
`replay_block/engine_0/trace.yw`, and the simulation gives the readable
trace. A PASS would have shown that the control path alone hides the mutant
on this sequence. The FAIL agrees with the simulation of the whole block.

### Runs not kept as jobs

These runs were made on the way and are not in `jobs.csv`, because they
were slower than the job budget, gave no result or were replaced.

| Run | Scope | Engine | Time | Result |
| --- | --- | --- | --- | --- |
| cover of the released and armed conditions | lane path, control free | smtbmc yices, cover | 4 min | stopped at step 95, no cover reached |
| gap word at a released head, any phase | lane path, control free | abc pdr | 7 min | stopped at frame 62, no result |
| gap word at a released head, edges apart | lane path, control free | abc pdr | 11 min | stopped at frame 83, no result |
| same, one marker | lane path, control free | abc bmc3 | 343 s | fails at step 123: `ctl_fire` in every cycle starves the reader |
| same, one marker, control rules | lane path | abc pdr | 570 s | stopped, no result |
| same, one marker, control rules | lane path | abc bmc3, 130 steps | 821 s | PASS, bounded |
| no drop with holds of at most 18 cycles | lane path, control rules, markers 64 words apart | abc pdr | 900 s | time-out at frame 51 |
| replay with resets at 400 ns and the fire at 1000 ns | block control path | abc bmc3, 350 steps | 104 s | fails at step 335, 0x408 against 0x008 |
| same | block control path | abc pdr; smtbmc prove | 1 min; 4 min | stopped at frame 22; stopped at step 208 |

The bmc3 replay is the same counterexample as `replay_block` on the longer
timeline. It is not the deciding job because the flow reads a counterexample
only from a job in prove mode.

## Assumptions

| Assumption | Jobs | Source |
| --- | --- | --- |
| `rst_n` low in the first cycle, free afterwards | `unit_reader` | every job starts from a reset |
| both resets low for the first 4 core cycles, then high | lane jobs | flushes every synchronizer, as a reset of legal length does (specification, Resets). Later resets are not covered |
| `lane_clk` period 20 ns, `core_clk` 10 ns, fixed free phase, on or halfway between `core_clk` edges | lane jobs | interface guide (Block ports). The two phases give every order of the two clocks' edges when their ratio is exactly 2 |
| `ctl_fire` pulses at least 17 cycles apart | lane jobs | `fmc_tx_sequencer` (`spacing` of 16 after every taken strobe) |
| `ctl_release` and `ctl_abandon` never together, and neither in the cycle of `ctl_fire` or the 4 cycles after it | lane jobs | `fmc_deskew` (`release_next` needs `!pass_abandon`, `timeout_next` needs `!all_aligned`, both need `guard_clear` and `!fire_next`) |
| inputs fixed to the port sequence | `replay_block` | the sequence of this note |
| `sts_free` high, `sts_empty` and `frame_sent` low | `replay_block` | `fmc_half_control` after a reset. The sequence closes no half before the difference |
| clock gate cell as latch and AND | lane jobs, `replay_block` | `formal/mutants/models/sg13g2_slgcp_1.sv`, copied unchanged |

## What stays open

* Under every rule of the integration guide (markers within 8 words, pulse
  period of at least 5,000 cycles, markers after the strobe, gate inside the
  pulse period) no difference was found, and none is proved either way. By
  reading the design: with 8 words of skew the lane buffer never drops a word
  (specification, Deskew range), so no gap word exists. The marker case (the
  next A-scan's marker at the head when `ctl_abandon` arrives and the next
  fire one cycle later) needs a marker at the head before the fire reaches
  the partition and inside a running gate, which the marker and gate rules
  exclude. A plain word read one cycle early changes only the read pointer
  for a cycle, because at the lane rate the fill of a reading reader is at
  most one word.
* A proof that a released reader never meets a gap word when the lane edges
  stay apart from the `core_clk` edges did not close. On the lane path with
  one marker and the control rules above, abc bmc3 found no such cycle up to
  step 130 (65 core cycles) in 821 s, a bounded result, where the coincident
  phase reaches it at step 119. abc pdr gave no result in 570 s. Without the
  control rules the check fails even with the edges apart, because a free
  `ctl_fire` in every cycle stops all reads and the buffer overflows. With
  the phase sweep above, this is the evidence that the released case needs
  coincident edges, and none of it is a proof.
* A proof that the lane buffer never drops a word when every hold ends within
  18 cycles (about the hold of an 8-word skew) and markers are at least 64
  words apart did not close either: abc pdr reached frame 51 in 900 s.
* Exact coincidence of the lane 2 and `core_clk` edges is a zero-delay
  simulation event. In silicon the same order of sampling needs the edges
  within a clock-to-output delay of each other, and nearer edges can go
  metastable, which the synchronizers resolve either way.

## Files

| File | Contents |
| --- | --- |
| `jobs.csv` | the four jobs |
| `unit_reader.sby`, `miter_reader.sv` | unit miter |
| `lane_released_gap.sby`, `lane_armed_gap.sby`, `lane_early.sv`, `early_watch.sv` | lane path reachability |
| `lane_path.sv` | one partition's lane path, design or mutant reader |
| `control_rules.sv` | control input rules of the top |
| `lane_clocks.v` | core and lane clocks on the formal step |
| `replay_block.sby`, `replay_block.sv`, `replay_script.v`, `block_control.sv` | block control path replay |

The block simulation (bench `m12_bench.sv`, `build.sh`, `run.sh`) is in
`build/mutant_proofs_dev/m12/sim/`. `run.sh` builds the block twice with
Verilator, once from unchanged copies of the RTL and once with the patched
gate reader in `u_group2` only, runs both sequences of this note on each and
prints the first differing trace line.
