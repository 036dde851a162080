Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone. Each fault below was shown with a worked case, and the specification now
carries the fix. A second reading of the changed plan found five more faults
(R7 to R11). Two suspicions could not be shown by reading and stay open until
the layout settles them.

Runs are named by bench and test. For example, ``fmc_top_tb skew`` is the block
bench run with ``+test=skew``, and ``fmc_group_tb abandon`` is the partition
bench run with ``+test=abandon``. A serious fault gives wrong or lost data or
misses a requirement. A moderate one breaks a budget or leaves a limit unmet in
some case. A minor one is a gap that gives no wrong result by itself.

Faults
------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane 0's marker arrives 240 ns (12 words) before lane 3's. Lane 0's
       16 entries are full at 300 ns, before the release loop frees one, so
       its word at 320 ns is dropped and its samples shift by one.
     - Serious
     - The deskew range is 8 words (160 ns) at depth 16. A held buffer at
       its high-water mark of 14 abandons the firing, and a dropped word
       marks the next one with the gap bit. ``DESKEW_TIMEOUT`` resets to
       16 cycles to match.
     - ``fmc_top_tb skew``, ``fmc_group_tb release``
   * - R2
     - Averaging off, transmit t gated from 1,400 and transmit t+1 from 0.
       The two swaps come 2,200 cycles apart while compression takes about
       4,150, so t+1 overwrites a half under compression. A changed keep mask
       (transmit 0, then 12) or a long ``frame_ready`` stall does the same.
     - Serious
     - Each half is free, accumulating, full or compressing, and carries its
       own settings record from the first fire. A transmit starts only when
       every partition has a free half. Otherwise it is dropped whole, with
       ``STATUS.overrun`` and a gap in the sequence numbers.
     - ``fmc_group_tb halves``, ``fmc_top_tb settings``,
       ``fmc_top_tb stall``
   * - R3
     - Four firings, and lane 2 loses its marker on firing 0. Firings 1 to 3
       add onto the previous transmit's sums. If the last firing is lost
       instead, the half never swaps and the next transmit overwrites it.
     - Serious
     - A firing writes when the half's firing count is zero and adds
       otherwise. The swap comes at the last firing's gate end or at its
       abandonment, and the header carries the number of firings summed.
     - ``fmc_top_tb marker``, ``fmc_group_tb abandon``
   * - R4
     - The host drives ``frame_ready`` 1, 1, 0, 1. With ready registered at
       the pin, the block acts on the previous cycle's value, so word 3 is
       lost or sent twice.
     - Serious
     - ``frame_ready`` drives the output slice's load enable directly within
       its 4.2 ns, and the slice's own upstream ready is registered.
     - ``fmc_top_tb ready``
   * - R5
     - All four partitions offer a word in the same cycle. The merger takes
       one and drops ready to the others, which see it an edge late and
       load their next word, so three words are lost.
     - Serious
     - The stream runs on credits. Each partition starts with 4, and each
       merger input buffer holds 4 words, which covers the round trip. A
       region without room returns no credits.
     - ``fmc_top_tb contend``, ``fmc_group_tb credits``
   * - R6
     - Every channel kept at 8 bits a sample. The four last frames complete
       together near cycle 4,135 and leave one after another, so the last
       word leaves near 4,277, past the 4,200-cycle drain budget.
     - Moderate
     - The drain budget is compression time plus the last four frames in
       series, about 4,550 cycles at the largest frame. The limit stays the
       5,000-cycle pulse period.
     - ``fmc_top_tb workload``, ``fmc_group_tb workload`` (``FIGURE
       drain_cycles``, held to 5,000 by the locked limits)
   * - R7
     - An early fire cuts a released firing short after some words were
       written. The half is left with old sums in some words and new ones in
       others, or with sums of unequal firing counts.
     - Serious
     - A firing counts only when its gate completes. An abandonment after
       the first SRAM write sets the half's firing count to zero, so the next
       firing overwrites. A half that closes at zero is freed without
       compression and flagged (``sts_empty``, ``STATUS.empty``).
     - ``fmc_group_tb abandon``, ``fmc_top_tb cutshort``
   * - R8
     - A core reset during firing 2 of a four-firing transmit 5. The
       sequencer counts again from the next fire, so firings 2 and 3 of
       transmit 5 and firings 0 and 1 of transmit 6 are summed as one.
     - Serious
     - A fire whose ``fire_tx`` differs from the open transmit's index is a
       first fire. It closes the open transmit with its actual firing count
       and sets ``STATUS.early_close``.
     - ``fmc_top_tb txchange``
   * - R9
     - A lane reset while a gate is open clears the buffer under the gate
       reader. The trace shifts by the lost words, and after a last firing
       the half is never swapped.
     - Serious
     - A lane reset between arming and gate end abandons the firing through
       the normal path, with the swap after a last firing, and sets
       ``STATUS.lane_reset``.
     - ``fmc_group_tb resets``, ``fmc_top_tb resets``
   * - R10
     - The lane reset's assertion clears core-side flops asynchronously, in
       any cycle of a read, so the read pointer and the gate reader can be
       left inconsistent.
     - Serious
     - The assertion is synchronized into ``core_clk``. The core side stops
       reading and clears its read pointer, and the lane side clears its
       write pointer only after the stop flag comes back. The handshake is
       part of the 16-cycle minimum reset.
     - ``fmc_group_tb resets``, ``fmc_top_tb resets``, and the sign-off
       crossing check
   * - R11
     - The host changes the gate or the LMS step between transmits and cannot
       tell which settings a frame used, so it cannot decode the frame with
       the right step.
     - Serious
     - A write to ``SETTINGS_TAG`` commits the staged gate start, gate length
       and step together with the tag, and the header carries the tag.
     - ``fmc_top_tb registers``

