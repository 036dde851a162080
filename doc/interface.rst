FMC block interface
===================

This guide gives every port and register of ``fmc_top`` and of the partition
``fmc_group``, with the handshakes and the outcome wherever two requests can
meet on one address or resource. The data formats are in the specification.

Block ports
-----------

Every core and lane input goes straight into a flop, and every output comes
straight from one, except ``frame_ready`` (see Frame port).

====================  =====  ==========  =======================================
Port                  Dir    Clock       Meaning
====================  =====  ==========  =======================================
``core_clk``          in                 100 MHz core clock, north edge centre
``core_rst_n``        in     async       core reset, active low
``lane_clk<k>``       in                 50 MHz lane clock of lane k
``lane_rst_n<k>``     in     async       lane k reset, active low
``lane_word<k>``      in     lane_clk k  48-bit sample word
``lane_mark<k>``      in     lane_clk k  first word of an A-scan
``lane_valid<k>``     in     lane_clk k  word and marker are valid
``fire_strobe``       in     core_clk    one-cycle fire pulse, taken while
                                         ``CONTROL.enable`` is set
``fire_tx[3:0]``      in     core_clk    transmit element of the fire
``fire_avg[3:0]``     in     core_clk    firings per transmit minus one
``reg_req``           in     core_clk    one-cycle register request
``reg_write``         in     core_clk    1 write, 0 read
``reg_addr[7:0]``     in     core_clk    register address
``reg_wdata[31:0]``   in     core_clk    write data
``reg_ack``           out    core_clk    one-cycle acknowledge
``reg_rdata[31:0]``   out    core_clk    read data, valid with ``reg_ack``
``frame_data[63:0]``  out    core_clk    frame word
``frame_valid``       out    core_clk    word valid
``frame_last``        out    core_clk    trailer word of a frame
``frame_ready``       in     core_clk    host accepts the word
``scan_clk``          in                 20 MHz scan clock, low outside test
``scan_en``           in     scan_clk    scan shift enable
``test_mode``         in     static      test mode
``scan_in[13:0]``     in     scan_clk    chain inputs (group k: 3k+2 to 3k)
``scan_out[13:0]``    out    scan_clk    chain outputs (group k: 3k+2 to 3k)
====================  =====  ==========  =======================================

Partition ports
---------------

All ports of ``fmc_group`` are registered inside the partition.

========================  =====  ==========  ===================================
Port                      Dir    Clock       Meaning
========================  =====  ==========  ===================================
``core_clk``              in                 core clock
``core_rst_n``            in     async       core reset from the top's
                                             synchronizer
``lane_clk``              in                 lane clock
``lane_rst_n``            in     async       lane reset
``lane_word[47:0]``       in     lane_clk    sample word
``lane_mark``             in     lane_clk    marker
``lane_valid``            in     lane_clk    valid
``scan_clk``              in                 scan clock
``scan_en``               in                 scan shift enable
``test_mode``             in                 test mode
``scan_in[2:0]``          in     scan_clk    chains (0, 1 core, 2 lane)
``scan_out[2:0]``         out    scan_clk    chains
``ctl_fire``              in     core_clk    one-cycle fire pulse
``ctl_first``             in     core_clk    with ``ctl_fire``: first firing
``ctl_last``              in     core_clk    with ``ctl_fire``: last firing
``ctl_keep[3:0]``         in     core_clk    with a first fire: keep mask
``ctl_tx[3:0]``           in     core_clk    with a first fire: transmit index
``ctl_seq[15:0]``         in     core_clk    with a first fire: sequence number
``ctl_tag[7:0]``          in     core_clk    with a first fire: settings tag
``ctl_gate_start[11:0]``  in     core_clk    with a first fire: gate start
``ctl_gate_blocks[5:0]``  in     core_clk    with a first fire: gate length in
                                             32-sample blocks (1 to 32)
``ctl_step[7:0]``         in     core_clk    with a first fire: LMS step
``ctl_release``           in     core_clk    one-cycle release pulse
``ctl_abandon``           in     core_clk    one-cycle abandon pulse
``sts_aligned``           out    core_clk    level: firing held at its marker
``sts_free``              out    core_clk    level: a half other than the
                                             accumulating one is free; high
                                             in reset
``sts_open``              out    core_clk    level: a firing is armed, held or
                                             released
``sts_abandon``           out    core_clk    pulse: the group abandoned its
                                             firing (loss or lane reset)
``sts_loss``              out    core_clk    pulse: lost word or high-water
                                             during a firing
``sts_lane_reset``        out    core_clk    pulse: lane reset during a firing
``sts_overflow``          out    core_clk    pulse: word lost outside a firing
``sts_empty``             out    core_clk    pulse: a half closed with no
                                             firing summed
``grp_valid``             out    core_clk    stream word valid
``grp_data[63:0]``        out    core_clk    payload word
``grp_last``              out    core_clk    last payload word of a frame
``grp_chan[1:0]``         out    core_clk    with ``grp_last``: channel j
``grp_seg[1:0]``          out    core_clk    with ``grp_last``: segment
``grp_bits[12:0]``        out    core_clk    with ``grp_last``: payload bits
``grp_firings[4:0]``      out    core_clk    with ``grp_last``: firings summed
``grp_flags[3:0]``        out    core_clk    with ``grp_last``: flags
``grp_tx[3:0]``           out    core_clk    with ``grp_last``: transmit index
``grp_seq[15:0]``         out    core_clk    with ``grp_last``: sequence number
``grp_tag[7:0]``          out    core_clk    with ``grp_last``: settings tag
``grp_ready``             in     core_clk    one credit returned per cycle high
========================  =====  ==========  ===================================

