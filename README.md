# Muleta-FMC: full-matrix capture and compression block

Muleta-FMC is the 16-channel full-matrix capture and compression block of a
phased-array ultrasonic flaw detector, in IHP SG13G2 at a 100 MHz core clock.
It takes four 12-bit ADC channels from each of four deserializer lanes,
averages the firings of every transmit element in SRAM, compresses each kept
trace with a sign-sign LMS predictor and Rice codes, and sends framed 64-bit
words with a CRC-32 to the host bridge. It is built as one top level
(`fmc_top`) and one hardened partition (`fmc_group`) placed four times.

![Routed fmc_top, release 1.1](runs/fmc_top_eco1_routed.png)

## Releases

Release 1.0 (commit 19b99d7) is the frozen design. Release 1.1 adds the
keep-all setting (`FILTER.keep_all`, register 0x0C), which keeps all 16
receive channels of every transmit, so that a full matrix gives 256 traces
for array calibration and reciprocity checks. It is a functional ECO on
release 1.0's routed block: `eco/eco1.patch` changes the top's RTL and its
bench, and `make eco1` edits release 1.0's routed database
(`doc/flow.rst`, Release 1.1 ECO). The partition is release 1.0's.
Release 1.1 is commit f35b454, which records its clean-checkout run clean-4
(`runs/release_1_1.rst`).

Release 1.1.1 is release 1.1's design with a stronger block bench: the
`phases` run now sweeps a lane reset across the arrival of a word that
another lane drops after its release, which catches the last mutant that the
score needed (`runs/mutant_proofs.rst`). The RTL, the patch, the flow, the
limits and the layouts are release 1.1's.

| Configuration | What it signs off | clean-5 (recorded) | Release run |
|---|---|---|---|
| `signoff/fmc_group.toml` | the partition, all releases | SIGNOFF PASS | SIGNOFF PASS |
| `signoff/fmc_top.toml` | release 1.0's block | SIGNOFF PASS | SIGNOFF PASS |
| `signoff/fmc_top_eco1.toml` | release 1.1's block, the ECO | SIGNOFF PASS | SIGNOFF PASS |

