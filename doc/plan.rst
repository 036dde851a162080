FMC capture and compression block
=================================

The block captures 16 ultrasonic receive channels for full-matrix capture in
an IHP SG13G2 flaw-detector SoC. It averages the firings of each transmit
element in SRAM, compresses every kept trace without loss and sends the result
to the host bridge as framed 64-bit words. The core clock is 100 MHz.

The block is built as one top level, ``fmc_top``, and one hardened partition,
``fmc_group``, which is placed four times (``u_group0`` to ``u_group3``).
Group k serves lane k and receive channels 4k to 4k+3. This document is the
specification. The ports, handshakes and registers are in the interface
guide, and the design review findings are in the design review table.

Names
-----

===================  ====================================================
Item                 Names
===================  ====================================================
levels               ``fmc_top`` (block), ``fmc_group`` (partition)
clocks, top          ``core_clk`` (10 ns), ``lane_clk0`` to ``lane_clk3``
                     (20 ns), ``scan_clk`` (50 ns)
clocks, partition    ``core_clk``, ``lane_clk``, ``scan_clk``
modes                ``func``, ``shift`` (``test_mode`` = 1, ``scan_en`` = 1,
                     only ``scan_clk`` is defined)
resets               ``core_rst_n``, ``lane_rst_n0`` to ``lane_rst_n3``
                     (partition ``lane_rst_n``), active low
bench figure         ``drain_cycles``
===================  ====================================================

Data flow
---------

A deserializer lane delivers one 48-bit word per ``lane_clk`` cycle at
50 MHz. Bits 12j+11 to 12j hold the 12-bit two's-complement sample of channel
4k+j, so a lane word carries one sample of each of the group's four channels.
``lane_mark`` flags the first word of an A-scan, whose sample index is 0.
``lane_valid`` qualifies the word and the marker.

Each firing goes through these steps in every group:

1. The lane word is registered at the pins and written into the lane buffer,
   an asynchronous FIFO into ``core_clk``.
2. The top's fire (``ctl_fire``) arms the gate reader. Words ahead of the
   marker are discarded, and the marker word is held at the head of the
   buffer (``sts_aligned``).
3. When all four groups are aligned, the top pulses ``ctl_release`` to all of
   them in one cycle. The gate reader then counts words from the marker
   (index 0), and passes the samples with start <= index < start + length to
   the accumulators.
4. Each accumulator adds its channel's samples into one half of its SRAM by
   read-modify-write.
5. After the transmit's last firing, the half is swapped to the compressor,
   which predicts, Rice-codes and packs each kept trace into frames.
6. The top merges the four frame streams into the frame FIFO, adds a header
   and a CRC-32 trailer, and sends complete frames on the north port.

Gate settings
-------------

============================  =================================================
Setting                       Meaning
============================  =================================================
gate start                    first sample index kept, 0 to 4095
gate length                   ``gate_blocks`` x 32 samples, 1 to 32 blocks
LMS step                      weight step mu, 0 to 255 (weight LSBs)
settings tag                  8-bit label chosen by the host
============================  =================================================

The gate must end inside the pulse period, so start + length must stay below
the number of lane words between fires (2,500 at 20 kHz). The gate length is
a whole number of 32-sample blocks, so a trace never ends in a partial Rice
block.

Lane buffer
-----------

The lane buffer holds 16 entries of 50 bits: the 48-bit word, the marker and
a gap bit. It is written on ``lane_clk`` and read on ``core_clk``. The write
and read pointers are 5-bit Gray counts, each passed to the other side through
a two-flop synchronizer. The storage flops are clock-gated per entry.

A valid word is written when the buffer is not full (as seen on the lane
side). A valid word that meets a full buffer is dropped, and the next word
that is written carries the gap bit. The core side learns of every lost word
in order, from the gap bit of the word that follows it:

* A gap read while a firing is held or released abandons the firing (loss).
* A gap read at any other time raises ``sts_overflow`` for the lane.

While a firing is held, a core-side fill of 14 words or more (the high-water
mark) also abandons the firing as a loss, before a word can be dropped.

Deskew range
~~~~~~~~~~~~

The early lanes store their words while the late lane's marker is awaited.
The loop from the late lane's marker write to the first entry that an early
lane can reuse is counted below in core cycles (one lane word is two core
cycles).

