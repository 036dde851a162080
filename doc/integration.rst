FMC block integration notes
===========================

``fmc_top`` is a hard block for the flaw-detector SoC in IHP SG13G2. It takes
four deserializer lanes on its south edge, averages and compresses the 16
receive channels, and sends framed 64-bit words to the host bridge on its north
edge. The pulse sequencer and the register master connect on the west edge.
Inside, four copies of the partition ``fmc_group`` sit in a row along the south
edge, and a strip along the north edge holds the merger, the frame FIFO and the
control. The outline and the pin positions are derived in the specification
(Floorplan), and the LEF is binding.

The block runs ``core_clk`` at 100 MHz. It is timed at the slow corner (1.08 V,
125 C) with 5% on-chip variation, and for hold at the fast corner as well.

Hand-off views
--------------

The views below are built by ``make handoff`` from the sign-off databases of
both levels. They were made from release 1.2.2's run clean-9, which signs
off the partition and the base block; the keep-all block's run is open on
its ECO's own goals. The table of targets and results says what is met.

================  ==================  ========================================
View              Levels              Contents
================  ==================  ========================================
GDS               fmc_top, fmc_group  final layout, the block with its
                                      partitions
LEF               fmc_top, fmc_group  outline, pins and obstructions
Liberty           fmc_top, fmc_group  one file for each corner, slow and fast
netlist           fmc_top, fmc_group  Verilog after scan insertion
SPEF              fmc_top, fmc_group  slow corner with maximum RC, fast
                                      corner with minimum RC
SDC               fmc_top, fmc_group  ``func`` and ``shift`` modes
Gray-bus report   fmc_group           the 8 pointer buses at both corners
timing summary    fmc_top, fmc_group  slack for each mode and corner, clock
                                      insertion and skew
================  ==================  ========================================

The fast corner takes the standard cells at 1.32 V and -40 C and the SRAMs at
1.32 V and -55 C, the nearest view that the PDK provides for them.

Release 1.2.2 has two block configurations: the base block, with release
1.0's function, and the keep-all block, with release 1.1's. The keep-all
block has views of its own beside these, and the partition's views serve
both (see Release 1.1).

Pins
----

==========  ===============================================================
Edge        Ports
==========  ===============================================================
south       for lane k, under ``u_group<k>``: ``lane_clk<k>``,
            ``lane_rst_n<k>``, ``lane_word<k>[47:0]``, ``lane_mark<k>``,
            ``lane_valid<k>``, ``scan_in[3k+2:3k]``, ``scan_out[3k+2:3k]``
west        ``fire_strobe``, ``fire_tx``, ``fire_avg``, ``reg_*``,
            ``core_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``,
            ``scan_in[13:12]``, ``scan_out[13:12]``
north       ``core_clk`` at the centre, and ``frame_data``, ``frame_valid``,
            ``frame_last``, ``frame_ready`` beside it
==========  ===============================================================

The block uses every layer from Metal1 to TopMetal2, so no SoC wiring can run
over it.

Clocks
------

=================  ===================  ======================================
Clock              Pin                  Source
=================  ===================  ======================================
``core_clk``       north edge, centre   SoC clock, 100 MHz, asynchronous to
                                        every lane clock
``lane_clk<k>``    south edge, lane k   deserializer of lane k, 50 MHz
                                        +/- 200 ppm, asynchronous to
                                        ``core_clk`` and to the other lanes
``scan_clk``       west edge            tester, 20 MHz, shift mode only
=================  ===================  ======================================

Inside the block, ``core_clk`` reaches every flop and SRAM clock pin within
5.1 ns and within 0.7 ns of one another, and each lane clock reaches its sinks
within 2.7 ns of the partition pin with 0.5 ns of skew. The derivations are in
the specification (Clocking and timing budgets). The block is constrained with
0.3 ns of setup uncertainty on ``core_clk``, 0.6 ns on the lane clocks and
0.05 ns of hold uncertainty.

On the base block of release 1.2.2 (run clean-9) the flat insertion of
``core_clk`` is 3.868 ns at the slow corner and 1.626 ns at the fast corner,
with 0.518 ns and 0.212 ns of skew (``doc/timing_summary.rst``).

The core port budgets count from the mean arrival of ``core_clk`` at the
block's port registers, which the timing summary gives. Clock the registers at
the other end of the fire, register and frame paths at that arrival. The lane
budgets count from ``lane_clk<k>`` at the block pin, as the deserializer
launches the data.

