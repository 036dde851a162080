# Muleta-FMC: full-matrix capture and compression block

Muleta-FMC is the 16-channel full-matrix capture and compression block of a
phased-array ultrasonic flaw detector, in IHP SG13G2 at a 100 MHz core clock.
It takes four 12-bit ADC channels from each of four deserializer lanes,
averages the firings of every transmit element in SRAM, compresses each kept
trace with a sign-sign LMS predictor and Rice codes, and sends framed 64-bit
words with a CRC-32 to the host bridge. It is built as one top level
(`fmc_top`) and one hardened partition (`fmc_group`) placed four times.

![Routed fmc_top, release 1.2.2, keep-all block](runs/fmc_top_eco1_routed.png)

## Releases

Release 1.0 (commit 19b99d7) is the first release. Release 1.1
adds the keep-all setting (`FILTER.keep_all`, register 0x0C), which keeps
all 16 receive channels of every transmit, so that a full matrix gives 256
traces for array calibration and reciprocity checks. It is a functional ECO
on the routed base block: `eco/eco1.patch` changes the top's RTL and its
bench, and `make eco1` edits the base block's routed database (`doc/flow.rst`,
Release 1.1 ECO). Release 1.1 is commit f35b454 (`runs/release_1_1.rst`), and
release 1.1.1 (commit 4681098) adds a stronger block bench
(`runs/release_1_1_1.rst`). Release 1.2 (commit 59576b9,
`runs/release_1_2.rst`) starts a first fire right after a core reset, times
shift-mode hold on every scan-chain link, and adds the partition's ECO
stage.

Release 1.2.1 (commit 0ad7a32, `runs/release_1_2_1.rst`) put antenna
diodes at the edges of the hardened blocks and added a strict antenna
reading of each level's GDS. Its blocks failed that reading at two nets, so
release 1.2.1 is not signed off.

Release 1.2.2 changes no RTL. It mends those two nets at their cause, and
lays out both blocks again from global routing on
(`runs/release_1_2_2.rst`):

- A `sg13g2_antennanp` stands beside every load of an input port, outside
  the edge of an SRAM or, at the top, of a partition at every input of it
  that logic drives, and beside every load of an SRAM's or a partition's
  output, at both levels and in every ECO session
  (`flow/scripts/diodes.tcl`, `doc/flow.rst`, Antenna diodes). The diode
  outside the partition's pin is new: the partition's own diode beside a
  port load may stand far from its gate and join the net only above the
  pin's metal, and the top's wire into that pin then counted against the
  gate (`ctl_seq[15]` into `u_group2` and `u_group3`, 447.1 and 262.3
  against 200 in release 1.2.1).
- `make antenna-check` reads each level's GDS, SRAMs and partitions
  included, with a strict copy of the kit's antenna deck, in which a driver
  or a diode counts only from the metal that joins it to the gate. It fails
  on release 1.2's partition and on release 1.2.1's blocks, and passes on
  all three levels of release 1.2.2. `make signoff` runs it on all three
  levels, and `make ci` runs its fault target.
- The keep-all ECO puts a cell of the base block that its repair resizes
  back at its place, at its old size if the new one does not fit there, so
  that the frozen placement holds.

| Configuration | What it signs off | clean-9 (recorded) | Release run |
|---|---|---|---|
| `signoff/fmc_group.toml` | the partition of both block configurations | SIGNOFF PASS | SIGNOFF PASS |
| `signoff/fmc_top.toml` | the base block, release 1.0's function | SIGNOFF PASS | SIGNOFF PASS |
| `signoff/fmc_top_eco1.toml` | the keep-all block, release 1.1's function, by the ECO | SIGNOFF OPEN, on the ECO's own goals alone | not run |

