# Muleta-FMC: full-matrix capture and compression block

Muleta-FMC is the 16-channel full-matrix capture and compression block of a
phased-array ultrasonic flaw detector, in IHP SG13G2 at a 100 MHz core clock.
It takes four 12-bit ADC channels from each of four deserializer lanes,
averages the firings of every transmit element in SRAM, compresses each kept
trace with a sign-sign LMS predictor and Rice codes, and sends framed 64-bit
words with a CRC-32 to the host bridge. It is built as one top level
(`fmc_top`) and one hardened partition (`fmc_group`) placed four times.

![Routed fmc_top, release 1.2, keep-all block](runs/fmc_top_eco1_routed.png)

## Releases

Release 1.0 (commit 19b99d7) is the first release. Release 1.1
adds the keep-all setting (`FILTER.keep_all`, register 0x0C), which keeps
all 16 receive channels of every transmit, so that a full matrix gives 256
traces for array calibration and reciprocity checks. It is a functional ECO
on the routed base block: `eco/eco1.patch` changes the top's RTL and its
bench, and `make eco1` edits the base block's routed database (`doc/flow.rst`,
Release 1.1 ECO). Release 1.1 is commit f35b454 (`runs/release_1_1.rst`), and
release 1.1.1 (commit 4681098) adds a stronger block bench
(`runs/release_1_1_1.rst`).

Release 1.2 mends two faults that both block configurations shared, and lays
out both levels again (`runs/release_1_2.rst`):

- A first fire strobed at the fourth or fifth `core_clk` edge after a core
  reset was dropped as an overrun, because the partition reset `sts_free`
  low. It now resets high, as does the transmit sequencer's copy, and the
  block bench's `resets` run covers such fires.
- The shift-mode hold exception from the lane buffer storage reached every
  data pin, the chain links' SCD pins included. It now ends at D pins, in the
  partition's shift SDC, the flat timing run and the hand-off SDC.
- The partition's flow has an ECO stage on the extracted wires
  (`group-eco`), which repairs hold in shift mode and load, fanout, setup and
  hold in functional mode. The new layout needed it.

No ECO script or patch of the earlier layouts became unneeded: the keep-all
ECO runs on the new base block as it ran on the old one.

| Configuration | What it signs off | clean-7 (recorded) | Release run |
|---|---|---|---|
| `signoff/fmc_group.toml` | the partition of both block configurations | SIGNOFF PASS | SIGNOFF PASS |
| `signoff/fmc_top.toml` | the base block, release 1.0's function | SIGNOFF PASS | SIGNOFF PASS |
| `signoff/fmc_top_eco1.toml` | the keep-all block, release 1.1's function, by the ECO | SIGNOFF PASS | SIGNOFF PASS |