Resets
------

Both resets are active low and asserted asynchronously. You can release them at
any time, because every domain synchronizes the release inside the block.

=================  ===========================  ===========================
Reset              Minimum length               Effect
=================  ===========================  ===========================
``core_rst_n``     16 ``core_clk`` cycles,      clears the top and every
                   with every ``lane_clk``      partition's core side, and
                   running                      loses any open transmit
``lane_rst_n<k>``  16 ``lane_clk<k>`` cycles,   clears lane k's registers
                   with ``core_clk`` running    and buffer, and abandons an
                                                open firing
=================  ===========================  ===========================

The resets can be asserted alone or together. No port accepts a transfer while
the logic behind it is in reset. Lane words, fires and register requests are
ignored then, and a register request that gets no ``reg_ack`` two cycles later
was ignored and can be sent again. After ``core_rst_n``, read ``ID`` until it
is acknowledged before you write the settings. After a lane reset, lane k drops
words until its buffer has restarted, a few cycles of each clock after the
release, so release it well before the next fire. In shift mode ``test_mode``
holds every internal reset inactive.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 46 8 14 14 18

   * - Ports
     - Dir
     - Max delay
     - Min delay
     - Inside
   * - ``lane_word<k>``, ``lane_mark<k>``, ``lane_valid<k>``
     - in
     - 9.0 ns
     - 1.0 ns
     - 10.4 ns
   * - ``fire_strobe``, ``fire_tx``, ``fire_avg``
     - in
     - 4.0 ns
     - 0
     - 5.7 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 5.0 ns
     - 0
     - 4.7 ns
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 5.0 ns
     - 0
     - 4.7 ns
   * - ``frame_data``, ``frame_valid``, ``frame_last``
     - out
     - 5.5 ns
     - 0
     - 4.2 ns
   * - ``frame_ready``
     - in
     - 5.5 ns
     - 0
     - 4.2 ns

The delays are outside the block. The inside figure is the period less the
maximum delay and the setup uncertainty, and for ``frame_ready`` it runs to the
output slice's load enable. Every input except ``frame_ready`` goes straight
into a flop, and every output comes straight from one. The block is timed with
an ``sg13g2_buf_2`` driving each input and 20 fF on each output. Drive the
inputs at least as strongly and keep the output loads below 20 fF, or take the
difference out of your side of the budget.

Frame link
----------

The north-edge link moves a word in every cycle in which ``frame_valid`` and
``frame_ready`` are both high. ``frame_ready`` drives the load enable of the
block's output slice directly, so the host bridge can accept a word in every
cycle and withdraw ready in any cycle. A frame is a header, its payload and a
CRC-32 trailer marked by ``frame_last``, in the formats of the specification
(Header and trailer). Frames from the four partitions leave in order of
completion, so channels interleave. Each header gives the transmit index,
sequence number, channel and segment, and a gap in the sequence numbers marks a
dropped transmit.

If the route to the host bridge needs registers, use full valid and ready
slices that can hold a word while ready is low. A ready that is only delayed by
a flop loses or repeats words (see the design review, R4).

The block sends at most one word a cycle. With a full gate and every channel
kept, a transmit drains in about 4,550 cycles at typical code rates, and in
4,748 cycles with full-scale uncorrelated samples, the highest code rate (see
the specification, Budgets). While ``frame_ready`` is low the compressors stall. If no half is
free when the next transmit's first fire comes, that whole transmit is dropped,
with ``STATUS.overrun``, an increment of ``DROP_COUNT`` and a gap in the
sequence numbers.

Register port
-------------

A request is a one-cycle ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata``, and ``reg_ack`` with ``reg_rdata`` follows exactly two cycles
later. Send one request at a time, because one that arrives while another is
outstanding is ignored. The register map is in the interface guide (Register
port).

To start the block, write ``GATE_START``, ``GATE_BLOCKS``, ``LMS_STEP`` and,
from release 1.1, ``FILTER``, write ``SETTINGS_TAG`` to commit them, and then
set ``CONTROL.enable``. You can
change the settings the same way at any time. A transmit uses the settings
committed at its first fire, and its headers carry their tag.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS`` at 1.2 V. The SRAM
supplies are joined to them inside. The supply pins are the TopMetal2 straps of
the block's grid. TopMetal2 is the top layer, so your grid joins them in
TopMetal2, at the pitch and offsets that the LEF gives.

