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
mark) abandons the firing as a loss, without waiting for a lost word to reach
the head. The lane side learns of the freed entries only through its
synchronizer, 4 to 5 lane words later, so a streaming lane still drops a word
after such an abandon. That word lies outside any firing and raises
``sts_overflow``, and no sum is affected.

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

A fire that reaches a group whose lane buffer has not finished its reset
handshake is abandoned at once with ``sts_abandon`` and ``sts_lane_reset``.
The top passes this abandon on to every group, so ``STATUS.deskew_timeout``
stays clear.
``ctl_release`` in any state other than held is ignored. A firing that is
abandoned while held discards its marker word, so the next firing aligns on
the next marker and never on the previous A-scan.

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
address the same half, so they never meet on one word. Sixteen firings of 12-bit samples stay
inside 16 bits, so at the block's ports (at most 16 firings a transmit) a sum
never saturates. A partition driven with more firings saturates as stated.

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

The compressor's datapath runs on a gated clock (``u_compressor.u_clock_gate``,
output ``gated_clk``). It runs in the cycle that starts a half, while the
half is compressed and while the group's core reset is asserted. Between
halves it is stopped, so an idle compressor draws no clock power.

Predictor
~~~~~~~~~

For each trace the compressor runs a sign-sign LMS predictor of order P = 2
(``ORDER``) with update delay D (``UPDATE_DELAY``, 4). The state restarts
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
(firings per transmit minus one). A strobe while ``CONTROL.enable`` is clear is
ignored entirely. It sets no status bit and starts no guard. Every other strobe
is taken unless it comes 1 to 16 cycles after the last strobe taken, in which
case it is ignored and sets ``STATUS.fire_close``. A strobe taken starts this
guard also when its transmit is then dropped, and an ignored strobe does not
restart it.

A fire is the first of a transmit when no transmit is open or when
``fire_tx`` differs from the open transmit's index. A first fire takes a new
sequence number (the count of transmits since reset, starting at 0). The
transmit starts only if all four groups show ``sts_free``. Otherwise it is
dropped: ``STATUS.overrun`` is set, the drop counter advances and no fire of
that transmit reaches the groups. A transmit, dropped ones included, closes
after its fire_avg + 1 firings, or at a first fire with another index
(``STATUS.early_close``).
With every fire the groups get ``ctl_first``, ``ctl_last`` and, for a first
fire, the settings and keep masks. A transmit that is dropped at a change of
index leaves the open transmit's half accumulating. That half is closed by the
next first fire that reaches the groups, with the firings it has summed.

Reciprocity filter
~~~~~~~~~~~~~~~~~~

While the keep-all setting below is clear, receive channel c of transmit t
is kept only when c >= t, so 136 of the 256 traces of a full matrix are kept.
Group k gets keep bit j for channel 4k+j.

Release 1.1 adds the keep-all setting (``FILTER.keep_all`` in the interface
guide), for array calibration and reciprocity checks, which need the whole
matrix. It is a committed setting like the gate settings: staged by its own
register, committed with them by the ``SETTINGS_TAG`` write, and taken by a
transmit at its first fire, together with the tag that the frame headers
carry. A transmit whose first fire finds it set keeps all 16 receive
channels, so a full matrix gives 256 traces. Every transmit then keeps as
many traces as transmit 0 keeps without it, so the drain of one transmit,
the frame FIFO's load and the frame port's traffic stay those of transmit 0.
At reset the setting is clear and the filter works as in release 1.0.

=======================================  ==================================
Event                                    Keep mask used
=======================================  ==================================
commit sampled one edge or more before   the new setting
the first fire's strobe
commit sampled at the same edge as the   the old setting; the new one
first fire's strobe, or later            applies from the next first fire
commit while a transmit is open          the open transmit keeps its mask
                                         for all its firings; the next first
                                         fire takes the new one
core reset                               staged and committed setting clear;
                                         the filter works as in release 1.0
=======================================  ==================================

Deskew controller
~~~~~~~~~~~~~~~~~

After a fire, the controller waits until all four ``sts_aligned`` are high,
then sets its release flop for one cycle, which drives ``ctl_release`` of all
four groups. If not all groups are aligned within ``DESKEW_TIMEOUT`` cycles
of the first ``sts_aligned``, it pulses ``ctl_abandon`` and sets
``STATUS.deskew_timeout``. The last group may align up to ``DESKEW_TIMEOUT``
cycles after the first. An ``sts_abandon`` from any group is passed on as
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

