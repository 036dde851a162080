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
had its first full sign-off run, which fails (`runs/top_back_end.rst`); each
miss stands in `signoff/pending`. FIGURES_NOTE

| Target | Limit | Measured | Source |
|---|---|---|---|
TABLE_ROWS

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