The block's own static IR drop stays within 3% per rail, measured from its
supply pins (1.5% in the top and 1.5% in the partitions, see the specification,
Static IR drop). The drop in the SoC grid up to those pins is outside that
budget and adds to it.

Scan and test
-------------

===============  ================  ===============================
Pin              Functional        Scan shift
===============  ================  ===============================
``test_mode``    0, static         1
``scan_en``      0                 1
``scan_clk``     0, held low       20 MHz
``scan_in``      0                 chain inputs
===============  ================  ===============================

The 14 chains are listed in the specification (Scan). Their lengths in the
routed netlists are below, and every chain shifts one bit per ``scan_clk``
cycle with ``scan_en`` high.

==========================  =========================  ==============
Chain                       Pins                       Length (flops)
==========================  =========================  ==============
partition k, core tree      ``scan_in[3k]``,           1,314
                            ``scan_out[3k]``
partition k, core tree      ``scan_in[3k+1]``,         1,309
                            ``scan_out[3k+1]``
partition k, lane tree      ``scan_in[3k+2]``,         877
                            ``scan_out[3k+2]``
top                         ``scan_in[12]``,           1,661
                            ``scan_out[12]``
top                         ``scan_in[13]``,           1,661
                            ``scan_out[13]``
==========================  =========================  ==============

Only the functional and shift modes are timed. Capture, with ``scan_en`` low
and every tree on ``scan_clk``, is not a mode of the specification and is not
signed off. In capture the lane tree and the core tree of each partition run
on the same ``scan_clk`` edge with latencies about 1.1 ns apart, so the lane
buffer's crossings become paths inside one clock that no constraint bounds
and that miss hold. Your pattern generator must therefore mask the captured
value (treat it as unknown) of these flops in every partition:

* the first stages of the lane buffer's four synchronizers
  (``u_lane_buffer.u_write_sync.stage1``, ``u_running_sync.stage1``,
  ``u_read_sync.stage1`` and ``u_stop_sync.stage1``, every bit), and
* every core-side flop whose input cone holds the lane buffer's storage
  (``u_lane_buffer.g_entry*.entry_data``) through its read multiplexer
  (``head_word``, ``head_mark`` and ``head_gap``), which covers the gate
  reader's state and counters, the status flags that it sets and the
  accumulators' input registers. The pattern generator finds them by tracing
  the cone.

Shift itself is safe, because with ``scan_en`` high every flop stores its
chain input and never its functional input.

Release 1.1
-----------

Release 1.1 adds the keep-all register setting. The keep-all block is made
as an ECO on the routed base block, so the outline, the pins, the placement
of the partitions and the clock tree are the base block's, and only logic of
the top level around the register file and the transmit sequencer differs.
The partition ``fmc_group`` is the base block's, with its views and sign-off
run.

=======  ==========  ======  ==========================================
Address  Name        Access  Contents
=======  ==========  ======  ==========================================
0x0C     ``FILTER``  RW      bit 0 ``keep_all``, staged; reset 0
=======  ==========  ======  ==========================================

``FILTER`` is a staged register like ``GATE_START``, ``GATE_BLOCKS`` and
``LMS_STEP``, and the ``SETTINGS_TAG`` write commits all four together. A
transmit whose first fire finds ``keep_all`` committed keeps all 16 receive
channels, so a full matrix gives 256 traces instead of 136. With
``keep_all`` clear, and after a core reset, the reciprocity filter works as in
the base block. The interface guide (Register port) gives the rule for a commit
that arrives close to a first fire.

With ``keep_all`` set, every transmit keeps as many traces as transmit 0
keeps without it. The drain of one transmit is therefore no longer than in
the base block, and the pulse period and frame link figures above still hold.
The host bridge receives about 1.9 times as much data for a full matrix.
The base block reads ``FILTER`` as 0 and ignores writes to it, and both
configurations read the same ``ID``, so software can tell them apart by writing
``keep_all`` and reading it back. Write ``FILTER`` with the value you want
before the next ``SETTINGS_TAG`` write, because that write commits whatever
the probe left staged.

``make handoff`` writes the views of the keep-all block in a folder of their
own, ``fmc_top_eco1``, beside those of the partition and of the base block.
The files keep the module's name ``fmc_top``, so they replace the base
block's views one for one. The hand-off check requires the abstract to be
identical to the base block's, so your floorplan and the
SoC routing around the block need no change. The GDS, the netlists, the
Liberty views, the parasitics and the constraints are new, and you must take
them together. The manifest names the patch with its sha256, and the sign-off
run that every view comes from.