================================  ============  ====================  =====================
Synchronizer                      Clock         Input                 Output
================================  ============  ====================  =====================
top ``u_core_reset_sync``         ``core_clk``  block ``core_rst_n``  ``core_reset_n``
group ``u_core_reset_sync``       ``core_clk``  group ``core_rst_n``  ``core_reset_n``
group ``u_lane_reset_sync``       ``lane_clk``  ``lane_rst_n``        ``lane_reset_n``
group ``u_core_reset_lane_sync``  ``lane_clk``  group ``core_rst_n``  ``core_reset_lane_n``
================================  ============  ====================  =====================

An output falls as soon as its input falls, whether its clock runs or not,
and rises at the second rising edge of its clock after the input rises.

Every SRAM enable of the block (``A_MEN``, ``A_REN``, ``B_MEN`` and ``B_WEN``
of the trace SRAMs and the FIFO SRAMs) comes from logic that the core reset
clears as it asserts. While ``core_rst_n`` is low, no SRAM port is therefore
enabled at a rising edge of its clock, and a reset never writes or reads a
stored trace or the FIFO.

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
a buffer runs while the other is in reset. The synchronizer that carries the
lane's state into ``core_clk`` has no reset, so that the core side leaves its
reset with the lane's real state and the stop flag drops after a core reset
only for a running lane. With a reset value of "running", both resets ending
together dropped the flag for two cycles, and the lane side could write a
word and then clear its pointer after the core side had read it. No port accepts a transfer while
the logic behind it is in reset: lane words are dropped, fires and register
requests are ignored, and no credit or frame word is issued.

A reset ends when its synchronizer releases, at the second rising edge of the
domain's clock after the reset input rises. A transfer presented before then
is ignored. The partition takes ``ctl_*`` inputs sampled from the third
``core_clk`` rising edge after its ``core_rst_n`` rises, and the lane buffer
takes lane words once the stop handshake has ended. The block takes
``fire_strobe`` and ``reg_req`` sampled from the third ``core_clk`` rising edge
after ``core_rst_n`` rises, and the top's synchronizer releases the groups
early enough that such a fire reaches them out of reset. Every status that a
group gives the top shows the state that the reset leaves from the reset on,
so ``sts_free`` is high, and such a fire finds every half free.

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

With ``FILTER.keep_all`` set, every transmit keeps 16 traces, as transmit 0
does without it, so the drain, the frame FIFO's load and the frame port's
traffic of any transmit are those of transmit 0. The bench measures
``FIGURE drain_cycles_keep_all N`` in the same way, on transmits 9 and 15
with the setting on, and holds it to the same limit.

At the highest code rate the output link, not the compressors, sets the
drain. Full-scale uncorrelated samples code at about 16.6 bits a sample, so
a transmit of 16 full traces gives about 4,400 output words, and the bench
measures ``FIGURE full_scale_drain_cycles`` at 4,748 cycles (run
``contend``), which is still inside the pulse period. A slower host bridge
or a longer gate pushes such a transmit past the period, and the next
transmit is then dropped and counted (``STATUS.overrun``, ``DROP_COUNT``).

Size
~~~~

The requirements estimate about 17,000 standard cells a partition and about
10,000 for the top's own logic, some 78,000 in all. The first synthesis with
a predictor order of 2 (``ORDER``) gave about 18,500 logic cells a partition
and about 17,200 for the top, some 91,000 in all, and these are the planned
sizes from then on. The partition is about 9% over its estimate, which no
predictor order in the accepted range removes. The top is 70% over its
estimate because of the merger's four input buffers, the completion queue and
the CRC over the 64-bit output word, none of which the estimate counted in
full. Nothing was cut or padded to meet either figure.

Sign-off holds each level's synthesized count to 1.5 times a ceiling set at
twice that level's own estimate (34,000 and 20,000 cells), because synthesis
settings alone move the count by about half. The ceiling is not the planned
size. The counts from synthesis to the routed database, by kind of cell, are
tabulated in the project's run records.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is sized from its standard-cell area at 52% utilization, where
utilization is the standard-cell area (no fill or decap) over the core area
less the SRAM footprints. Until the first synthesis gives the area, 355,000 um2
of placed cells is assumed, and the figures below are estimates. The core
height is set by the SRAM column, and the width follows from the area.

=====================  =================  ====================================
Quantity               Value              Derivation
=====================  =================  ====================================
standard-cell area     355,000 um2        planning estimate
free core area         682,692 um2        355,000 / 0.52
SRAM footprints        1,056,669 um2      4 x 685.49 x 385.37
core area needed       1,739,361 um2      sum of the two rows above
SRAM column height     1,721.48 um        4 x 385.37 + 2 x 80 + 20
core height            1,723.68 um        456 rows of 3.78 um
core width             1,009.44 um        1,739,361 / 1,723.68, rounded up to
                                          2,103 sites of 0.48 um