===================================================  ======
Step                                                 Cycles
===================================================  ======
write pointer through the core synchronizer          2 to 3
head is the marker, ``sts_aligned`` set              1
top release flop (AND of the four ``sts_aligned``)   1
partition input flop ``ctl_release``                 1
first read pops the marker                           1
read pointer through the lane synchronizer           4 to 6
===================================================  ======

The loop is 10 to 13 core cycles, at most 7 lane words. An early lane holds
its marker, the skew and the loop's words, so 16 entries absorb 8 words
(160 ns) of lane-to-lane skew without loss. A skew of 9 words or more can
drop a word, which the gap bit turns into an abandoned firing. The deskew
timeout (register ``DESKEW_TIMEOUT``) counts core cycles from the first
``sts_aligned`` of a firing, and its reset value of 16 cycles matches the
8-word range.

Gate reader
-----------

The gate reader is in one of four states.

==========  ===========================================================
State       Behaviour
==========  ===========================================================
idle        words are read and discarded
armed       entered on ``ctl_fire``; words ahead of the marker are
            discarded
held        the marker word is at the head and ``sts_aligned`` is high
released    entered on ``ctl_release``; words are read as they arrive and
            counted from the marker (index 0)
==========  ===========================================================

A group arms and aligns on every fire, even when none of its channels is
kept. The gate ends after the word with index start + length - 1 has been
handed to the accumulators. The firing then counts as complete, and the reader
returns to idle.

A firing is abandoned, and the reader returns to idle, when:

* a new ``ctl_fire`` arrives while it is armed, held or released;
* ``ctl_abandon`` arrives while it is armed, held or released;
* a loss is seen (gap bit or high-water mark), which also raises
  ``sts_abandon`` and ``sts_loss``;
* the lane buffer is reset, which also raises ``sts_abandon`` and
  ``sts_lane_reset``.

``ctl_release`` in any state other than held is ignored.

Accumulators and SRAMs
----------------------

Each channel has one ``RM_IHPSG13_2P_1024x32_c2_bm_bist``. Words 0 to 511
are half 0 (ping), 512 to 1023 half 1 (pong). Gate sample s (index - start)
of a trace is stored at word half x 512 + s / 2, in bits 15:0 for even s and
31:16 for odd s.

A firing writes the samples sign-extended to 16 bits when the half's firing
count is zero, and otherwise adds them with 16-bit saturation. A saturated sum
sets the trace's saturation flag. Port A reads on even core cycles for the
accumulators and on odd cycles for the compressor. The read data is registered
at the SRAM pins, the two 16-bit saturating adds follow, and port B writes the
sum two cycles after the read. Port B only writes. The two ports never
address the same half, so they never meet on one word.

Release to first write
~~~~~~~~~~~~~~~~~~~~~~

With gate start 0, the first SRAM write follows the top's release flop by at
most 8 core cycles, counted for the late lane:

==  ==========================================================
1   partition input flop ``ctl_release``
2   marker word (index 0) read from the lane buffer
3   word with index 1 read (already stored for the late lane)
4   wait for an even cycle (at most 1)
5   port A read of the word
6   read data registered at the SRAM pins
7   saturating adds, port B write presented
8   spare
==  ==========================================================

Halves and settings records
---------------------------

Each half is free, accumulating, full or compressing, and is owned by exactly
one side. Each half carries a settings record, taken from the control inputs
at the transmit's first fire: transmit index, sequence number, settings tag,
keep mask, gate start and blocks, LMS step. It also holds the number of
complete firings summed, one saturation flag per channel and an early-close
flag.

===========================  ==============================================
Event                        Half transitions
===========================  ==============================================
first fire of a transmit     the open accumulating half (if any) is closed;
                             a free half becomes accumulating and takes the
                             record
firing complete              firing count + 1
firing abandoned after its   firing count = 0, so the next firing writes
first SRAM write
last firing complete or      accumulating half is closed
abandoned
close with count > 0 and a   half becomes full; early-close flag set when
nonzero keep mask            the count is below the programmed firings
close with count 0           half becomes free without compression
                             (``sts_empty``)
close with keep mask 0       half becomes free without compression
compressor finishes a half   half becomes free
===========================  ==============================================

``sts_free`` is high while a half other than the accumulating one is free.
The top starts a transmit only when all four groups show ``sts_free``.

Compressor
----------

The compressor takes the full halves in the order they were closed, and the
kept channels of each in ascending order. It reads one sample per core cycle
(one SRAM word every two cycles on the odd slots of port A) and stalls as a
whole when the stream has no credit.

