# Muleta-FMC: full-matrix capture and compression block

Muleta-FMC is the 16-channel full-matrix capture and compression block of a
phased-array ultrasonic flaw detector, in IHP SG13G2 at a 100 MHz core clock.
It takes four 12-bit ADC channels from each of four deserializer lanes,
averages the firings of every transmit element in SRAM, compresses each kept
trace with a sign-sign LMS predictor and Rice codes, and sends framed 64-bit
words with a CRC-32 to the host bridge. It is built as one top level
(`fmc_top`) and one hardened partition (`fmc_group`) placed four times.

![Placed fmc_group](runs/fmc_group_place.png)

## Status

The design is not signed off. Both levels are placed at full size on the
designed floorplan; clock trees, routing, scan insertion and the full
sign-off run are the next work. The figures come from commit 8047ed4 (bench,
mutants, coverage; `build/ci` of `make ci`) and from the placement runs in
`runs/runs.csv` (commit 219a95d, RTL equal to 8047ed4's).

| Target | Limit | Measured | Source |
|---|---|---|---|
| drain cycles, partition bench workload | at most 5,000 | 4,154 | `fmc_group_tb +test=workload` |
| drain cycles, block bench workload | at most 5,000 | 4,268 | `fmc_top_tb +test=workload` |
| partition bench | every run passes | 8 of 8 runs | `signoff --only bench` |
| block bench | every run passes | 12 of 12 runs | `signoff --only bench` |
| mutants, partition | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | `signoff --only mutants` |
| mutants, block | 26 of 30, 14 of 20 control | 25 of 30 (open), 19 of 20 | `signoff --only mutants` |
| line and branch coverage, partition | 90% | 100.0%, 98.6% | `signoff --only coverage` |
| line and branch coverage, block | 90% | 99.7%, 98.5% | `signoff --only coverage` |
| partition cells | about 17,000 | 18,488 synthesized (no ABC buffers), 23,599 placed | place-2 |
| top cells | about 10,000 | 17,231 synthesized standard cells | top place-1 |
| partition utilization | 52% | 52.0% | place-2, `make group-check` |
| partition outline | first cut about 1,000 x 1,760 um | 1,007.04 x 1,738.80 um | place-2 |
| die | about 2:1 | 4,228.32 x 2,109.24 um (2.0:1) | top place-1 |
| placed setup, partition core_clk | WNS no worse than -0.5 ns | +1.396 ns | place-2 |
| placed setup, partition lane_clk | WNS no worse than -1.0 ns | +5.655 ns | place-2 |
| placed setup, top core_clk | WNS no worse than -0.5 ns | -0.477 ns (estimate, placed abstract) | top place-1 |
| release to first accumulator write | at most 8 cycles | 6 to 7 cycles (RTL count, no bench check) | specification, Release to first write |
| setup and hold after routing, both modes | met | not run | |
| core_clk insertion and skew | 5.1 ns, 0.7 ns | not run | |
| lane_clk insertion and skew | 2.7 ns, 0.5 ns | not run | |
| Gray-bus spread and delay | 2.0 ns, 8.0 ns | not run | |
| static IR drop per rail | 1.5% per level | not run | |
| DRC, LVS, antennas | clean | not run | |

Open items stand in `signoff/pending`.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: data flow, formats, resets, floorplan and clocking |
| `doc/interface.rst` | ports, registers and handshakes of both levels |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/integration.rst` | notes for the SoC owner |
| `doc/flow.rst` | the implementation flow and its stages |
| `runs/` | run table and records |

## Tools

The project needs the installed tools of the IHP SG13G2 design machine:
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, KLayout, Python 3.11 and the sign-off command `signoff`, which
is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of both levels, the partition flow through placement, `signoff run --early` on both levels and the floorplan rules |
| `make cases` | regenerates the bench vectors from the reference model |
| `make group-place` | synthesizes and places `fmc_group` |
| `make signoff` | rebuilds every level and runs the whole sign-off (hours, outside CI) |

Build results go to `build/`, which you can make a link to a scratch disk.