logic column width     323.95 um          1,009.44 - 685.49
utilization            51.96%             355,000 / (1,009.44 x 1,723.68
                                          - 1,056,669)
partition outline      1,019.04 x         core with a 4.8 um margin on each
                       1,733.28 um        side
=====================  =================  ====================================

The 4.8 um margin (ten sites) is the flow's core margin. The partition has no
power ring, and the margin only keeps the edge pins clear of the rows. When
synthesis gives the real area A, only the width changes. It becomes (A / 0.52 +
1,056,669) / 1,723.68 rounded up to a whole site. Each further 10,000 um2 of
cells widens the logic column by 11.2 um.

SRAM column
~~~~~~~~~~~

The four SRAMs form one column against the west edge of the core (x = 0 to
685.49 um). They are not rotated, because all their signal pins lie on one long
edge, and each pair turns that edge towards a shared pin band. The band holds
the pair's accumulators, with the read data registers next to the pins. Any
placement halo on a pin edge must leave most of the 80 um free, since the band
is where those cells go.

======  =========================  =========  ==============================
Item    Contents                   Height     y in the core (um)
======  =========================  =========  ==============================
SRAM0   mirrored (MX), pins up     385.37     0 to 385.37
band A  accumulators 0 and 1       80         385.37 to 465.37
SRAM1   R0, pins down              385.37     465.37 to 850.74
gap     no pins on either side     20         850.74 to 870.74
SRAM2   mirrored (MX), pins up     385.37     870.74 to 1,256.11
band B  accumulators 2 and 3       80         1,256.11 to 1,336.11
SRAM3   R0, pins down              385.37     1,336.11 to 1,721.48
spare   rounding to whole rows     2.20       1,721.48 to 1,723.68
======  =========================  =========  ==============================

Logic column
~~~~~~~~~~~~

The logic column is the east 323.95 um of the core over its full height. From
the south it holds the lane input registers, the lane buffer with its Gray
buses and the gate reader, then the predictor and Rice coder at mid height, and
the packer, framer and the port registers to the top at the north end. The
SRAMs block Metal1 to Metal4, and the signals that cross the partition run in
this column.

The pins stay within the column's span, because a pin over the SRAM column
could reach the logic only on Metal5, which carries the grid there. The south
edge has the 52 lane pins (``lane_clk``, ``lane_rst_n``, ``lane_word``,
``lane_mark``, ``lane_valid``). The north edge has about 200 pins (``ctl_*``,
``sts_*``, ``grp_*``, ``core_clk``, ``core_rst_n``, scan and test). At about
1 um a pin they take under 200 um of the 324 um.

Block outline
~~~~~~~~~~~~~

The four partitions are placed in a row along the south edge, all in the same
orientation, and the top strip runs along the north edge.

============================  ============  ==================================
Quantity                      Value         Derivation
============================  ============  ==================================
partition row                 4,076.16 um   4 x 1,019.04
channels between partitions   3 x 40 um     the most allowed, with no cells
                                            in them
west and east margins         2 x 40 um     as the south margin
die width                     4,276.16 um   4,076.16 + 120 + 80
die height                    2,223.28 um   40 + 1,733.28 + 450
aspect ratio                  1.92          4,276.16 / 2,223.28
============================  ============  ==================================

The partitions span y = 40 to 1,773.28 um. Lane k's block pins lie directly
below the logic column of ``u_group<k>``.

==========  ======================  =======================
Instance    Outline x (um)          Logic column x (um)
==========  ======================  =======================
u_group0    40.00 to 1,059.04       730.29 to 1,054.24
u_group1    1,099.04 to 2,118.08    1,789.33 to 2,113.28
u_group2    2,158.08 to 3,177.12    2,848.37 to 3,172.32
u_group3    3,217.12 to 4,236.16    3,907.41 to 4,231.36
==========  ======================  =======================

Top strip
~~~~~~~~~

The strip is the 450 um between the partition row and the north edge. Its
height is set by the FIFO SRAMs (219.77 um) and the band under their pins, not
by the top's logic. The band carries every partition's frame bus towards the
merger, about 200 nets from each partition, and at a 330 um strip global
routing overflowed by about 40,000 in the band's middle, so the band is
225 um. The top's 10,000 cells, at the partitions' 20.9 um2 a cell,
come to about 209,000 um2 (an estimate), which is under a fifth of the strip's
area outside the two SRAMs.

