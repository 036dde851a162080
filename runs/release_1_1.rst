Release 1.1: the clean-checkout sign-off run and the release runs
=================================================================

Run clean-4 is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone
of commit 2fa9118, with ``build/`` an empty folder on the scratch disk, on
2026-12-25, with sign-off command 1.6d. It started at 19:37 and ended with
status 0 at 23:27, 3 hours 50 minutes after it started. Commit 2fa9118
differs from commit c4bfd77, whose working build made runs eco1-3, eco1-4 and
eco1-s2, only in the ``signoff`` target of the Makefile: once the partition's
steps are done, the ECO, its sign-off run and its checks run beside release
1.0's sign-off run and checks, with 8 and 7 cores for the two sign-off runs
in place of 12 each one after the other.

Stages
------

==============================================================  ===========  =======
Step                                                            UTC          Minutes
==============================================================  ===========  =======
``fmc_group`` synthesis to views (``group-views``)              19:37-20:05  28
``fmc_group`` sign-off run, recorded, with its scripts          20:05-20:29  24
``fmc_top`` flow to GDS (``top-finish``), in parallel           20:05-21:29  84
``make eco1``: resynthesis and the ECO on the routed block      21:29-21:44  15
``fmc_top_eco1`` sign-off run, recorded                         21:44-22:56  72
checks on the ECO'd block (``ECO1_CHECK_STEPS``)                22:56-23:27  31
``fmc_top`` netlist reset check and sign-off run, recorded,     21:29-22:43  74
in parallel with the three steps above
release 1.0's flat and block scripts                            22:43-23:15  32
before-and-after tables (``eco1-compare``)                      23:27-23:27  under 1
==============================================================  ===========  =======

Verdicts
--------

==============  ===========================================================
Configuration   clean-4
==============  ===========================================================
fmc_group       SIGNOFF PASS: 29 checks passed; frozen, rebuilt, levels,
                faults and record not applicable
fmc_top         SIGNOFF OPEN: 29 checks passed, DRC and LVS among them;
                mutants open at 25 of 30 (26 needed), 19 of 20 in control;
                frozen, rebuilt, faults and record not applicable
fmc_top_eco1    SIGNOFF OPEN: 30 checks passed, DRC, LVS, equivalence
                against the resynthesized patched top, frozen and goals
                among them; mutants open at 25 of 30 (26 needed), 19 of 20
                in control, the same survivors; rebuilt, faults and record
                not applicable
==============  ===========================================================

Every project step passed: on the partition, its scan shift (3 chains), the
Gray-bus report and the four-state reset simulation of both levels' RTL; on
release
1.0's block, the reset simulation of both netlists, the ECO timing comparison,
the scan shift of its 14 chains, the release check on its netlist, flat
timing, the clock trees, the flat Gray buses and the electromigration check
of both levels; on release 1.1's block, every step of ``ECO1_CHECK_STEPS``:
the reset simulation of the patched RTL and of the resynthesized and routed
netlists, the ECO timing comparison, the scan shift of all 14 chains with
chain 12 at 1,663 flops and chain 13 at 1,661, the release check on the
patched RTL and on the routed netlist, flat timing in both modes at both
corners, the clock trees, the eight Gray buses and electromigration. Each
project check's fault target that the run includes caught its planted
fault. ``make eco1-compare`` wrote ``runs/eco1_before_after.rst`` again,
byte-identical to the committed one.

The records left ``runs/signoff.csv`` unchanged, because every figure of the
three runs equals the recorded one (clean-3 for the partition and release
1.0's block, eco1-s2 for the ECO).

Repeatability
-------------

The clean build repeats the working build to the byte. The partition's
synthesized netlist, DEF, database, final netlist, LEF and three Liberty
views, release 1.0's synthesized netlist, DEF, database and netlist, and the
ECO's resynthesized netlist, DEF, database and netlist all have the same
sha256 as the working build's, in which eco1-3 and eco1-4 ran. The three
GDS files differ from the working build's only in the date fields of the
library and structure records: read record by record with those fields
blanked, by a short script run once by hand and not committed, the
partition's 3,017,056 records, release 1.0's 6,568,421 and release 1.1's
6,577,195 are equal.

Release runs
------------

``signoff run --release`` applies the release bars, under which an item in
``signoff/pending`` fails. The command refuses ``--release`` together with
``--record``, so the release runs are runs of their own. They ran in the
working build at commit 2fa9118, beside clean-4, whose layouts are
byte-identical to it (above), at 4 cores each, each with its own ``--out``:
release-4, release-5 and release-6 in ``runs/runs.csv``.

==============  ===============  ===============================================
Configuration   UTC              Verdict
==============  ===============  ===============================================
fmc_group       19:38-19:52      SIGNOFF PASS: 30 checks passed, the record's 16
                                 figures among them; frozen, rebuilt, levels
                                 and faults not applicable
fmc_top         19:52-20:42      SIGNOFF FAIL: 30 checks passed, the record's
                                 17 figures among them; mutants failed, 25 of
                                 30 caught (26 needed), 19 of 20 in control;
                                 frozen, rebuilt and faults not applicable
fmc_top_eco1    19:38-20:27      SIGNOFF FAIL: 31 checks passed, frozen, goals
                                 and the record's 18 figures among them;
                                 mutants failed, 25 of 30 caught (26 needed),
                                 19 of 20 in control; rebuilt and faults not
                                 applicable
==============  ===============  ===============================================

Under the release bars the command notes that the kit's extra DRC rules were
not run on either block ("this is a release of over 10,000 cells"); they ran,
and passed, in the recorded runs of clean-4. The release runs' check lines are
in ``runs/release_1_1_checks.txt``.

A marker that the drc check does not count
-------------------------------------------

In both recorded runs of the ECO'd block, eco1-s2 and clean-4, one of the
kit's extra rule runs (``drc/extra5.lyrdb``) holds one marker, M2.d (Metal2
area under 0.144 um2), on a 0.21 x 0.29 um Metal2 pad at (1059.255,
1776.555) to (1059.465, 1776.845). The drc check passes, with
``drc_violations`` 0, and release 1.0's block has no such marker. The pad
lies 2 um inside ``u_group0``, which the check treats as a black box. In the
block's GDS, read with KLayout after clean-4, the pad is the Metal2 layer of
a ``Via2_YX`` of the partition's own cell, and it sits on a 0.2 um Metal2
wire of that cell from y = 1770.3 to 1776.8, so the merged shape is about
1.3 um2; the same shapes are in release 1.0's GDS. The command's
``checked.gds`` of the ECO'd block keeps the pad but not the wire, which
leaves the pad alone; that of release 1.0 keeps neither. The partition's own
drc check, extra rules included, passed (clean-4). The marker is therefore
read as an artefact of how the command cuts the partition out of the
block's GDS, not a fault of the layout; this reading was made by hand and is
not a project check.

Open
----

The block's mutant score stays open in both releases, in ``signoff/pending``
as ``fmc_top:mutants`` and ``fmc_top_eco1:mutants``, with the same five
survivors; ``runs/mutant_survivors.rst`` follows each of them to the block's
ports. Release 1.1 is therefore not signed off, and its hand-off views are
preliminary. ``ID`` reads the same value in both releases (design review
K1).
