# Muleta-FMC: full-matrix capture and compression block

Muleta-FMC is the 16-channel full-matrix capture and compression block of a
phased-array ultrasonic flaw detector, in IHP SG13G2 at a 100 MHz core clock.
It takes four 12-bit ADC channels from each of four deserializer lanes,
averages the firings of every transmit element in SRAM, compresses each kept
trace with a sign-sign LMS predictor and Rice codes, and sends framed 64-bit
words with a CRC-32 to the host bridge. It is built as one top level
(`fmc_top`) and one hardened partition (`fmc_group`) placed four times.

![Routed fmc_top, release 1.2.1, keep-all block](runs/fmc_top_eco1_routed.png)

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

Release 1.2.1 changes no RTL. It puts antenna diodes at the edges of the
hardened blocks, reads each level's GDS for antennas strictly, and lays out
both levels again (`runs/release_1_2_1.rst`):

- A `sg13g2_antennanp` stands beside every load of an input port, outside
  the SRAM's edge at every logic-driven SRAM input, and beside every load of
  an SRAM's or a partition's output, at both levels and in every ECO session
  (`flow/scripts/diodes.tcl`, `doc/flow.rst`, Antenna diodes).
- `make antenna-check` reads each level's GDS, SRAMs and partitions
  included, with a strict copy of the kit's antenna deck, in which a driver
  or a diode counts only from the metal that joins it to the gate. It fails
  on release 1.2's partition (an SRAM address input at 245.7 against 200,
  summed up to Metal4) and passes on release 1.2.1's. On the blocks it still
  fails at two nets, which stay open (below). `make signoff` runs it on all
  three levels, and `make ci` runs its fault target.
- The top's flow has a margin stage after its ECO (`top-eco-margin`), which
  upsizes the drivers that would miss their load or slew limit with a tenth
  more capacitance, and routes once more.
- The keep-all ECO puts each new scan flop beside the register whose clock
  leaf it takes, so that no antenna diode lands on that leaf. Both new flops
  are now on the top's chain 13 (1,663 flops), not chain 12.

| Configuration | What it signs off | clean-8 (recorded) | Release run |
|---|---|---|---|
| `signoff/fmc_group.toml` | the partition of both block configurations | SIGNOFF PASS | SIGNOFF PASS |
| `signoff/fmc_top.toml` | the base block, release 1.0's function | SIGNOFF PASS | SIGNOFF PASS |
| `signoff/fmc_top_eco1.toml` | the keep-all block, release 1.1's function, by the ECO | SIGNOFF FAIL on the ECO's own goals alone | not run |

Release 1.2.1 is the commit that records run clean-8 and the release runs.
Clean-8 began as `make signoff SIGNOFF_ARGS=--record` from a clean checkout
of commit a9c8bd0. It rebuilt both levels, and the partition's sign-off run
and every partition script passed. The top's ECO then left three load
misses, so that run was stopped, the margin stage was added (commit
1453a53) and run in the same checkout, and `make signoff` was started again
there with the partition's steps left out, since their inputs had not
changed. That run's keep-all branch showed a clock leaf over its fanout
limit; it was stopped, the ECO mended (commits 555b0bb and f3ed228), and the
keep-all branch and the base block's remaining scripts were run by hand, step
by step as `make signoff` lists them, in the same checkout. The release
runs ran on clean-8's build, and the figures below come from it.

**Sign-off.** The partition and the base block give SIGNOFF PASS in
clean-8's recorded runs and in their release runs, and every project script
of `make signoff` passes on their build but the strict antenna reading of the
base block. The keep-all block passes every check of the command but the
ECO's own goals, and every project script but the strict antenna reading;
its scan check failed on its chain expectation and passed once that named
chain 13.
The block bench catches 26 of 30 drawn mutants (26 needed) and 19 of 20 in
control in both configurations, and the survivors 5, 10, 20 and 22, and 108
of the control draw, are proved to change nothing at the block's ports
(`make mutant-proofs`, `runs/mutant_proofs.rst`).

## Targets

