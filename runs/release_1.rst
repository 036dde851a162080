Release 1.0: the clean-checkout sign-off run and the release runs
=================================================================

Run clean-1 is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone
of commit fa66c8f, with ``build/`` an empty folder on the scratch disk, on
2026-12-25. The flow ran on 8 threads, the partition's sign-off run on 6
cores beside the top's flow, and the block's sign-off run on 12.

Stages
------

=========================================================  ===========  =======
Step                                                       UTC          Minutes
=========================================================  ===========  =======
``fmc_group`` synthesis to views (``group-views``)         01:59-02:28  29
``fmc_group`` sign-off run, recorded                       02:28-02:53  25
partition scan shift, Gray report, reset check             02:53-02:58  5
``fmc_top`` flow to GDS (``top-finish``), in parallel      02:28-04:02  94
of which the ECO stage                                     03:00-04:00  60
``fmc_top`` netlist reset check and sign-off run, recorded  04:02-05:35  93
flat and block scripts                                     05:35-06:13  38
=========================================================  ===========  =======

Verdicts
--------

==========  ================================================================
Level       clean-1
==========  ================================================================
fmc_group   SIGNOFF PASS: 29 checks passed; frozen, rebuilt, levels, faults
            and record not applicable
fmc_top     SIGNOFF OPEN: 29 checks passed, DRC and LVS among them; mutants
            open at 25 of 30 (26 needed), 19 of 20 in control; frozen,
            rebuilt, faults and record not applicable
==========  ================================================================

Every project step of ``make signoff`` passed, and the target ended with
status 0 at 06:13, 4 hours 14 minutes after it started: the scan shift
simulation of the partition's 3 chains and of the block's 14, the Gray-bus
report on the routed partition, the four-state reset simulation on the RTL
and on both synthesized netlists, the ECO timing comparison, the release
check on the block's netlist, flat timing in both modes at both corners
(4 of 4 sessions), the clock trees (10 of 10), the eight Gray buses on the
flat layout and the electromigration check of both levels, each with its
fault target.

Repeatability
-------------

The clean build repeats the earlier builds to the byte. The partition's
synthesized netlist, DEF, final netlist, LEF and slow Liberty view equal
those of the build behind signoff-7, and the block's synthesized netlist,
clock-stage and routed databases, final DEF, database and netlist equal
those behind signoff-t5. The two block GDS files differ in 2,632 bytes, all
in the date fields of the library and structure records: read record by
record with those fields blanked, the 6,568,421 records are equal. The
sign-off figures of both levels equal the recorded ones of signoff-7 and
signoff-t5, and ``runs/signoff.csv`` did not change when clean-1 recorded
them.

Release runs
------------

``signoff run --release`` applies the release bars, under which an item in
``signoff/pending`` fails. The command refuses ``--release`` together with
``--record``, because a release run compares its figures with the record.

==========  ============================  ===================================
Level       Build                         Verdict
==========  ============================  ===================================
fmc_group   clean-1, commit fa66c8f       SIGNOFF PASS: 30 checks passed,
                                          the record's 16 figures among them
fmc_top     signoff-t5's build (the same  SIGNOFF FAIL: 30 checks passed,
            layout), at commit fa66c8f    the record's 17 figures among them;
                                          mutants failed, 25 of 30 caught
                                          (26 needed), 19 of 20 in control
==========  ============================  ===================================

Antenna probe
-------------

The command's notes on closing say that it does not see antenna violations
on nets that cross a hardened block's edge, and give a stricter copy of the
kit's antenna deck that counts no diode of a driver joined only by a higher
metal. That copy was made as the notes give it and run once outside make, with
KLayout in batch mode, on the merged block GDS that signoff-t5 checked
(``drc/checked.gds``, partitions included): it took 20 minutes and reported
no marker. It is a probe, run once; it is not part of ``make signoff`` and
was not seen to fail on a planted bad input.

Open
----

The block's mutant score stays open in ``signoff/pending``, after three
rounds of new scenarios; ``runs/mutant_survivors.rst`` follows each survivor
to the block's ports. The
design is therefore not signed off, and the hand-off views built from
clean-1 are preliminary.
