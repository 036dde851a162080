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

## Status

The design is not signed off, because the block's mutant score is one short.
The partition `fmc_group` gives SIGNOFF PASS, and passes the release bars
(run signoff-7 on commit 5c60ea5, recorded in `runs/signoff.csv`, with the
same figures as signoff-6). The block `fmc_top` was rebuilt on that partition
by the flow of commit 8da5e9d, and its run signoff-t5 (every check, recorded)
gives SIGNOFF OPEN: 29 checks pass, DRC, LVS, slack, electrical, constraints,
gate-level simulation and IR drop among them, and the mutant score is open at
25 of 30 (26 needed). The project's scripts ran on the same outputs and pass
(`make flat-timing clock-tree flat-gray eco-timing em-check top-scan-sim
xcheck-netlist release-check-gates`). The record of this back end is
`runs/closure_fifth.rst`. These figures come from separate make runs on one
build; the full `make signoff` from a clean checkout has not been run on these
commits, and the block's release run (`signoff run --release`) was not run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| drain cycles, partition bench workload | at most 5,000 | 4,154 | signoff-7 |
| drain cycles, block bench workload | at most 5,000 | 4,268; 4,748 with full-scale samples (16.6 bits a sample) | signoff-t5 |
| partition bench | every run passes | 8 of 8 runs | signoff-7 |
| block bench | every run passes | 12 of 12 runs | signoff-t5 |
| mutants, partition | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff-7 |
| mutants, block | 26 of 30, 14 of 20 control | 25 of 30 (open), 19 of 20 | signoff-t5 |
| line and branch coverage, partition | 90% | 100.0%, 98.6% | signoff-7 |
| line and branch coverage, block | 90% | 99.7%, 98.7% | signoff-t5 |
| gate-level simulation, random and all-ones starts | every run passes | partition and block pass | signoff-7, signoff-t5 |
| no unknown control output after reset | none | none in 647 samples per level, RTL and synthesized netlists | `make xcheck xcheck-netlist` |
| release to first accumulator write | at most 8 cycles, all four partitions in one cycle | 7 cycles, same cycle, RTL and block netlist | `make release-check-gates` |
| scan chains shift | every chain | 14 of 14 on the final netlists (partition 1,315, 1,308, 877; top 1,661, 1,661) | `make top-scan-sim` |
| partition cells | about 17,000 (planned 18,500, see the plan, Size) | 18,524 logic cells, 25,630 placed | signoff-7, `runs/cells.rst` |
| top cells | about 10,000 (planned 17,200) | 17,192 synthesized, 23,509 routed before the ECO | signoff-t5 |
| partition outline | 1,870,000 um2 | 1,861,200 um2 (1,070.40 x 1,738.80 um) | signoff-7 |
| die | 10,050,000 um2 | 9,995,200 um2 (4,481.76 x 2,230.20 um) | signoff-t5 |
| partition, func and shift | setup and hold met | setup +0.699 ns (slow), hold +0.023 ns (fast); shift hold +0.123 ns (slow), +0.023 ns (fast) | signoff-7 |
| block, func mode | setup and hold met | setup +0.051 ns (slow), hold +0.075 ns (fast); flat +0.051 ns and +0.023 ns | signoff-t5, `make flat-timing` |
| block, shift mode | setup and hold met | block run: hold +0.170 ns (slow), +0.051 ns (fast); flat: +0.123 ns (slow), +0.023 ns (fast) | signoff-t5, `make flat-timing` |
| core_clk insertion and skew | 5.1 ns, 0.7 ns across the block | 4.115 ns, 0.668 ns (slow); 1.761 ns, 0.302 ns (fast) | `make clock-tree` |
| lane_clk insertion and skew | 2.7 ns, 0.5 ns | 1.210 ns, 0.436 ns (slow); 0.514 ns, 0.173 ns (fast) | `make clock-tree` |
| static IR drop per rail | 1.5% per level | partition 0.07%; block VDD 1.53 mV (0.127%), VSS 1.49 mV (0.124%) | signoff-7, signoff-t5 |
| slew, load, fanout | within limits | clean at both levels | signoff-7, signoff-t5 |
| DRC, LVS, antennas | clean | clean at both levels | signoff-7, signoff-t5 |
| power at the workload | | partition 16.4 mW; block 91.1 mW with its four partitions | signoff-7, signoff-t5 |
| ECO timing against sign-off | within 20 ps, ten worst endpoints | 0.000 ns in every mode, corner and side | `make eco-timing` |
| Gray buses, all 8, flat | spread 2.0 ns, 8.0 ns | all 16 bus checks pass | `make flat-gray` |
| DC electromigration, 125 C | every segment within its limit | worst 0.26 of the limit (block VDD, Metal1); see the note below | `make em-check` |

The one open item stands in `signoff/pending` with its best figure and
cause: the block's mutant score. Two of its survivors (20 and 22) change
nothing at the block's ports, and a probe bound to the compressor's clock
gates caught both in hand-built runs, but the bench may not reach inside the
design, so that probe is not part of it. No scenario tried reaches the
others.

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
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of both levels, the four-state reset simulation, the partition flow through placement with its gate, the Gray-bus report, the floorplan rules and `signoff run --early` on both levels |
| `make cases` | regenerates the bench vectors from the reference model (`tests/cases/top/more_cases.py` adds the block's extra scenarios) |
| `make group-views` | takes `fmc_group` to GDS and writes its LEF and one Liberty view per corner, with the shift mode's arcs |
| `make top-finish` | takes `fmc_top` to GDS on the routed partition's views, through the ECO stage |
| `make flat-timing clock-tree flat-gray` | flat timing in both modes at both corners, clock insertion and skew, and the eight Gray buses on both levels' sign-off outputs |
| `make eco-timing` | compares the ECO stage's endpoint slacks with the block's sign-off run (20 ps on the ten worst of each mode, corner and side) |
| `make em-check` | DC electromigration of both levels' supply grids against the kit's current density limits |
| `make xcheck xcheck-netlist` | the four-state reset simulation on the RTL and on the synthesized netlists |
| `make top-scan-sim group-scan-sim` | shifts a pattern through every scan chain of the final netlists |
| `make release-check release-check-gates` | release to accumulator write on every firing, at RTL and on the block's netlist |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with a manifest and its check |
| `make timing-summary gray-doc` | writes `doc/timing_summary.rst` and `doc/gray_buses.rst` from the finished runs |
| `make signoff` | rebuilds both levels to GDS and runs the sign-off command on each and the project's scripts (hours, outside CI) |

Each project check has a fault target (`*-faults`) that plants a bad input
and expects the check to fail. Build results go to `build/`, which you can
make a link to a scratch disk.