The two FIFO SRAMs are placed R0, pins facing south, on either side of the die
centre (x = 2,138.08 um) with an 80 um gap between them. They span x = 1,412.59
to 2,098.08 um and 2,178.08 to 2,863.57 um, and their north edges sit at the
same 4.8 um core margin as the partitions' (y = 1,998.71 to 2,218.48 um). The
strip then contains:

* the gap, with the ``core_clk`` pin and the clock root, the 67 frame pins, and
  the frame output register slice next to them;
* the 225.43 um band under the SRAMs, with the merger's input buffers, the FIFO
  write and read control, the header and CRC logic, and the deskew controller
  and transmit sequencer at about x = 2,480.8 um;
* the west end, with the register file and the registers of the fire and
  register ports, next to their pins;
* the east end, which holds only repeaters for the routes to ``u_group3``.

The deskew controller's release flop drives all four partitions. It is placed
at the midpoint of the outer partitions' pin groups, (892.27 + 4,069.39) / 2 =
2,480.8 um, and the centres of the outer pin groups are 1,588.6 um away on
either side. The transmit sequencer sits beside it for the same reason, and its
fire inputs reach it from the west pins in a full cycle. The 68 pins in the gap
take about 68 um of its 80 um at about 1 um a pin.

Clocking and timing budgets
---------------------------

Core clock
~~~~~~~~~~

The flops and SRAM clock pins of the block must be reached within 5.1 ns of the
``core_clk`` pin, and all of them within 0.7 ns of one another. The delay adds
across the levels. The top's tree takes the clock from the block pin to the
four partition ``core_clk`` pins, and each partition's tree goes on to its
sinks. The partition is one abstract placed four times, and its latency L and
skew S are the same in all copies. The top's tree must then bring the four
partition pins within 0.7 - S ns of one another, and no later than 5.1 - L ns.
It delays the top's flops and FIFO SRAM pins to the mean arrival of the
partitions' sinks, with the FIFO SRAM pins a little ahead (see SRAM clock
pins). You take L and S from the partition's first clock-tree run, and the
top's share follows from them.

The partitions' clock pins sit on their north edges at the middle of their
logic columns, at x = 892.27 + 1,059.04k um. From the block pin the top's tree
runs down the gap between the FIFO SRAMs and east along the band to
x = 2,480.8 um, and an H-tree from there reaches all four pins over equal
lengths of wire. That is about 2.3 mm from the block pin to each partition pin
(343 um along the band, 450 um down the strip and 1,589 um in the H-tree).

SRAM clock pins
~~~~~~~~~~~~~~~

The trace SRAMs' read data is registered in the pin band. At the slow corner
the read takes up to 7.71 ns, which leaves 10 - 7.71 - 0.3 = 1.99 ns for the
wire, the capturing flop's setup and on-chip variation. The input hold time at
the SRAM pins is long, and it is worst at the slow corner. It reaches 1.2 ns on
the data pins, and 1.38 ns on the address pins at the slowest clock slew of the
Liberty table (about 1.0 ns at a 0.2 ns slew). At the fast corner the figures
are 0.46 ns and 0.64 ns. A flop's clock-to-output is only 0.2 to 0.3 ns. An
SRAM clocked together with its flops would need about 1 ns of hold delay on
each of its 56 switching input pins, 224 in a partition.

The SRAM clock pins are therefore tapped earlier than the flops around them. An
early tap of d ns adds d to the margin of the read path and takes d off the
hold delay needed at the inputs. The SRAM clock pins count as sinks in the
0.7 ns skew. The tap can use whatever the flops leave of that window, and hold
buffers make up the rest. The cost falls on the paths into the SRAM. The
accumulate path (registered read data, two 16-bit saturating adds, write port)
keeps 10 - 0.3 - 0.97 - d ns less a clock-to-output, where 0.97 ns is the
largest setup time at the SRAM inputs, and that is ample for one 16-bit add in
each half of the word. The FIFO SRAMs in the top read in 6.86 ns at the slow
corner and are tapped the same way.

Lane clocks
~~~~~~~~~~~

Each lane tree starts at the partition's ``lane_clk`` pin on the south edge,
and the whole lane domain lies at the south end of the logic column. The limit
is 2.7 ns from the pin with 0.5 ns of skew, but two other constraints bind
first.

The lane inputs can change as early as 1.0 ns after ``lane_clk`` at the pin. To
meet hold without delay cells, the clock must reach the input registers before
then, less the flop's hold time and the 0.05 ns hold uncertainty, which is
about 0.9 ns from the pin. Setup there has 20 - 9.0 - 0.6 = 10.4 ns, so delay
cells on the 50 inputs would cost only area.