Release 1.2 is the commit that records run clean-7 and the release runs.
Clean-7 is `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
commit 4f54d10. It rebuilt both levels and signed off the partition and the
base block. Its keep-all branch and its flat timing failed on faults of the
project's scripts, and after their mends the keep-all ECO's finish, its
recorded sign-off run and checks, and the flat timing ran again in the same
checkout (commits 44208ed and 27927e1). The release runs ran on clean-7's
build, and the figures below come from it.

**Sign-off.** The partition and both block configurations give SIGNOFF
PASS in clean-7's recorded runs and in the release runs, and every project
script of `make signoff` passes on clean-7's build. The block bench catches
26 of 30 drawn mutants (26 needed) and 19 of 20 in control in both
configurations, and the survivors 5, 10, 20 and 22, and 108 of the control
draw, are proved to change nothing at the block's ports (`make
mutant-proofs`, `runs/mutant_proofs.rst`). Clean-7 itself ended with three
failed steps, on faults of the project's scripts that the new layout
exposed. They were mended and run again in the same checkout, so release 1.2
is signed off by the runs of one build, not by one uninterrupted
`make signoff`.

## Targets

Figures from run clean-7 (`runs/release_1_2.rst`). The keep-all block's
come from its sign-off run and checks in clean-7's checkout.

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
| frozen against the base block's database | ports, pins, pin order, outline, placement, clock tree | | kept; 68 cells added, 41 removed, 0 moved, 238 nets rerouted |
| no unknown control output after reset | none | none, RTL and netlists | none, RTL and both netlists |
| release to first accumulator write | at most 8 cycles, one cycle for all | 7 cycles | 7 cycles |
| scan chains shift | every chain | 14 of 14 (top 1,661, 1,661) | 14 of 14 (top 1,663, 1,661) |
| die | 10,050,000 um2 | 10,003,785 um2 (4,485.6 x 2,230.2 um) | the same outline |
| block setup and hold, func | met | +0.180 ns (slow), +0.096 ns (fast) | +0.179 ns, +0.096 ns |
| block hold, shift | met | +0.300 ns (slow), +0.096 ns (fast) | +0.300 ns, +0.096 ns |
| flat setup and hold, both modes | met | +0.086 ns, +0.058 ns | +0.085 ns, +0.058 ns |
| core_clk insertion and skew | 5.1 ns, 0.7 ns | 3.831 ns, 0.442 ns (slow) | 3.832 ns, 0.443 ns |
| lane_clk insertion and skew | 2.7 ns, 0.5 ns | 1.226 ns, 0.435 ns (slow) | 1.226 ns, 0.435 ns |
| static IR drop per rail | 1.5% | VDD 0.183%, VSS 0.140% | VDD 0.183%, VSS 0.140% |
| slew, load, fanout | within limits | clean | clean |
| DRC, LVS, antennas | clean | clean | clean |
| DC electromigration, 125 C | within the limit | 0.30 of the limit | 0.30 of the limit |
| ECO timing against sign-off | within 20 ps | 0.000 ns | 0.000 ns |
| Gray buses, all 8, flat | spread 2.0 ns, 8.0 ns | 16 of 16 checks pass | 16 of 16 checks pass |
| power at the workload | | 91.5 mW | 91.4 mW |

The partition's own figures are in `runs/release_1_2.rst`. The
electromigration limits come from the kit's process specification at 105 C,
derated to 125 C by Black's equation, which is an assumption
(`runs/release_1.rst`).

## Closed and open

Closed:

- The partition `fmc_group` and both block configurations: SIGNOFF PASS in
  clean-7 and in the release runs, with every project script of
  `make signoff`.
- Release 1.2's two mends: a first fire right after a core reset starts its
  transmit (specification, Resets), and shift-mode hold is timed on every
  scan-chain link. The partition's ECO stage repairs the shift-mode hold and
  the load and fanout misses that the new layout showed.
- The hand-off views of both levels and both blocks, made by `make handoff`
  from clean-7 (its check passes 69 of 69; excerpt in `runs/handoff_manifest.txt`), and
  the timing summary and Gray-bus report, written again from clean-7.
- The block's mutant score, 26 of 30 in both configurations. Survivor 12 is
  caught by the `phases` run, and the other five survivors are proved
  equivalent (`runs/mutant_proofs.rst`; the proofs pass on release 1.2's
  RTL). The earlier reading of the survivors, now corrected, is in
  `runs/mutant_survivors.rst`.
- The keep-all setting: specification, interface guide, reference model,
  bench scenarios (which fail on the base block's RTL), the patch, the ECO and
  its sign-off configuration with a `[frozen]` table and its own goals.

Open:

- Clean-7 did not run through in one piece. The keep-all ECO's chain report,
  the keep-all configuration and the flat timing script were mended during
  the run, and the steps that had failed on them ran again in the same
  checkout (`runs/release_1_2.rst`). No full run of release 1.2's commit
  from an empty build has been made.
- The keep-all configuration's goals are the ECO's counts on the new base
  block (68 cells added where the previous layout's count was 60), set after
  the ECO had run (`runs/release_1_2.rst`).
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
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of both levels, and lock, design, bench and coverage of release 1.1; the fault check of the mutant proofs; the bound SRAM and clock gate checks, the four-state reset simulation, the partition flow through placement with its gate, the Gray-bus report, the floorplan rules and `signoff run --early` on both levels |
| `make signoff` | rebuilds both levels of the base block to GDS, applies the ECO, and runs the sign-off command on `fmc_group`, `fmc_top` and `fmc_top_eco1` and every project script on both blocks, the keep-all block's beside the base block's, and the mutant proofs; `SIGNOFF_ARGS=--record` records the runs (2 to 4 hours on 15 cores, outside CI) |
| `make eco1` | the base block, then the ECO on its routed database into `build/fmc_top_eco1` |
| `make eco1-src bench-eco1` | the patched copy of the sources in `build/eco1/src`, and the function checks of release 1.1 |
| `make mutant-proofs` | the formal proofs of the surviving block mutants, one verdict line each (`runs/mutant_proofs.rst`; about 11 minutes with 4 solver processes) |
| `make handoff` | the hand-off views of the partition and of both blocks in `build/handoff`, with a manifest and its check |
| `make cases` | regenerates the base block's bench vectors from the reference model |

`doc/flow.rst` lists the stage targets, and each project check has a fault
target (`*-faults`) that plants a bad input and expects the check to fail.
Build results go to `build/`, which you can make a link to a scratch disk.