Other changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The header had no transmit index or sequence number, so a dropped
       transmit could not be seen.
     - Minor
     - The header carries both.
     - ``fmc_top_tb settings`` (sequence gap after an overrun)
   * - A2
     - Transmit 12 keeps no channel of groups 0 to 2. If those groups did not
       arm, they would never align and every firing would time out.
     - Moderate
     - Every group arms and aligns on every fire, kept or not.
     - ``fmc_top_tb settings`` (transmit 0, then 12)
   * - A3
     - The FIFO could read a frame's header word in the cycle that wrote it.
     - Moderate
     - A frame is marked complete only in the cycle after its header write.
     - ``fmc_top_tb contend``, ``fmc_top_tb ready``
   * - A4
     - Shifting passes data through the reset synchronizers' flops, whose
       outputs would then clear flops in the chains.
     - Moderate
     - ``test_mode`` holds every reset synchronizer's output inactive.
     - The project's scan shift simulation through every chain
   * - A5
     - The top's grid did not reach the FIFO SRAMs' Metal4 supply pins.
     - Moderate
     - A Metal5 macro grid runs over them.
     - Sign-off grid and IR checks of ``fmc_top``
   * - A6
     - The first-cut partition outline gave 48% utilization, not 52%.
     - Minor
     - The outline is derived for 52% (see the specification, Floorplan),
       with a core of 1,009.44 x 1,723.68 um.
     - The project's floorplan check in CI
   * - A7
     - The SRAM figures were below the Liberty maxima.
     - Moderate
     - The plan uses 7.71 ns read at the slow corner and 1.2 ns input hold,
       and taps the SRAM clock pins early (see the specification, SRAM clock
       pins).
     - Sign-off setup and hold at both corners on the extracted layout
   * - A8
     - The lane buffer's clock gates add about 0.9 ns to their branches
       against the 0.5 ns lane skew limit.
     - Moderate
     - The gates take their clock right after the clock mux, and the first
       clock-tree run measures the tree (see the specification, Lane clocks).
     - The project's insertion and skew script on the first clock-tree run
   * - A9
     - Release to the first accumulator write came to 6 to 9 cycles,
       depending on which stages were counted, against the 8-cycle limit.
     - Moderate
     - The specification counts the stages one by one (Release to first
       write), seven of them and one spare.
     - Closed. A monitor bound into the block bench (tests/release) checks
       on every firing of the workload run that ``ctl_release`` reaches the
       four partitions in the same cycle and that every accumulator SRAM's
       first write follows it within 8 cycles, counting the release cycle as
       the first. The worst is 7 cycles at RTL and on the routed top's
       netlist (``FIGURE release_to_write_cycles 7``).
   * - A10
     - A fire during an open gate, or a gate running past the next fire, had
       no defined outcome.
     - Moderate
     - The fire abandons the open firing, and a gate must end inside its
       pulse period.
     - ``fmc_group_tb abandon``, ``fmc_top_tb cutshort``
   * - A11
     - The plan did not state what code rate the output link carries.
     - Minor
     - The budgets state it (full compressor rate up to about 15 bits a
       sample, one pulse period up to about 18).
     - Closed. The block bench's ``contend`` run codes full-scale
       uncorrelated samples at 16.6 bits a sample. A transmit of 4,416
       output words drains in 4,748 cycles, inside the 5,000-cycle period,
       and a transmit whose first fire finds no free half is dropped with
       ``STATUS.overrun``, ``DROP_COUNT`` 1 and a sequence gap.

