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

The design is not signed off. The partition `fmc_group` gives SIGNOFF PASS
(run signoff-6 of commit 5917186's RTL and flow, recorded in `runs/signoff.csv`).
The block `fmc_top` was rebuilt on that partition by the flow of commit
c8f33c0 and checked by the sign-off command with every check but DRC
(run signoff-t4, `runs/closure_back_end.rst`): slack, gate-level simulation,
LVS, IR drop, antennas, crossings, equivalence, bench and coverage pass, and
it fails on two FIFO SRAM output loads, on the partitions' `scan_clk` pins
left unclocked in functional mode, and on its mutant score. DRC of this
layout was started beside it and had not finished when these figures were
written; the previous layout was DRC clean. The project's scripts ran on the
same outputs (`make flat-timing clock-tree flat-gray eco-timing em-check
xcheck-netlist top-scan-sim release-check-gates`). The full `make signoff`
from a clean checkout has not been run on these commits, so no block run is
recorded in `runs/signoff.csv`. The two RTL fixes since the freeze and the
runs that asked for them are in `runs/closure_fixes.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| drain cycles, partition bench workload | at most 5,000 | 4,154 | signoff-6 |
| drain cycles, block bench workload | at most 5,000 | 4,268; 4,748 with full-scale samples (16.6 bits a sample) | signoff-t4 |
| partition bench | every run passes | 8 of 8 runs | signoff-6 |
| block bench | every run passes | 12 of 12 runs | signoff-t4 |
| mutants, partition | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff-6 |
| mutants, block | 26 of 30, 14 of 20 control | 25 of 30 (open), 19 of 20 | signoff-t4 |
| line and branch coverage, partition | 90% | 100.0%, 98.6% | signoff-6 |
| line and branch coverage, block | 90% | 99.7%, 98.7% | signoff-t4 |
| gate-level simulation, random and all-ones starts | every run passes | partition and block pass | signoff-6, signoff-t4 |
| no unknown control output after reset | none | none in 647 samples per level, RTL and synthesized netlists | `make xcheck xcheck-netlist` |
| release to first accumulator write | at most 8 cycles, all four partitions in one cycle | 7 cycles, same cycle, RTL and block netlist | `make release-check-gates` |
| scan chains shift | every chain | 14 of 14 on the final netlists (partition 1,315, 1,308, 877; top 1,661, 1,661) | `make top-scan-sim` |
| partition cells | about 17,000 (planned 18,500, see the plan, Size) | 18,524 logic cells, 25,630 placed | signoff-6, `runs/cells.rst` |
| top cells | about 10,000 (planned 17,200) | 17,192 synthesized, 23,811 placed | signoff-t4 |
| partition outline | 1,870,000 um2 | 1,861,200 um2 (1,070.40 x 1,738.80 um) | signoff-6 |
| die | 10,050,000 um2 | 9,995,200 um2 (4,481.76 x 2,230.20 um) | signoff-t4 |
| partition, func and shift | setup and hold met | setup +0.699 ns (slow), hold +0.023 ns (fast); shift hold +0.123 ns (slow), +0.023 ns (fast) | signoff-6 |
| block, func mode | setup and hold met | setup +0.106 ns (slow), hold +0.064 ns (fast); flat +0.106 ns and +0.023 ns | signoff-t4, `make flat-timing` |
| block, shift mode | setup and hold met | block run: hold +0.184 ns (slow), +0.020 ns (fast); flat: +0.118 ns (slow), -0.043 ns on 34 output ports (fast, open) | signoff-t4, `make flat-timing` |
| ECO timing against sign-off | within 20 ps, ten worst endpoints | 0.000 ns in every mode, corner and side | `make eco-timing` |
| core_clk insertion and skew | 5.1 ns, 0.7 ns across the block | 4.161 ns, 0.721 ns (slow, open); 1.759 ns, 0.294 ns (fast) | `make clock-tree` |
| lane_clk insertion and skew | 2.7 ns, 0.5 ns | 1.211 ns, 0.436 ns (slow); 0.513 ns, 0.173 ns (fast) | `make clock-tree` |
| Gray buses, all 8, flat | spread 2.0 ns, 8.0 ns | all 16 bus checks pass | `make flat-gray` |
| static IR drop per rail | 1.5% per level | partition 0.07%; block VDD 2.43 mV (0.20%), VSS 1.84 mV (0.15%) | signoff-6, signoff-t4 |
| DC electromigration, 125 C | every segment within its limit | worst 0.32 of the limit (block VSS, Metal1); see the note below | `make em-check` |
| slew, load, fanout | within limits | partition clean; block 2 FIFO SRAM output pins at 66.5 and 67.9 fF against 64 fF (open) | signoff-6, signoff-t4 |
| DRC, LVS, antennas | clean | partition clean; block LVS and antennas clean, DRC not finished | signoff-6, signoff-t4 |
| power at the workload | | partition 16.4 mW; block 91.1 mW with its four partitions | signoff-6, signoff-t4 |

Open items stand in `signoff/pending`, one row each, with their best figure
and cause. They are the block's mutant score (25 of 30,
with survivors that no scenario tried reaches), the two FIFO SRAM output
loads, the functional mode's missing `scan_clk` definition for the partition
pins, the flat fast-corner shift hold on the `reg_rdata` output ports (a
difference of reference point between the flat and the block run) and the
flat `core_clk` skew, 21 ps over its limit.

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