Register port
-------------

A request is a one-cycle ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata``. The block answers with a one-cycle ``reg_ack`` exactly two
cycles later, and ``reg_rdata`` is valid in that cycle (zero after a write).
A new request may come in the cycle after the acknowledge. A request that
arrives while one is outstanding is ignored. Addresses count registers, not
bytes. Unused addresses read zero and ignore writes, and are acknowledged.
Bits outside a register's fields read 0 and ignore writes.

=======  ==================  ======  ====================================
Address  Name                Access  Contents
=======  ==================  ======  ====================================
0x00     ``ID``              RO      0x464D4301
0x01     ``CONTROL``         RW      bit 0 enable (fires are taken); reset 0
0x02     ``GATE_START``      RW      bits 11:0, staged; reset 0
0x03     ``GATE_BLOCKS``     RW      bits 5:0, staged; reset 32
0x04     ``LMS_STEP``        RW      bits 7:0, staged; reset 16
0x05     ``SETTINGS_TAG``    RW      bits 7:0; a write commits the staged
                                     gate start, blocks, step and (release
                                     1.1) ``FILTER`` together with the tag;
                                     reset 0
0x06     ``DESKEW_TIMEOUT``  RW      bits 7:0, cycles (0 acts as 1);
                                     reset 16
0x07     ``STATUS``          W1C     sticky bits, see below
0x08     ``TX_COUNT``        RO      transmits started
0x09     ``DROP_COUNT``      RO      transmits dropped (overrun)
0x0A     ``ABANDON_COUNT``   RO      firings abandoned
0x0B     ``FRAME_COUNT``     RO      frames sent (trailer accepted)
0x0C     ``FILTER``          RW      bit 0 ``keep_all``, staged; reset 0
                                     (release 1.1; release 1.0 reads 0
                                     here and ignores writes)
=======  ==================  ======  ====================================

``TX_COUNT``, ``DROP_COUNT``, ``ABANDON_COUNT`` and ``FRAME_COUNT`` are 32-bit
counts that stop at 0xFFFFFFFF.

The staged registers (``GATE_START``, ``GATE_BLOCKS``, ``LMS_STEP`` and
``FILTER``) read back their staged value. A ``SETTINGS_TAG`` write commits
all four together with the tag. A transmit uses the committed settings as
they stand at its first fire. A ``GATE_BLOCKS`` value of 0 or above 32 is
committed as 32.

``FILTER.keep_all`` set in the committed settings keeps every receive
channel of a transmit (16 traces for every transmit index). Clear, the
reciprocity filter keeps receive channel c of transmit t only when c >= t.

Commit and first fire. The register port and the fire inputs are both
registered at the pins. A ``SETTINGS_TAG`` write whose request is sampled at
least one ``core_clk`` edge before the strobe of a first fire commits in
time for that transmit, which then uses the new settings and carries the new
tag. A write sampled at the same edge as that strobe, or later, commits after
the transmit has taken its settings: the transmit uses the old settings and
the old tag, and the new ones apply from the next first fire. The same rule
holds for every committed setting, and for ``CONTROL.enable`` against any
strobe.

Settings of an open transmit. A transmit takes its settings, keep mask
included, at its first fire only. Writes to a staged register, and commits,
while it is open change nothing for its remaining firings. Its frames carry
the tag of its first fire.

Reset. A core reset clears the staged and the committed ``keep_all``, and
the filter then works as in release 1.0. A transmit cut by the reset is lost
as the specification (Resets) describes.

Status clear. Writing 1 to a ``STATUS`` bit clears it. A write clears exactly
the bits that a read sampled at the same edge would return. An event
recorded after that edge stays set.

=====  ==================  ==============================================
Bit    ``STATUS`` field    Set when
=====  ==================  ==============================================
0      ``overrun``         a transmit was dropped for lack of a free half
1      ``deskew_timeout``  a firing did not align in time
2      ``loss``            a group lost a word or hit its high-water mark
                           during a firing
3      ``lane_reset``      a lane reset ended a firing
4      ``fire_open``       a fire came while a firing was open
5      ``early_close``     a transmit, dropped ones included, closed
                           before its last firing
6      ``empty``           a transmit closed with no firing summed
7      ``fire_close``      a fire strobe came 1 to 16 cycles after the last
                           strobe taken, with ``CONTROL.enable`` set, and
                           was ignored
11:8   ``overflow``        lane k dropped a word at a full buffer outside
                           a firing (bit 8+k); words that a lane drops
                           while a lane or core reset is handled do not
                           set it
=====  ==================  ==============================================

Frame port
----------

A word moves in every cycle in which ``frame_valid`` and ``frame_ready`` are
both high. ``frame_valid`` stays high and the word stays unchanged until it
moves. ``frame_last`` marks the trailer. A frame is a header, its payload
words and the trailer.

Resets
------

The specification (Resets) gives the cycle in which each reset ends and in
which the core ports take their first transfer. After ``lane_rst_n<k>`` rises,
lane k takes the words sampled from the sixth ``lane_clk<k>`` rising edge on
and drops every word before it, with ``core_clk`` running at 100 MHz. The lane
synchronizer releases at the second edge, and the lane side then waits for the
core side to drop its stop flag, which reaches it through a two-flop
synchronizer.