Release 1.2.2 is the commit that records run clean-9. Clean-9 is one
`make signoff SIGNOFF_ARGS=--record` that ran through at commit 0fb28bd,
in a checkout whose build held release 1.2.1's run clean-8. Its earlier
starts in the same checkout had rebuilt what the diode change touches: the
partition from its route stage on (its views came out byte for byte as
clean-8's), and the top from its route stage on. Those starts stopped on a
refused diode on a channel wire, mended in commit 7cee1f1, and on the
keep-all ECO's moved cell, mended in commit a8c0fb1 (`runs/release_1_2_2.rst`).
The stages whose inputs had not changed were kept by their stamps, and the
figures below come from clean-9.

**Sign-off.** Release 1.2.2 as a whole is not signed off, since the
keep-all block's run is open. The partition and the base block are signed
off: they give SIGNOFF PASS in clean-9's recorded runs and in their release
runs, and every project script of `make signoff` passes on their build, the
clock-tree check after its mend (below). The keep-all block is not signed
off: it passes every check of the command but the ECO's own goals, which
stand open, and every project script.

## Targets

## Targets

Figures from run clean-9 (`runs/release_1_2_2.rst`).

| Target | Limit | Base block | Keep-all block |
|---|---|---|---|
| drain cycles, block bench workload | at most 5,000 | 4,268; 4,748 with full-scale samples | 4,268; 4,267 with keep-all (transmits 9 and 15); 4,748 full scale |
| drain cycles, partition bench workload | at most 5,000 | 4,154 | the same partition |
| bench runs, partition and block | every run passes | 8 of 8, 12 of 12 | 12 of 12, with the keep-all scenarios |
| mutants, block | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 |
| mutants, partition | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | the same partition |
| line and branch coverage, block | 90% | 99.8%, 98.9% | 99.8%, 98.9% |
| gate-level simulation | every run passes | 24 of 24, partition 16 of 16 | 24 of 24 |
| equivalence with the synthesized netlist | proved | pass | pass, against the resynthesized patched top |
| frozen against the base block's database | ports, pins, pin order, outline, placement, clock tree | | kept |
| the ECO's own goals | at most 68 cells added, 41 removed, 0 moved, 238 nets rerouted | | **81 added**, 41 removed, 0 moved, **317 nets rerouted**: missed, in `signoff/pending` |
| no unknown control output after reset | none | none, RTL and netlists | none, RTL and both netlists |
| release to first accumulator write | at most 8 cycles, one cycle for all | 7 cycles | 7 cycles |
| scan chains shift | every chain | 14 of 14 (top 1,661, 1,661) | 14 of 14 (top 1,661, 1,663) |
| die | 10,050,000 um2 | 10,003,785 um2 (4,485.6 x 2,230.2 um) | the same outline |
| block setup and hold, func | met | +0.087 ns (slow), +0.071 ns (fast) | +0.089 ns, +0.071 ns |
| block hold, shift | met | +0.247 ns (slow), +0.030 ns (fast) | +0.248 ns, +0.031 ns |
| flat setup and hold, both modes | met | +0.079 ns, +0.058 ns | +0.094 ns, +0.058 ns |
| core_clk insertion and skew | 5.1 ns, 0.7 ns | 3.868 ns, 0.518 ns (slow) | 3.864 ns, 0.537 ns |
| lane_clk insertion and skew | 2.7 ns, 0.5 ns | 1.227 ns, 0.439 ns (slow, worst lane) | 1.227 ns, 0.439 ns |
| static IR drop per rail | 1.5% | VDD 0.116%, VSS 0.130% | VDD 0.115%, VSS 0.129% |
| slew, load, fanout | within limits | clean | clean |
| DRC, LVS, antennas (command) | clean | clean | clean |
| strict antenna reading of the GDS (`make antenna-check`) | no gate over 200 | 0 gates over; partition 0 gates | 0 gates over |
| DC electromigration, 125 C | within the limit | 0.25 of the limit | 0.25 of the limit |
| ECO timing against sign-off | within 20 ps | 0.000 ns | 0.000 ns |
| Gray buses, all 8, flat | spread 2.0 ns, 8.0 ns | 16 of 16 checks pass | 16 of 16 checks pass |
| power at the workload | | 91.5 mW | 91.4 mW |

The partition's own figures are in `runs/release_1_2_1.rst`. The
electromigration limits come from the kit's process specification at 105 C,
derated to 125 C by Black's equation, which is an assumption
(`runs/release_1.rst`).

## Closed and open

Closed:

- The partition `fmc_group` and the base block are signed off: SIGNOFF PASS
  in clean-9 and in their release runs, and every project script of `make
  signoff` passes on their build. In clean-9 the flat clock-tree check of
  both blocks failed on the new diode beside each partition's `lane_clk`
  pin, which it took for a cell between the block pin and the partition
  pin; the check now passes over an antenna diode (commit b93c561), and
  run again on clean-9's build it passes on both blocks. Its bad inputs
  still fail it, a new one among them: a buffer in the diode's place on
  `lane_clk0`'s wire (`make clock-tree-faults`).
- Antennas: the diodes of `flow/scripts/diodes.tcl` at both levels and in
  every ECO session, and the strict antenna reading of each level's GDS,
  which fails on release 1.2's partition and release 1.2.1's blocks and
  passes on all three levels of release 1.2.2 (0 gates over the limit).
- Release 1.2's two mends: a first fire right after a core reset starts its
  transmit (specification, Resets), and shift-mode hold is timed on every
  scan-chain link.
- The hand-off views of both levels and both blocks, made by `make handoff`
  from clean-9 (its check passes 69 of 69; excerpt in
  `runs/handoff_manifest.txt`), and the timing summary and Gray-bus report,
  written again from clean-9.
- The block's mutant score, 26 of 30 in both configurations. Survivor 12 is
  caught by the `phases` run, and the other five survivors are proved
  equivalent (`runs/mutant_proofs.rst`; the proofs pass in clean-9). The
  earlier reading of the survivors, now corrected, is in
  `runs/mutant_survivors.rst`.
- The keep-all setting: specification, interface guide, reference model,
  bench scenarios (which fail on the base block's RTL), the patch, the ECO and
  its sign-off configuration with a `[frozen]` table and its own goals.

Open:

- The keep-all block is not signed off: its run gives SIGNOFF OPEN, since
  it misses two of the ECO's own goals, with 81 cells added against 68 and
  317 nets rerouted against 238. Every other check of the command and every
  project script passes on it. The ECO adds its 58 gates and 2 flops as
  before; its repair adds 11 buffers for fanout, where the new gates read
  nets that already drove 8 loads on this layout, and 10 on nets that came
  within its 25% margin of a slew or load limit, among them three bits of
  the output stage that the ECO does not change. The goals are the ECO's
  counts on release 1.2's layout, and both misses stand in
  `signoff/pending` with their causes. Its release run was not made.
- The command's antenna check (`check_antennas`) cannot see a wire that
  meets its driver only on a higher metal, nor the metal inside an SRAM or a
  partition; tried again with signoff 1.6d, it still passes release 1.2's
  partition, which the strict reading fails. It stands as a `tool:` row in
  `signoff/pending`, and the project's strict reading (`make
  antenna-check`) stands in for it.
- Clean-9's `make signoff` ran through in one piece but ended in error on
  the clock-tree check of both blocks, mended after it; those two steps ran
  again by hand on its build. Its earlier starts in the same checkout built
  the new layouts, and no run of release 1.2.2 from an empty build has been
  made.
- The base block's excepted endpoints rose from 44 in release 1.2.1 to 60
  with the same constraints (24 in release 1.2); the cause was not looked
  into.
- A flat timing session that sta ran straight from the script stopped on a
  `get_pins -filter` inside a `set_false_path`, where the same session
  sourced from another script did not. The cause was not found, and the
  script now collects the pins first.
- The proof of survivor 20 is joined from its parts by a written argument,
  and some of its steps were read from the RTL, not proved. The proofs are
  two-valued and do not cover shift mode (`runs/mutant_proofs.rst`).
- The scenario that catches survivor 12 drives lane 2's marker about 11 words
  ahead of the others, beyond the 8 words that the integration notes ask the
  SoC to keep, with lane 2's clock edges on `core_clk` edges. Under all of
  the integration notes' rules together no difference of that mutant was
  found, and none is proved.
- `ID` reads the same value in all releases, so software tells the base block
  from the keep-all block only by probing `FILTER` (design review K1,
  `doc/design_review.rst`).
- The capture mode of scan is constrained by no mode, so a pattern generator
  must mask the flops that the integration notes list.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: data flow, formats, resets, budgets, size, floorplan and clocking |
| `doc/interface.rst` | ports, registers and handshakes of both levels |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/integration.rst` | notes for the SoC owner, with the scan chains and the capture-mode masks |
| `doc/flow.rst` | the implementation flow, its stages and the release 1.1 ECO |
| `runs/` | run table, sign-off records, the ECO record, the reading of the mutant survivors and their proofs |
| `formal/mutants/` | each surviving block mutant as a patch, its proof jobs and their notes |

## Tools

The project needs the installed tools of the IHP SG13G2 design machine:
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, SBY with Z3, Yices and ABC,
Python 3.11, GNU patch and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of both levels, and lock, design, bench and coverage of release 1.1; the fault check of the mutant proofs; the bound SRAM and clock gate checks, the four-state reset simulation, the partition flow through placement with its gate, the Gray-bus report, the floorplan rules, `signoff run --early` on both levels, and the fault target of the strict antenna reading |
| `make signoff` | rebuilds both levels of the base block to GDS, applies the ECO, and runs the sign-off command on `fmc_group`, `fmc_top` and `fmc_top_eco1` and every project script on both blocks, the keep-all block's beside the base block's, the mutant proofs and the strict antenna reading of all three GDS; `SIGNOFF_ARGS=--record` records the runs (2 to 4 hours on 15 cores, outside CI) |
| `make eco1` | the base block, then the ECO on its routed database into `build/fmc_top_eco1` |
| `make eco1-src bench-eco1` | the patched copy of the sources in `build/eco1/src`, and the function checks of release 1.1 |
| `make mutant-proofs` | the formal proofs of the surviving block mutants, one verdict line each (`runs/mutant_proofs.rst`; about 11 minutes with 4 solver processes) |
| `make antenna-check ANTENNA_DESIGN=fmc_group` | the strict antenna reading of one level's GDS (`fmc_group`, `fmc_top` or `fmc_top_eco1`; about 8 minutes for the partition and 20 for a block on 4 threads) |
| `make handoff` | the hand-off views of the partition and of both blocks in `build/handoff`, with a manifest and its check |
| `make cases` | regenerates the base block's bench vectors from the reference model |

`doc/flow.rst` lists the stage targets, and each project check has a fault
target (`*-faults`) that plants a bad input and expects the check to fail.
Build results go to `build/`, which you can make a link to a scratch disk.