The lane buffer entries sit behind clock gates, and a gate that drives its
entry's 50 flops adds about 0.9 ns. With the input registers at about 0.9 ns
and a skew of 0.5 ns, the gated flops must arrive within 1.4 ns of the pin, so
the gates must take their clock within about 0.5 ns, right after the clock mux.
The first clock-tree run measures this. If it misses, the tree is built deeper
and the lane inputs get hold delay instead.

Partition ports
~~~~~~~~~~~~~~~

The core-side ports of the partition are registered inside it, and a path
between the top and a partition is split at the partition pin, 60% of the
period (6.0 ns) outside and 40% (4.0 ns) inside. The partition's constraints
put 6.0 ns of input and output delay on its core ports. Inside, the 4.0 ns less
the 0.3 ns uncertainty covers only the wire between the pin and its port
register at the north end of the logic column. The top's 6.0 ns covers the
top's register, the route along the strip and the skew between the two
registers. The longest of these routes run from the deskew controller and the
transmit sequencer to ``u_group0`` and ``u_group3``, about 1.59 mm along the
strip plus the band. The project's flat timing script checks them across the
levels.

The lane ports keep the block's budget (see the integration notes, Port
budgets), because the 40 um between the block pins and the partition pins adds
almost nothing.

Frame port
~~~~~~~~~~

``frame_ready`` has 4.2 ns from the pin to the load enable of the output slice
(see Frame output). The slice has 66 flops (``frame_data``, ``frame_valid``,
``frame_last``), and with the kit's fanout limit of 8 the port buffer drives 2
buffers, which drive 9, which drive the 66 loads. The slice sits in the gap
between the FIFO SRAMs, next to the frame pins. Its outputs have the same
4.2 ns to the pins under their 5.5 ns output delay.

Gray pointer buses
~~~~~~~~~~~~~~~~~~

Each lane buffer passes two 5-bit Gray pointers between its clocks, the write
pointer into ``core_clk`` and the read pointer into ``lane_clk``. The four
partitions have 8 such buses with 40 bits in all. On each bus, at the slow and
at the fast corner:

* each bit reaches its first synchronizer stage at most 8.0 ns after its source
  flop's clock;
* the arrivals of the bits spread by at most 2.0 ns.

The 8.0 ns bound keeps a pointer change within one core period, less the 0.3 ns
uncertainty and the stage's setup, which the counts of the deskew loop (see
Deskew range) assume. A Gray pointer is sampled correctly only while at most
one of its changes is in flight. Because the read pointer can change in each
core cycle, the spread must stay well below 10 ns, and the 2.0 ns bound keeps a
factor of five in hand. The paths are constrained with a maximum delay of
8.0 ns without clock latency, and the project's Gray-bus report measures both
bounds on the routed layout. The source flops and the first stages sit together
in the lane buffer at the south end of the logic column, which keeps the routes
short.

Static IR drop
~~~~~~~~~~~~~~

The 3% static drop per rail is shared between the levels, because a cell in a
partition sees the top's drop to the partition's TopMetal1 pins and then the
drop inside the partition. Each level gets 1.5%, which is 18 mV of the 1.2 V
supply. The partition's grid has Metal5 and TopMetal1 straps, with a Metal5
macro grid over the SRAMs' Metal4 supply pins. The top joins the partitions'
TopMetal1 pins from TopMetal2, and has a Metal5 macro grid of its own over the
FIFO SRAMs.

Scan
~~~~

The block has 14 scan chains, shifted by ``scan_clk`` at 20 MHz with
``test_mode`` and ``scan_en`` high. Each partition has three, two on its core
tree and one on its lane tree, on ``scan_in[3k+2:3k]`` and
``scan_out[3k+2:3k]`` of group k. The top has two, on ``scan_in[13:12]`` and
``scan_out[13:12]``, which makes 4 x 3 + 2 = 14. The lane domain has about 870
flops (50 input registers, 16 x 50 storage bits, the pointers and the
synchronizers). It fills one chain, and the larger core domain is split over
two.

In shift mode both trees of a partition carry ``scan_clk`` through their own
clock muxes. The two muxes sit at opposite ends of the partition and the trees
differ in depth, so their insertion differs by far more than a flop's
clock-to-output. Where a chain passes from one tree to the other, a lockup
latch that is open while ``scan_clk`` is low is put between them, which gives
half a scan period (25 ns) of hold margin. With the chains assigned by tree,
this happens only where the stitching must join two trees.

No chain ends on a synchronizer's first stage. That stage must drive only the
second stage, so that a metastable value has the whole cycle to resolve, and a
chain end there would add the load and path of a scan output. The sign-off
crossing check rejects it.