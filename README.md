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
(run signoff-3, `runs/signoff_third.rst`, recorded in `runs/signoff.csv`).
The block `fmc_top` is routed to GDS on the partition's routed views and has
had three sign-off runs, the last of which fails (`runs/top_back_end.rst`); each
miss stands in `signoff/pending`. The figures come from commit f334474 for the
partition (layout of the flow of bad4ea2 with the shift constraints of
f334474, RTL a9e8399) and from the block's layout of commit 851bcf1 (its
third sign-off run and `make flat-timing clock-tree flat-gray` on both
levels' sign-off outputs). Bench, coverage and mutant figures come from the
same block run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| drain cycles, partition bench workload | at most 5,000 | 4,154 | signoff-3 |
| drain cycles, block bench workload | at most 5,000 | 4,268 | `fmc_top_tb +test=workload` |
| partition bench | every run passes | 8 of 8 runs | signoff-3 |
| block bench | every run passes | 12 of 12 runs | block run 3 |
| mutants, partition | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff-3 |
| mutants, block | 26 of 30, 14 of 20 control | 25 of 30 (open), 19 of 20 | block run 3 |
| line and branch coverage, partition | 90% | 100.0%, 98.6% | signoff-3 |
| line and branch coverage, block | 90% | 99.7%, 98.5% | block run 3 |
| no unknown control output after reset | none | none in 647 samples per level | `make xcheck` |
| scan chains shift, every flop on its chain input | every chain | 3 of 3 on the routed partition (1,315, 1,308, 877), no flop with its enable low | `make group-scan-sim` |
| partition cells | about 17,000 | 18,486 logic cells, 25,754 routed with scan, tree and fill-free | signoff-3 |
| top cells | about 10,000 | 17,231 synthesized standard cells | top place-2 |
| partition utilization | 52% | 51.9% placed | place-3, `make group-check` |
| partition outline | first cut about 1,000 x 1,760 um | 1,070.40 x 1,738.80 um | place-3 |
| die | about 2:1 | 4,481.76 x 2,230.20 um (2.0:1) | place-5 |
| partition, func mode | setup and hold met | setup +0.262 ns (slow), hold +0.033 ns (fast) | signoff-3 |
| partition, shift mode | setup and hold met | hold +0.147 ns (slow), +0.033 ns (fast) | signoff-3 |
| block, func mode | setup and hold met | setup -0.297 ns on 2 endpoints (miss), hold met | block run 3, `make flat-timing` |
| block, shift mode, flat | setup and hold met | hold -0.780 ns on 1,004 endpoints (miss); the block run, on the partition's views, meets it | `make flat-timing` |
| core_clk insertion and skew | 5.1 ns, 0.7 ns across the block | 4.028 ns, 0.533 ns (slow); 1.711 ns, 0.234 ns (fast) | `make clock-tree` |
| lane_clk insertion and skew | 2.7 ns, 0.5 ns | 1.257 ns, 0.445 ns (slow); 0.531 ns, 0.175 ns (fast) | `make clock-tree` |
| Gray buses, all 8, routed | spread 2.0 ns, 8.0 ns | spread at most 0.053 ns, at most 0.481 ns (slow) | `make flat-gray` |
| static IR drop per rail | 1.5% per level | partition 0.10% (VDD), 0.06% (VSS); block passes | signoff-3, block run 3 |
| slew, load, fanout | within limits | partition clean; block 9 loads and 2 slews over (miss) | signoff-3, block run 3 |
| DRC, LVS, antennas | clean | clean at both levels | signoff-3, block run 3 |
| gate-level simulation | every run passes | partition passes; block 2 of 24 (miss, random start values) | signoff-3, block run 3 |

Open items stand in `signoff/pending`, one row each: the block's setup miss,
its load and slew misses, its gate-level simulation with random start
values, the flat shift-mode hold miss and the block's mutant score. The third block
run ended with SIGNOFF FAIL (26 checks passed; gatesim, slack and
electrical failed; mutants open) and is recorded in `runs/signoff.csv`.
The flat scripts were run while the block's run was still in DRC, so they
failed on its missing `report.json` as well; their figures above are those of
the same layout, and they were not run again after it finished.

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
| `make group-views` | takes `fmc_group` to GDS and writes its LEF and one Liberty view per corner |
| `make top-finish` | takes `fmc_top` to GDS on the routed partition's views |
| `make flat-timing clock-tree flat-gray` | flat timing, clock insertion and skew, and the eight Gray buses on both levels' sign-off outputs |
| `make signoff` | rebuilds both levels to GDS and runs the sign-off command on each and the project's scripts (hours, outside CI) |

Build results go to `build/`, which you can make a link to a scratch disk.
