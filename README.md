# Muleta-FMC: full-matrix capture and compression block

Muleta-FMC is the 16-channel full-matrix capture and compression block of a
phased-array ultrasonic flaw detector, in IHP SG13G2 at a 100 MHz core clock.
It takes four 12-bit ADC channels from each of four deserializer lanes,
averages the firings of every transmit element in SRAM, compresses each kept
trace with a sign-sign LMS predictor and Rice codes, and sends framed 64-bit
words with a CRC-32 to the host bridge. It is built as one top level
(`fmc_top`) and one hardened partition (`fmc_group`) placed four times.

| Routed `fmc_group` | Routed `fmc_top` |
|---|---|
| ![Routed fmc_group](runs/fmc_group_routed.png) | ![Routed fmc_top](runs/fmc_top_routed.png) |

## Release 1.0: not signed off

This is release 1.0. Its figures come from one `make signoff
SIGNOFF_ARGS=--record` run from a clean checkout of commit fa66c8f with an
empty `build/` (run clean-1, 2026-12-25), which rebuilt both levels from the
RTL to GDS and ran the sign-off command on each level and every project
script. Its sign-off figures are in `runs/signoff.csv` and the run is
described in `runs/release_1.rst`. The routed block of clean-1 is the block of
the earlier run signoff-t5: its DEF, database and netlist are byte-identical,
and its GDS differs only in the stream's date stamps.

Run clean-3 repeated the same `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of commit 11ef79e (2026-12-25, 4 hours 5 minutes, described
in `runs/clean_3.rst`). It gave the same verdicts and figures, left
`runs/signoff.csv` unchanged, and rebuilt byte-identical layouts. Commits
after 11ef79e add probes, records and documents only.

**The design is not signed off.** The partition `fmc_group` gives SIGNOFF
PASS. The block `fmc_top` gives SIGNOFF OPEN: 29 checks pass, DRC, LVS,
slack, electrical, constraints, gate-level simulation and IR drop among them,
and the mutant score of its testbench is one short, 25 of 30 drawn mutants
caught against 26 needed. Every project script passes on the same outputs.
The release runs (`signoff run --release`) give SIGNOFF PASS for `fmc_group`
(30 checks, on the clean-1 build) and SIGNOFF FAIL for `fmc_top` (30 checks
pass, mutants fail, on the signoff-t5 build at commit fa66c8f).

Missing for sign-off:

- The block's mutant score, 25 of 30 (26 needed; 19 of 20 in control),
  which stands in `signoff/pending` with its survivors. Three rounds of new
  scenarios caught none of them. Read through to the block's ports, none of
  the five survivors of the full draw changes anything that the ports show
  (`runs/mutant_survivors.rst`). Planted in the RTL one at a time, in every
  instance of its module, each of them and survivor 108 of the control
  draw leave every block output the same in every cycle of all 12 bench
  runs (port-trace probe, `make probe-port-trace`), although 5 and 12 took
  effect in those runs. From reading the design:
  - 5 turns predictor bubbles into residual writes at a block position that
    the next trace rewrites.
  - 10 leaves a flag without reset that is written before it is read.
  - 20 asserts one partition's reset one edge late, so that its SRAMs can
    take one more access after `core_rst_n` falls.
  - 22 holds the compressor clock gate open.
  - 12 makes a gate reader take its head word one cycle early when
    `ctl_abandon` arrives. The deskew controller's guard hides this for an
    armed reader. For a released reader it shows only with a lost-word (gap)
    word, which never reached a released reader in the release-fill probe
    (0 in 368 releases, `make probe-release-fill`), or with a kept marker,
    which the next firing's abandon by the reset lane discards anyway.
  - 108 shows only if the sample reader starves inside a trace, which no
    bench run did.

  These readings are not proved. The project's bound checks (`make
  bind-checks`) see 20 and 22, but they reach inside the design, which the
  command's bench may not.
- Until the block signs off, the hand-off views (`make handoff`) are
  preliminary.

Every other target in the table below is met on clean-1.

Not part of sign-off: the capture mode of scan (scan_en low with every tree
on scan_clk) is constrained by no mode, so a pattern generator must mask the
flops that the integration notes list.

| Target | Limit | Measured | Source |
|---|---|---|---|
| drain cycles, partition bench workload | at most 5,000 | 4,154 | clean-1 |
| drain cycles, block bench workload | at most 5,000 | 4,268; 4,748 with full-scale samples (16.6 bits a sample) | clean-1 |
| partition bench | every run passes | 8 of 8 runs | clean-1 |
| block bench | every run passes | 12 of 12 runs | clean-1 |
| mutants, partition | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | clean-1 |
| mutants, block | 26 of 30, 14 of 20 control | 25 of 30 (open), 19 of 20 | clean-1 |
| line and branch coverage, partition | 90% | 100.0%, 98.6% | clean-1 |
| line and branch coverage, block | 90% | 99.7%, 98.7% | clean-1 |
| gate-level simulation, random and all-ones starts | every run passes | partition and block pass | clean-1 |
| no unknown control output after reset | none | none in 647 samples per level, RTL and synthesized netlists | clean-1, `make xcheck xcheck-netlist` |
| release to first accumulator write | at most 8 cycles, all four partitions in one cycle | 7 cycles, same cycle, RTL and block netlist | clean-1, `make release-check-gates` |
| scan chains shift | every chain | 14 of 14 on the final netlists (partition 1,315, 1,308, 877; top 1,661, 1,661) | clean-1, `make top-scan-sim` |
| partition cells | about 17,000 (planned 18,500, see the plan, Size) | 18,524 logic cells, 25,630 placed | clean-1, `runs/cells.rst` |
| top cells | about 10,000 (planned 17,200) | 17,192 synthesized, 23,509 routed before the ECO | clean-1 |
| partition outline | 1,870,000 um2 | 1,861,200 um2 (1,070.40 x 1,738.80 um) | clean-1 |
| die | 10,050,000 um2 | 9,995,200 um2 (4,481.76 x 2,230.20 um) | clean-1 |
| partition, func and shift | setup and hold met | setup +0.699 ns (slow), hold +0.023 ns (fast); shift hold +0.123 ns (slow), +0.023 ns (fast) | clean-1 |
| block, func mode | setup and hold met | setup +0.051 ns (slow), hold +0.075 ns (fast); flat +0.051 ns and +0.023 ns | clean-1, `make flat-timing` |
| block, shift mode | setup and hold met | block run: hold +0.170 ns (slow), +0.051 ns (fast); flat: +0.123 ns (slow), +0.023 ns (fast) | clean-1, `make flat-timing` |
| core_clk insertion and skew | 5.1 ns, 0.7 ns across the block | 4.115 ns, 0.668 ns (slow); 1.761 ns, 0.302 ns (fast) | clean-1, `make clock-tree` |
| lane_clk insertion and skew | 2.7 ns, 0.5 ns | 1.210 ns, 0.436 ns (slow); 0.514 ns, 0.173 ns (fast) | clean-1, `make clock-tree` |
| static IR drop per rail | 1.5% per level | partition 0.07%; block VDD 1.53 mV (0.127%), VSS 1.49 mV (0.124%) | clean-1 |
| slew, load, fanout | within limits | clean at both levels | clean-1 |
| DRC, LVS, antennas | clean | clean at both levels; a stricter antenna deck, run once outside `make` on the block GDS, finds none | clean-1, `runs/release_1.rst` |
| power at the workload | | partition 16.4 mW; block 91.1 mW with its four partitions | clean-1 |
| ECO timing against sign-off | within 20 ps, ten worst endpoints | 0.000 ns in every mode, corner and side | clean-1, `make eco-timing` |
| Gray buses, all 8, flat | spread 2.0 ns, 8.0 ns | all 16 bus checks pass | clean-1, `make flat-gray` |
| DC electromigration, 125 C | every segment within its limit | worst 0.26 of the limit (block VDD, Metal1); see the note below | clean-1, `make em-check` |

The electromigration check takes its limits from the kit's process
specification, which gives them at 105 C; the 125 C values are derived with
Black's equation at equal lifetime (a factor of 0.5), which is an assumption.
The kit's technology LEF gives the same number for Via1 to Via4 in mA per
um2 where the specification gives mA per via; read per area, those vias
would be up to 2.15 times over. The check uses the specification and prints
the other reading beside each via.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: data flow, formats, resets, budgets, size, floorplan and clocking |
| `doc/interface.rst` | ports, registers and handshakes of both levels |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/integration.rst` | notes for the SoC owner, with the scan chains and the capture-mode masks |
| `doc/flow.rst` | the implementation flow and its stages |
| `runs/` | run table, sign-off records, cell counts by kind and run records |