Open
----

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Suspected case
     - Severity
     - Status
     - Settled by
   * - O1
     - In shift mode both trees carry ``scan_clk`` with different insertion,
       so hold repair could put delay on the Gray pointer bits and use up
       the 2.0 ns spread.
     - Shown
     - Closed. Shift mode missed hold by 0.885 ns into the synchronizers'
       first stages (second sign-off run). No hold buffer was added there:
       the shift constraints drop hold into those D pins, because every flop
       is a scan flop that stores its chain input in shift mode.
     - The scan shift simulation's enable probes, and the Gray-bus report on
       the routed partition (spread at most 0.053 ns, arrival at most
       0.481 ns, slow)
   * - O2
     - Core insertion may come to 4 to 4.5 ns, close to the 5.1 ns cap.
     - Not shown
     - Closed. On the flat routed layout ``core_clk`` reaches every flop and
       SRAM clock pin within 4.028 ns of the block pin, with 0.533 ns of skew
       across the block (slow corner, 1.711 ns and 0.234 ns fast).
     - ``make clock-tree`` on the sign-off outputs of both levels

Release 1.1: the keep-all setting
---------------------------------

The keep-all change was reviewed from the changed specification and
interface guide, by a reader who had no part in it. No fault gives wrong or
lost data. The commit rule against a first fire, open and dropped transmits,
early close, reset, the busy register port, the header's tag and channel
fields, the half swap at full scale and the FIFO regions were worked through
without a fault: a keep-all transmit loads the groups, the FIFO and the link
exactly as transmit 0 does, which release 1.0 already allows back to back.
A full matrix of keep-all transmits loads the link 1.9 times as much as a
filtered one.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - ``ID`` reads 0x464D4301 in both releases. A driver that writes
       ``FILTER`` = 1 to find out whether the block has it, and then starts
       the block with the start sequence of the integration notes, which
       never writes ``FILTER``, commits the staged 1 with its first
       ``SETTINGS_TAG`` write: transmit 9 then sends 16 traces instead of 7.
     - Minor
     - The integration notes make ``FILTER`` part of the start sequence and
       tell a probe to write it back before the next commit. A release
       number of its own in ``ID`` is not made, because it changes a second
       register of the released block; it stays open.
     - The ``registers`` run reads ``FILTER`` back and commits it
   * - K2
     - The register table listed only gate start, blocks and step as
       committed by ``SETTINGS_TAG``, so a reader of the table alone found
       no commit for ``FILTER``.
     - Minor
     - Row 0x05 names all four staged settings.
     - Document only
   * - K3
     - The reciprocity filter section opened with "channel c of transmit t
       is kept only when c >= t", which is false for a transmit that took
       ``keep_all``.
     - Minor
     - The rule is stated for ``keep_all`` clear.
     - ``fmc_top_tb txchange`` (full matrix)
   * - K4
     - The integration notes gave 1,661 flops for the top's chain 12, which
       has 1,663 in release 1.1, so a test program shifts it two bits short.
     - Minor
     - The notes give the chain lengths of each release.
     - ``make eco1-scan-sim``

The drain figure of a keep-all workload (``drain_cycles_keep_all``) repeats
the transmit 0 case by construction. It shows that the new masks reach
groups 0 to 2, and adds no budget coverage beyond ``drain_cycles``.