Figures from run clean-8 (`runs/release_1_2_1.rst`).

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
| the ECO's own goals | at most 68 cells added, 41 removed, 0 moved, 238 nets rerouted | | **69 added**, 41 removed, 0 moved, **267 nets rerouted**: missed, in `signoff/pending` |
| no unknown control output after reset | none | none, RTL and netlists | none, RTL and both netlists |
| release to first accumulator write | at most 8 cycles, one cycle for all | 7 cycles | 7 cycles |
| scan chains shift | every chain | 14 of 14 (top 1,661, 1,661) | 14 of 14 (top 1,661, 1,663) |
| die | 10,050,000 um2 | 10,003,785 um2 (4,485.6 x 2,230.2 um) | the same outline |
| block setup and hold, func | met | +0.053 ns (slow), +0.078 ns (fast) | +0.143 ns, +0.078 ns |
| block hold, shift | met | +0.257 ns (slow), +0.039 ns (fast) | +0.257 ns, +0.039 ns |
| flat setup and hold, both modes | met | +0.053 ns, +0.058 ns | +0.078 ns, +0.058 ns |
| core_clk insertion and skew | 5.1 ns, 0.7 ns | 3.842 ns, 0.461 ns (slow) | 3.842 ns, 0.473 ns |
| lane_clk insertion and skew | 2.7 ns, 0.5 ns | 1.222 ns, 0.439 ns (slow) | 1.222 ns, 0.439 ns |
| static IR drop per rail | 1.5% | VDD 0.116%, VSS 0.130% | VDD 0.115%, VSS 0.129% |
| slew, load, fanout | within limits | clean | clean |
| DRC, LVS, antennas (command) | clean | clean | clean |
| strict antenna reading of the GDS (`make antenna-check`) | no gate over 200 | **2 nets over**, 447.1 and 262.3 summed up to Metal4: missed; partition 0 gates | **the same 2 nets over**: missed |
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

- The partition `fmc_group` and the base block: SIGNOFF PASS in clean-8 and
  in their release runs, with every project script of `make signoff`.
- Antennas inside the partition: the diodes of `flow/scripts/diodes.tcl`
  at both levels and in every ECO session, and the strict antenna reading of
  each level's GDS, which fails on release 1.2's partition and passes on
  release 1.2.1's.
- Release 1.2's two mends: a first fire right after a core reset starts its
  transmit (specification, Resets), and shift-mode hold is timed on every
  scan-chain link.
- The hand-off views of both levels and both blocks, made by `make handoff`
  from clean-8 (its check passes 69 of 69; excerpt in
  `runs/handoff_manifest.txt`), and the timing summary and Gray-bus report,
  written again from clean-8.
- The block's mutant score, 26 of 30 in both configurations. Survivor 12 is
  caught by the `phases` run, and the other five survivors are proved
  equivalent (`runs/mutant_proofs.rst`; the proofs pass in clean-8). The
  earlier reading of the survivors, now corrected, is in
  `runs/mutant_survivors.rst`.
- The keep-all setting: specification, interface guide, reference model,
  bench scenarios (which fail on the base block's RTL), the patch, the ECO and
  its sign-off configuration with a `[frozen]` table and its own goals.

Open:

- The keep-all block misses two of the ECO's own goals: 69 cells added
  against 68, and 267 nets rerouted against 238. The ECO now moves its two
  new scan flops beside the register whose clock leaf they take, because
  left at the middle of their data they drew antenna diodes onto that leaf
  and took it to 10 loads against the fanout limit of 8. The goals are the
  ECO's counts on release 1.2's layout, and both misses stand in
  `signoff/pending`. Clean-8's recorded keep-all run was made before those
  rows and gives SIGNOFF FAIL on goals alone; every other check of the
  command passes on the keep-all block. Its release run was not made.
- The strict antenna reading fails on both blocks at two nets. The top's
  wire `ctl_seq[15]` into `u_group2` and into `u_group3` reaches a hold delay
  cell that the partition's shift-mode hold repair put behind that port, and
  the legalizer placed that cell's diode 43 um away, so the wire meets it
  above Metal4: 447.1 and 262.3 against 200, summed up to Metal4. A diode
  beside each partition input pin at the top, outside the partition, is the
  mend in view; it is not built yet.
- The command's antenna check (`check_antennas`) cannot see a wire that
  meets its driver only on a higher metal, nor the metal inside an SRAM or a
  partition. It stands as a `tool:` row in `signoff/pending`, and the
  project's strict reading (`make antenna-check`) stands in for it.
- Clean-8 did not run through in one piece: the top's margin stage and the
  keep-all ECO's flop placement were added during the run, and the steps
  after them ran again in the same checkout (`runs/release_1_2_1.rst`). No
  full run of release 1.2.1's commit from an empty build has been made.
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