The ECO kept the clock tree and added two flops to ``core_clk``. On the
keep-all block of release 1.2.2 (run clean-9, sign-off run fmc_top_eco1) the
flat clock trees are:

==================  ======  ======  =============  =========  ==============
Tree                Corner  Sinks   Insertion      Skew       Base block
==================  ======  ======  =============  =========  ==============
``core_clk``        slow    13,852  3.864 ns       0.537 ns   3.868 ns,
                                                              0.518 ns
``core_clk``        fast    13,852  1.620 ns       0.205 ns   1.626 ns,
                                                              0.212 ns
``lane_clk<k>``     slow    877     1.222 to       0.439 ns   the same
                                    1.227 ns
``lane_clk<k>``     fast    877     0.518 to       0.178 ns   the same
                                    0.519 ns
==================  ======  ======  =============  =========  ==============

The limits are those above (5.1 ns and 0.7 ns for ``core_clk``, 2.7 ns and
0.5 ns for each lane clock). The mean arrival of ``core_clk`` at the block's
port registers, from which the core port budgets count, is 3.668 ns at the
slow corner, 2.275 ns at the typical corner and 1.500 ns at the fast corner,
against 3.667 ns, 2.275 ns and 1.501 ns in the base block. Clock the
registers at the other end of the fire, register and frame paths at these
arrivals when you take the views of the keep-all block. The timing summary
(Clock insertion and skew) gives every figure with the run that it comes
from.

The two new flops are on the top's chain ``scan_in[13]`` to
``scan_out[13]``, which is 1,663 flops long in the keep-all block. The other chains
keep the lengths above. In release 1.2 they were on chain 12.

What the SoC must guarantee
---------------------------

* The clocks run within the frequencies above, and each deserializer launches
  its lane data within the lane budget of its own ``lane_clk<k>``.
* Each reset is held for its minimum length, with the other clocks running.
* Fire strobes are at least 17 core cycles apart. A strobe 1 to 16 cycles
  after the last one taken is ignored and sets ``STATUS.fire_close``, and
  strobes while ``CONTROL.enable`` is clear are ignored entirely. ``fire_tx`` and ``fire_avg`` are valid with
  the strobe and keep their values for every firing of a transmit.
* The pulse period is at least 5,000 core cycles (20 kHz), the period that the
  block is specified for with every channel kept and a full gate. A period
  shorter than a transmit's drain drops transmits.
* The gate ends inside its pulse period, so the gate start plus its length
  stays below the lane words between fires (2,500 at 20 kHz).
* Every lane marks the first word of each A-scan, and the marker reaches the
  lane pins after ``fire_strobe``. The fire takes several core cycles to arm
  the partitions (pin register, transmit sequencer and partition input
  register), and a marker that reaches the core side before then is discarded.
* The four lanes' markers for one firing arrive within 8 lane words (160 ns) of
  one another. A larger skew can abandon the firing, with ``STATUS.loss`` or
  ``STATUS.deskew_timeout``.
* The host bridge takes frames fast enough that a transmit drains within its
  pulse period.
* Register requests come one at a time, and settings change only through the
  ``SETTINGS_TAG`` commit.
* ``test_mode``, ``scan_en`` and ``scan_clk`` are held at 0 in functional use.
  The functional constraints hold ``scan_clk`` low.

Open items and known limitations
--------------------------------

* Release 1.2.2's runs give SIGNOFF PASS at the partition and the base
  block, and every project check passes on them. The keep-all block passes
  every check of the command but its ECO's own goals (81 cells added against
  68, 317 nets rerouted against 238), which stand open in the project's
  list, so it is not signed off (run clean-9).
* The project's strict antenna reading of the GDS (the kit's rule with a
  driver or diode counted only from the metal that joins it) passes on the
  partition and on both blocks.
* Release 1.2.2's block layouts, and so the block views, are new: both
  blocks were laid out again with an antenna diode beside every partition
  input at the top. The partition's layout and views are release 1.2.1's.
* Capture mode of scan is not constrained by any mode, so the masks above
  are needed.
* The electromigration limits at 125 C are derived from the kit's 105 C
  figures, which is an assumption (see the README).
