Release 1.1.1: the stronger block bench, its sign-off run and the release runs
==============================================================================

Release 1.1.1 is release 1.1's design with a stronger block bench. The
``phases`` run of the block bench ends with a sweep of a lane 0 reset across
the arrival of a word that lane 2 drops after its release, which catches
block mutant 12 (``runs/mutant_proofs.rst``). The block's mutant score is
then 26 of 30 drawn mutants at both block configurations, where 26 are
needed, and 19 of 20 in control. The RTL, the ECO patch, the flow and the
limits are release 1.1's, and so are the layouts.

Run clean-5
-----------

Run clean-5 is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone
of commit 9df542d, with ``build/`` an empty folder on the scratch disk, on
2026-12-26, with sign-off command 1.6d. It started at 01:12 and ended with
status 0 at 04:53, 3 hours 41 minutes later, with no step failed. Commit
9df542d differs from release 1.1's commit 2fa9118 in the block bench (the
``phases`` run's sweep, its vectors and its generator), in
``signoff/pending``, whose two mutant rows it removes, in the driver of the
mutant proofs with its fault check (which ``make ci`` runs), and in
documents and records. The RTL, the ECO patch, the flow and the limits are
unchanged.

=====================================================  ===========  =======
Step                                                   UTC          Minutes
=====================================================  ===========  =======
``fmc_group`` synthesis to views (``group-views``)     01:12-01:40  28
``fmc_group`` sign-off run, recorded, with its steps   01:40-01:56  16
``fmc_top`` flow to GDS (``top-finish``)               01:40-02:46  66
``make eco1``                                          02:46-03:05  19
``fmc_top`` sign-off run, recorded                     02:48-04:08  80
``fmc_top_eco1`` sign-off run, recorded                03:05-04:21  76
checks of both blocks, to the end                      04:08-04:53  45
=====================================================  ===========  =======

The run shared the machine with the three release runs and with proof run
proofs-1 for its first two hours.

==============  ===========================================================
Configuration   clean-5
==============  ===========================================================
fmc_group       SIGNOFF PASS: 29 checks passed; frozen, rebuilt, levels,
                faults and record not applicable
fmc_top         SIGNOFF PASS: 30 checks passed, DRC, LVS and mutants among
                them, 26 of 30 caught and 19 of 20 in control; frozen,
                rebuilt, faults and record not applicable
fmc_top_eco1    SIGNOFF PASS: 31 checks passed, DRC, LVS, equivalence,
                frozen, goals and mutants among them, 26 of 30 caught and
                19 of 20 in control; rebuilt, faults and record not
                applicable
==============  ===========================================================

Every project step passed, as in clean-4 (``runs/release_1_1.rst``): the
partition's scan shift, Gray-bus report and four-state reset simulation;
release 1.0's netlist reset check, ECO timing comparison, scan shift of 14
chains, release check, flat timing, clock trees, flat Gray buses and
electromigration; every step of ``ECO1_CHECK_STEPS`` on release 1.1's
block; and each fault target that the run includes caught its planted
fault. ``make eco1-compare`` wrote ``runs/eco1_before_after.rst`` again,
byte-identical to the committed one. The records left ``runs/signoff.csv``
unchanged: the mutant score is not among the recorded figures, and every
recorded figure equals clean-4's.

The partition's and both blocks' synthesized netlists, databases and final
netlists have the same sha256 as the working build's, which clean-4
repeated, so release 1.1.1's layouts are release 1.1's.

``make handoff`` then built every view of both levels from clean-5, and its
check passed 69 of 69 (excerpt of the manifest in
``runs/handoff_manifest.txt``, naming the three runs with verdict PASS).
``make timing-summary-eco1`` and ``make gray-doc-eco1`` wrote
``doc/timing_summary.rst`` and ``doc/gray_buses.rst`` again from clean-5, at
commit 9df542d on a clean tree. Their figures are those of clean-4.

Release runs
------------

``signoff run --release`` applies the release bars, under which an item in
``signoff/pending`` fails, so the release runs are runs of their own. They
ran in the working build at commit ae5ada6, whose sign-off inputs equal
those of commit 9df542d, beside clean-5, at 3 and 4 cores, each with its
own ``--out``: release-7, release-8 and release-9 in ``runs/runs.csv``. The
working build's layouts are those of release 1.1 (commit 2fa9118), which
clean-4 repeated to the byte.

==============  ===============  ===============================================
Configuration   UTC              Verdict
==============  ===============  ===============================================
fmc_group       02:32-02:53      SIGNOFF PASS: 30 checks passed, the record's 16
                                 figures among them; frozen, rebuilt, levels
                                 and faults not applicable
fmc_top         02:32-03:20      SIGNOFF PASS: 31 checks passed, the record's
                                 17 figures among them; mutants 26 of 30
                                 caught, 19 of 20 in control; frozen, rebuilt
                                 and faults not applicable
fmc_top_eco1    02:32-03:20      SIGNOFF PASS: 32 checks passed, frozen, goals
                                 and the record's 18 figures among them;
                                 mutants 26 of 30 caught, 19 of 20 in control;
                                 rebuilt and faults not applicable
==============  ===============  ===============================================

Under the release bars the command notes that the kit's extra DRC rules
were not run on either block ("this is a release of over 10,000 cells").
They ran in the recorded runs of clean-5. The release runs' check lines are
in ``runs/release_1_1_1_checks.txt``.

What is not covered
-------------------

The proofs of the five other survivors (``make mutant-proofs``) joined
``make signoff`` after commit 9df542d, so clean-5 did not run them. They ran
on their own as run proofs-1 (commit ae5ada6), and passed. The M2.d marker of
the kit's extra rules in the ECO'd block, recorded for release 1.1
(``runs/release_1_1.rst``), is unchanged, since the layouts are. ``ID`` reads
the same value in releases 1.0, 1.1 and 1.1.1 (design review K1).
