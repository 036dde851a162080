Run clean-3: make signoff from a clean checkout of commit 11ef79e
================================================================

Run clean-3 is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone
of commit 11ef79e, with ``build/`` an empty folder on the scratch disk, on
2026-12-25. It started at 07:35 and ended with status 0 at 11:40. Commit
11ef79e differs from clean-1's commit fa66c8f in documents, probes, the
bound checks and their ``make ci`` targets; the RTL, constraints, flow and
sign-off configuration are those of clean-1.

==========  ================================================================
Level       clean-3
==========  ================================================================
fmc_group   SIGNOFF PASS: 29 checks passed
fmc_top     SIGNOFF OPEN: 29 checks passed, DRC and LVS among them; mutants
            open at 25 of 30 (26 needed), 19 of 20 in control
==========  ================================================================

Every project step passed: the scan shift simulation of both levels, the
Gray-bus report, the four-state reset simulation on the RTL and both
netlists, the ECO timing comparison with its faults, the release check on
the block's netlist with its faults, flat timing, the clock trees, the flat
Gray buses and the electromigration check of both levels with its faults.
The records left ``runs/signoff.csv`` unchanged, because every figure equals
clean-1's. The partition's DEF and netlist and the block's DEF, netlist and
database are byte-identical to clean-1's, and the block's worst
electromigration ratio is again 0.26 of the limit (VDD Metal1).

A first start at commit 8573f82 (clean-2) was stopped after 15 minutes, in
the partition's clock tree stage, when new checks were about to change the
commit; it recorded nothing.