Release 1.1.1 is the commit that records run clean-5 and the release runs.
Clean-5 is one `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
commit 9df542d: it rebuilt both levels of release 1.0, applied the ECO, and
ran the sign-off command on all three configurations and every project
check. The release runs ran on the working build at commit ae5ada6, whose
sign-off inputs are those of 9df542d (`runs/release_1_1_1.rst`). The
figures below come from clean-5 and equal those of release 1.1's clean-4
(commit 2fa9118, `runs/release_1_1.rst`), apart from the mutant score.

**The design is signed off.** Clean-5 gives SIGNOFF PASS at the partition
and at both blocks, and every project script of `make signoff` passed. The
block bench catches 26 of 30 drawn mutants (26 needed) and 19 of 20 in
control, in both releases. The survivors 5, 10, 20 and 22, and 108 of the
control draw, are proved to change nothing at the block's ports by the
project's own proofs (`make mutant-proofs`, `runs/mutant_proofs.rst`). Those
proofs joined `make signoff` after clean-5's commit and passed in a run of
their own (proofs-1).

## Targets

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| drain cycles, block bench workload | at most 5,000 | 4,268; 4,748 with full-scale samples | 4,268; 4,267 with keep-all (transmits 9 and 15); 4,748 full scale |
| drain cycles, partition bench workload | at most 5,000 | 4,154 | partition unchanged |
| bench runs, partition and block | every run passes | 8 of 8, 12 of 12 | 12 of 12, with the keep-all scenarios |
| mutants, block | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20, with release 1.1.1's bench | 26 of 30, 19 of 20, with release 1.1.1's bench |
| mutants, partition | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | partition unchanged |
| line and branch coverage, block | 90% | 99.7%, 98.7% | 99.7%, 98.7% |
| gate-level simulation | every run passes | pass | 24 of 24 |
| equivalence with the synthesized netlist | proved | pass | pass, against the resynthesized patched top |
| frozen against release 1.0's database | ports, pins, pin order, outline, placement, clock tree | | kept; 60 cells added, 45 removed, 0 moved, 248 nets rerouted |
| no unknown control output after reset | none | none | none, RTL and both netlists |
| release to first accumulator write | at most 8 cycles, one cycle for all | 7 cycles | 7 cycles |
| scan chains shift | every chain | 14 of 14 (top 1,661, 1,661) | 14 of 14 (top 1,663, 1,661) |
| die | 10,050,000 um2 | 9,995,200 um2 | unchanged |
| block setup and hold, func | met | +0.051 ns (slow), +0.075 ns (fast) | +0.086 ns, +0.093 ns |
| block hold, shift | met | +0.170 ns (slow), +0.051 ns (fast) | +0.176 ns, +0.051 ns |
| flat setup and hold, both modes | met | +0.051 ns, +0.023 ns | +0.086 ns, +0.023 ns |
| core_clk insertion and skew | 5.1 ns, 0.7 ns | 4.115 ns, 0.668 ns (slow) | 4.113 ns, 0.667 ns |
| lane_clk insertion and skew | 2.7 ns, 0.5 ns | 1.210 ns, 0.436 ns | unchanged |
| static IR drop per rail | 1.5% | VDD 0.127%, VSS 0.124% | VDD 0.128%, VSS 0.124% |
| slew, load, fanout | within limits | clean | clean |
| DRC, LVS, antennas | clean | clean | clean |
| DC electromigration, 125 C | within the limit | 0.26 of the limit | 0.26 of the limit |
| ECO timing against sign-off | within 20 ps | 0.000 ns | 0.000 ns |
| Gray buses, all 8, flat | spread 2.0 ns, 8.0 ns | 16 of 16 checks pass | 16 of 16 checks pass |
| power at the workload | | 91.1 mW | 91.0 mW |

The partition's own figures are in `runs/release_1.rst`. The electromigration
limits come from the kit's process specification at 105 C, derated to 125 C
by Black's equation, which is an assumption (`runs/release_1.rst`).

## Closed and open

Closed:

- The partition `fmc_group` and both blocks: SIGNOFF PASS in clean-5 and in
  the release runs, with every project script of `make signoff`.
- The hand-off views of both levels and both blocks, made by `make handoff`
  from clean-5 (its check passes 69 of 69; excerpt in
  `runs/handoff_manifest.txt`), and the timing summary and Gray-bus report,
  written again from clean-5 at commit 9df542d.
- The block's mutant score, 26 of 30 in both releases. Survivor 12 is caught
  by the `phases` run, and the other five survivors are proved equivalent
  (`runs/mutant_proofs.rst`). The earlier reading of the survivors, now
  corrected, is in `runs/mutant_survivors.rst`.
- The keep-all setting: specification, interface guide, reference model,
  bench scenarios (which fail on release 1.0's RTL), the patch, the ECO and
  its sign-off configuration with a `[frozen]` table and its own goals.

Open:

- The proof of survivor 20 is joined from its parts by a written argument,
  and some of its steps were read from the RTL, not proved. The proofs are
  two-valued and do not cover shift mode (`runs/mutant_proofs.rst`).
- The scenario that catches survivor 12 drives lane 2's marker about 11 words
  ahead of the others, beyond the 8 words that the integration notes ask the
  SoC to keep, with lane 2's clock edges on `core_clk` edges. Under all of
  the integration notes' rules together no difference of that mutant was
  found, and none is proved.
- `ID` reads the same value in all releases, so software tells release 1.0
  from 1.1 only by probing `FILTER` (design review K1, `doc/design_review.rst`).
- One Metal2 area marker (M2.d) of the kit's extra DRC rules lies inside
  `u_group0` in the ECO'd block's sign-off runs; the drc check does not count
  it. Read by hand, it is a via pad that the command's checked GDS keeps
  without the partition's wire under it (`runs/release_1_1.rst`).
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
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of both levels, and lock, design, bench and coverage of release 1.1; the fault check of the mutant proofs; the bound SRAM and clock gate checks, the four-state reset simulation, the partition flow through placement with its gate, the Gray-bus report, the floorplan rules and `signoff run --early` on both levels |
| `make signoff` | rebuilds both levels of release 1.0 to GDS, applies the ECO, and runs the sign-off command on `fmc_group`, `fmc_top` and `fmc_top_eco1` and every project script on both blocks, release 1.1's beside release 1.0's, and the mutant proofs; `SIGNOFF_ARGS=--record` records the runs (about 4 hours on 15 cores, outside CI) |
| `make eco1` | release 1.0's block, then the ECO on its routed database into `build/fmc_top_eco1` |
| `make eco1-src bench-eco1` | the patched copy of the sources in `build/eco1/src`, and the function checks of release 1.1 |
| `make mutant-proofs` | the formal proofs of the surviving block mutants, one verdict line each (`runs/mutant_proofs.rst`; about 11 minutes with 4 solver processes) |
| `make handoff` | the hand-off views of the partition and of both blocks in `build/handoff`, with a manifest and its check |
| `make cases` | regenerates release 1.0's bench vectors from the reference model |

`doc/flow.rst` lists the stage targets, and each project check has a fault
target (`*-faults`) that plants a bad input and expects the check to fail.
Build results go to `build/`, which you can make a link to a scratch disk.