Predictor
~~~~~~~~~

For each trace the compressor runs a sign-sign LMS predictor of order P
(``ORDER``, 4) with update delay D (``UPDATE_DELAY``, 4). The state restarts
at every trace. With x[n] the 16-bit sums (n = 0 to L-1), x[m] = 0 for m < 0,
and integer weights w_i (i = 1 to P) of 16 bits with 12 fraction bits:

* start: w_1 = 4096 and w_i = 0 for i > 1;
* prediction: p[n] = floor(sum over i of w_i[n] * x[n-i] / 4096);
* residual: r[n] = x[n] - p[n], wrapped to 16 bits two's complement;
* update: w_i[n+1] = sat16(w_i[n] + mu * sgn(r[n-D]) * sgn(x[n-D-i])) for
  n >= D, else w_i[n+1] = w_i[n].

sgn(v) is +1, 0 or -1, and sat16 clamps to -32768 to 32767. The weights that
predict sample n depend only on residuals up to n-1-D, so the multiplies and
the sum can be pipelined over D cycles. D is part of the data format.

Rice coding
~~~~~~~~~~~

Each residual is zigzag-mapped to u = 2r for r >= 0 and u = -2r - 1 for
r < 0 (16 bits unsigned). The residuals are held in a 32-sample block buffer.
With S the sum of a block's 32 values of u, the block's parameter is
k = min(15, bitlength(S >> 5)), where bitlength(0) = 0.

A block is coded as k in 4 bits, then one code for each sample in order.
With q = u >> k:

* q < 8: q ones, a zero, then the k low bits of u, MSB first;
* q >= 8 (escape): eight ones, then u in 16 bits, MSB first.

No code exceeds 24 bits.

Frames
~~~~~~

A trace of B blocks is sent as ceil(B / 8) frames. Frame segment s carries
blocks 8s to 8s+7 (at most 256 samples, 6,176 bits, 97 words). The predictor
state runs on across segments. The payload bits are packed MSB first into
64-bit words: the first bit is bit 63 of the first word, and the last word is
padded with zeros. With the last payload word (``grp_last``) the group gives
the frame's channel, segment, payload bit length, firing count, flags and the
half's transmit index, sequence number and settings tag.

=====  ===============================================================
Flag   Meaning
=====  ===============================================================
0      last segment of the trace
1      a sum of this channel saturated
2      the transmit was closed with fewer firings than programmed
3      0
=====  ===============================================================

Credit stream
~~~~~~~~~~~~~

``grp_valid`` and ``grp_data`` leave a flop in the group and enter a flop in
the top. Each group starts with 4 credits after reset, spends one for every
word and gets one back for each cycle in which ``grp_ready`` is high. Each
merger input has a 4-word buffer, which covers the round trip (word flop, top
buffer, credit flop, group input flop).

Top
---

Transmit sequencer
~~~~~~~~~~~~~~~~~~

``fire_strobe`` is a one-cycle pulse with ``fire_tx`` and ``fire_avg``
(firings per transmit minus one). Fires are taken only while ``CONTROL.enable``
is set. A strobe within 16 cycles of the previous one is ignored and sets
``STATUS.fire_close``.

A fire is the first of a transmit when no transmit is open or when
``fire_tx`` differs from the open transmit's index. A first fire takes a new
sequence number (the count of transmits since reset, starting at 0). The
transmit starts only if all four groups show ``sts_free``. Otherwise it is
dropped: ``STATUS.overrun`` is set, the drop counter advances and no fire of
that transmit reaches the groups. A transmit closes after its fire_avg + 1
firings, or at a first fire with another index (``STATUS.early_close``).
With every fire the groups get ``ctl_first``, ``ctl_last`` and, for a first
fire, the settings and keep masks.

Reciprocity filter
~~~~~~~~~~~~~~~~~~

Receive channel c of transmit t is kept only when c >= t, so 136 of the 256
traces of a full matrix are kept. Group k gets keep bit j for channel 4k+j.

Deskew controller
~~~~~~~~~~~~~~~~~

After a fire, the controller waits until all four ``sts_aligned`` are high,
then sets its release flop for one cycle, which drives ``ctl_release`` of all
four groups. If not all groups are aligned within ``DESKEW_TIMEOUT`` cycles
of the first ``sts_aligned``, it pulses ``ctl_abandon`` and sets
``STATUS.deskew_timeout``. An ``sts_abandon`` from any group is passed on as
``ctl_abandon`` to all groups, except within 4 cycles after a fire, because
that fire has already ended the firing in every group.

