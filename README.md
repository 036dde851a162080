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
designed floorplan with scan chains stitched. The partition is also routed
and has had one full sign-off run (verdict FAIL, run signoff-1 in
`runs/signoff_first.rst`); the top's back end is the next work. The figures
come from commit a9e8399 for bench, coverage, mutants and placement (runs
place-3 and place-2 in `runs/runs.csv`) and from run signoff-1 (flow of
commit 6266e4a on the same RTL) for the routed partition.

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
| no unknown control output after reset | none | none in 647 samples per level | `make xcheck` |
| scan chains shift | every chain | 14 of 14, lengths 1,315, 1,308, 877 (x4), 1,661, 1,661 | `make group-scan-sim top-scan-sim` |
| partition cells | about 17,000 | 18,488 synthesized (no ABC buffers), 24,353 placed with scan | place-3 |
| top cells | about 10,000 | 17,231 synthesized standard cells | top place-2 |
| partition utilization | 52% | 51.9% | place-3, `make group-check` |
| partition outline | first cut about 1,000 x 1,760 um | 1,070.40 x 1,738.80 um | place-3 |
| die | about 2:1 | 4,481.76 x 2,109.24 um (2.1:1) | top place-2 |
| placed setup, partition core_clk | WNS no worse than -0.5 ns | +0.744 ns | place-3 |
| placed setup, partition lane_clk | WNS no worse than -1.0 ns | +5.468 ns | place-3 |
| placed setup, top core_clk | WNS no worse than -0.5 ns | -0.751 ns (miss, estimate on the placed abstract) | top place-2 |
| Gray buses, placed partition | spread 2.0 ns, 8.0 ns | spread 0.068 ns, at most 0.350 ns (slow) | `make gray-report` |
| release to first accumulator write | at most 8 cycles | 6 to 7 cycles (RTL count, no bench check) | specification, Release to first write |
| routed partition, func mode | setup and hold met | setup +0.735 ns, hold +0.098 ns (slow), +0.004 ns (fast) | signoff-1 |
| routed partition, shift mode | setup and hold met | hold -0.877 ns (miss, Gray crossings) | signoff-1 |
| routed top | setup and hold met | not run | |
| core_clk insertion and skew | 5.1 ns, 0.7 ns across the block | partition mean latency 2.25 ns (slow); block not measured | signoff-1 |
| lane_clk insertion and skew | 2.7 ns, 0.5 ns | mean latency 1.16 ns (slow); skew not measured by an own script yet | signoff-1 |
| static IR drop per rail | 1.5% per level | not computed: supply nets not in one piece | signoff-1 |
| antennas | clean | clean | signoff-1 |
| DRC, LVS | clean | 43 DRC and 1 LVS short, all in one clock mux cell | signoff-1 |

Open items stand in `signoff/pending`. The Gray-bus figures come from the
placed partition with estimated wires and ideal clocks; the routed figures
are still to be measured.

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
Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 and the sign-off command `signoff`, which
is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of both levels, the four-state reset simulation, the partition flow through placement with its gate, the Gray-bus report, the floorplan rules and `signoff run --early` on both levels |
| `make cases` | regenerates the bench vectors from the reference model |
| `make group-place` | synthesizes and places `fmc_group` |
| `make top-place` | synthesizes and places `fmc_top` on the partition's abstract |
| `make signoff` | rebuilds the partition to GDS and views and runs its whole sign-off (hours, outside CI); the top's back end is not written yet |

Build results go to `build/`, which you can make a link to a scratch disk.