## Tools

The project needs the installed tools of the IHP SG13G2 design machine:
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of both levels, the bound SRAM and clock gate checks, the four-state reset simulation, the partition flow through placement with its gate, the Gray-bus report, the floorplan rules and `signoff run --early` on both levels |
| `make cases` | regenerates the bench vectors from the reference model (`tests/cases/top/more_cases.py` adds the block's extra scenarios) |
| `make group-views` | takes `fmc_group` to GDS and writes its LEF and one Liberty view per corner, with the shift mode's arcs |
| `make top-finish` | takes `fmc_top` to GDS on the routed partition's views, through the ECO stage |
| `make flat-timing clock-tree flat-gray` | flat timing in both modes at both corners, clock insertion and skew, and the eight Gray buses on both levels' sign-off outputs |
| `make eco-timing` | compares the ECO stage's endpoint slacks with the block's sign-off run (20 ps on the ten worst of each mode, corner and side) |
| `make em-check` | DC electromigration of both levels' supply grids against the kit's current density limits |
| `make xcheck xcheck-netlist` | the four-state reset simulation on the RTL and on the synthesized netlists |
| `make top-scan-sim group-scan-sim` | shifts a pattern through every scan chain of the final netlists |
| `make release-check release-check-gates` | release to accumulator write on every firing, at RTL and on the block's netlist |
| `make bind-checks bind-checks-faults` | checks bound to the SRAM macros and clock gates on the 12 block bench runs: no SRAM port enabled at a clock edge while `core_rst_n` is low, and every compressor clock gate stopped at the idle end; the faults target plants three bad inputs (both in `make ci`) |
| `make probe-port-trace` | a probe that plants each surviving block mutant in a copy of the RTL and compares the block's outputs with the design's, cycle by cycle, on all 12 bench runs |
| `make probe-release-fill` | a probe that reports the lane buffer fill at each release and any lost word that reaches a released gate reader, over 24 sets of lane clock phases; it judges nothing (`-fault` plants a raised high-water mark) |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with a manifest and its check |
| `make timing-summary gray-doc` | writes `doc/timing_summary.rst` and `doc/gray_buses.rst` from the finished runs |
| `make signoff` | rebuilds both levels to GDS and runs the sign-off command on each and the project's scripts, with the partition's steps beside the top's flow; `SIGNOFF_ARGS=--record` records both runs (about four hours, outside CI) |

Each project check has a fault target (`*-faults`) that plants a bad input
and expects the check to fail. Build results go to `build/`, which you can
make a link to a scratch disk.