Frame merger and FIFO
~~~~~~~~~~~~~~~~~~~~~

Two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` form a 512 x 64 FIFO (bits 31:0
and 63:32), split into four circular regions of 128 words, one for each group.
The merger takes words from the four input buffers round robin. It reserves
the header slot at each frame's first word, writes the payload after it, and
writes the header once ``grp_last`` has arrived. A frame is marked complete in
the cycle after its header write, and complete frames are read out in order of
completion. A word leaves an input buffer only when its region has room, and
a credit returns only when a word leaves, so a full region stops its group.

Header and trailer
~~~~~~~~~~~~~~~~~~

=======  ==============================================
Bits     Header field
=======  ==============================================
63:56    sync, 0xA5
55:52    transmit index
51:48    channel (0 to 15)
47:32    sequence number
31:24    settings tag
23:22    segment
21:17    firings summed (1 to 16)
16:13    flags
12:0     payload length in bits
=======  ==============================================

The trailer holds the CRC-32 in bits 31:0, and zeros above. The CRC is the
IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, preset and final
inversion) over the header and payload words, each taken as eight bytes,
most significant byte first. ``frame_last`` marks the trailer.

Frame output
~~~~~~~~~~~~

The output register slice moves a word in every cycle in which
``frame_valid`` and ``frame_ready`` are both high. ``frame_ready`` drives the
slice's load enable directly, which leaves it 10 - 5.5 - 0.3 = 4.2 ns, and
the slice's own upstream ready is registered.

Clocks, resets and test
-----------------------

``core_clk`` enters at the north edge centre. The top's tree feeds its own
flops, both FIFO SRAMs and the four groups' ``core_clk`` pins. Each group has
its own core and lane trees. In shift mode ``scan_clk`` replaces every clock
through a clock mux at each domain's root (two in each group, one in the top).

Every domain has a reset synchronizer with asynchronous assertion and
synchronous release. The top's synchronizer drives the groups' ``core_rst_n``,
so all levels leave reset in a fixed cycle relation. ``test_mode`` holds every
synchronizer's output inactive.

Resets
~~~~~~

=================  ============================================================
Reset              Effect
=================  ============================================================
``core_rst_n``     clears the top and every group's core side; every lane
                   buffer stops writing and clears its write pointer through
                   the handshake below; every open transmit is lost
``lane_rst_n<k>``  clears lane k's input registers; the core side of the
                   buffer sees the reset through a synchronizer, abandons an
                   armed, held or released firing (``sts_lane_reset``), stops
                   reading and clears its read pointer
=================  ============================================================

The lane reset never reaches core-side flops asynchronously. Its assertion is
synchronized into ``core_clk``. The core side then stops reads and clears its
read pointer, and raises a stop flag that goes back to the lane side through a
synchronizer. The lane side clears its write pointer only when it sees the
stop flag. Writes start again only after the lane reset has ended, the core
side has seen the end and has dropped the stop flag, and the lane side has
seen the flag drop. The core reset sets the same stop flag, so neither side of
a buffer runs while the other is in reset. No port accepts a transfer while
the logic behind it is in reset: lane words are dropped, fires and register
requests are ignored, and no credit or frame word is issued.

===============  ========================================================
Reset            Minimum length
===============  ========================================================
``core_rst_n``   16 ``core_clk`` cycles with every ``lane_clk`` running
``lane_rst_n``   16 ``lane_clk`` cycles with ``core_clk`` running
===============  ========================================================

Budgets
-------

=======================  =======================================================
Item                     Figure
=======================  =======================================================
compression time         4 x 1,024 samples at one a cycle and about 50 cycles
                         of pipeline, about 4,150 cycles
drain                    compression time and the last four frames in series
                         (4 x 99 words at most), at most about 4,550 cycles
output link              one 64-bit word a cycle
=======================  =======================================================

The bench measures ``FIGURE drain_cycles N``: the core cycles from the last
gate word of a transmit at the lane pins to its last output word, for a full
1,024-sample gate with every channel kept (transmit 0). The swap follows the
last gate word by a few cycles, so this count is slightly above the
specified one. The limit is the 5,000-cycle pulse period.
