// Trace SRAM reads after a partition reset
module fresh_sram
  import fmc_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       ctl_fire,
  input  logic                       ctl_first,
  input  logic                       ctl_last,
  input  logic [LANE_CHANNELS-1:0]   ctl_keep,
  input  logic [3:0]                 ctl_tx,
  input  logic [SEQ_BITS-1:0]        ctl_seq,
  input  logic [TAG_BITS-1:0]        ctl_tag,
  input  logic [GATE_START_BITS-1:0] ctl_gate_start,
  input  logic [GATE_BLOCK_BITS-1:0] ctl_gate_blocks,
  input  logic [STEP_BITS-1:0]       ctl_step,
  input  logic                       ctl_release,
  input  logic                       ctl_abandon,
  input  logic                       grp_ready
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] HELD = 2'd2;
  localparam logic [1:0] RELEASED = 2'd3;
  localparam logic [1:0] ACCUMULATING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] COMPRESSING = 2'd3;

  logic       started = 1'b0;
  logic [2:0] fire_age;
  logic [3:0] fire_q_age;
  logic       reset_n;

  function automatic logic [8:0] last_word_of(input logic [5:0] blocks);
    last_word_of = {blocks[4:0] - 5'd1, 4'hF};
  endfunction

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  gold_fmc_group dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_clk        (1'b0),
    .lane_rst_n      (1'b0),
    .lane_word       ('0),
    .lane_mark       (1'b0),
    .lane_valid      (1'b0),
    .scan_clk        (1'b0),
    .scan_en         (scan_en),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (),
    .ctl_fire        (ctl_fire),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_keep        (ctl_keep),
    .ctl_tx          (ctl_tx),
    .ctl_seq         (ctl_seq),
    .ctl_tag         (ctl_tag),
    .ctl_gate_start  (ctl_gate_start),
    .ctl_gate_blocks (ctl_gate_blocks),
    .ctl_step        (ctl_step),
    .ctl_release     (ctl_release),
    .ctl_abandon     (ctl_abandon),
    .sts_aligned     (),
    .sts_free        (),
    .sts_open        (),
    .sts_abandon     (),
    .sts_loss        (),
    .sts_lane_reset  (),
    .sts_overflow    (),
    .sts_empty       (),
    .grp_valid       (),
    .grp_data        (),
    .grp_last        (),
    .grp_chan        (),
    .grp_seg         (),
    .grp_bits        (),
    .grp_firings     (),
    .grp_flags       (),
    .grp_tx          (),
    .grp_seq         (),
    .grp_tag         (),
    .grp_ready       (grp_ready)
  );

  assign reset_n = dut.core_reset_n;

  // Start in reset
  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // Keep release and abandon off in the cycle of a fire and the four after
  // it, as the deskew controller's guard does until the next reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fire_age <= 3'd0;
    end else if (ctl_fire) begin
      fire_age <= 3'd1;
    end else if (fire_age != 3'd0 && fire_age < 3'd5) begin
      fire_age <= fire_age + 3'd1;
    end else begin
      fire_age <= 3'd0;
    end
  end

  always_comb begin
    if (ctl_fire || (fire_age != 3'd0 && fire_age < 3'd5)) begin
      assume (!ctl_release && !ctl_abandon);
    end
  end

  // Count the cycles since the partition's fire flop was high
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      fire_q_age <= 4'd15;
    end else if (dut.ctl_fire_q) begin
      fire_q_age <= 4'd1;
    end else if (fire_q_age != 4'd15) begin
      fire_q_age <= fire_q_age + 4'd1;
    end
  end

  // Inductive strengthening, common to the channels: the fire and release
  // flops, one accumulating half with the reader's copy of its record, and
  // the reader's position in the gate
  always_comb begin
    if (started && reset_n) begin
      // Release and abandon reach the reader five cycles after a fire
      if (dut.ctl_fire_q) begin
        assert (fire_age == 3'd1);
      end
      if (!dut.ctl_fire_q && fire_q_age <= 4'd4) begin
        assert (fire_age == 3'(fire_q_age) + 3'd1);
      end
      if (dut.ctl_release_q || dut.ctl_abandon_q) begin
        assert (!dut.ctl_fire_q && fire_q_age >= 4'd5);
      end

      // One accumulating half, with the reader's copy of its record
      assert (!(dut.u_half_control.state[0] == ACCUMULATING && dut.u_half_control.state[1] == ACCUMULATING));
      if (dut.u_gate_reader.state == RELEASED
          || ((dut.u_gate_reader.state == ARMED || dut.u_gate_reader.state == HELD) && fire_q_age >= 4'd3)
          || (dut.u_gate_reader.state == IDLE && dut.u_gate_reader.firing_complete)) begin
        assert (dut.u_gate_reader.sample_keep == (dut.u_half_control.accumulating ? dut.u_half_control.accumulating_keep : 4'd0));
        if (dut.u_half_control.accumulating) begin
          assert (dut.u_gate_reader.sample_half == dut.u_half_control.accumulating_half);
          assert (dut.u_gate_reader.sample_first == dut.u_half_control.accumulating_first);
          assert (dut.u_gate_reader.last_offset == {last_word_of(dut.u_half_control.accumulating_gate_blocks), 1'b1});
        end
      end

      // Position of the reader within the gate
      if (dut.u_gate_reader.state == RELEASED) begin
        assert (dut.u_gate_reader.sample_offset <= dut.u_gate_reader.last_offset);
        if (dut.u_gate_reader.skip != '0) begin
          assert (dut.u_gate_reader.sample_offset == '0);
        end
      end
    end
  end

  // One tracked word in each channel, written or not since the reset
  for (genvar channel = 0; channel < LANE_CHANNELS; channel++) begin : g_track
    logic [9:0] address;
    logic       written;
    logic       read_enable;
    logic [9:0] read_addr;
    logic       write_enable;
    logic [9:0] write_addr;
    logic       pair_load;
    logic       pending;
    logic       covered;
    logic [3:0] load_age;

    assign read_enable = dut.g_channel[channel].port_a_enable;
    assign read_addr = dut.g_channel[channel].port_a_addr;
    assign write_enable = dut.g_channel[channel].u_sram.write_enable;
    assign write_addr = dut.g_channel[channel].u_sram.write_addr;

    always_ff @(posedge core_clk) begin
      address <= address;
    end

    always_ff @(posedge core_clk or negedge reset_n) begin
      if (!reset_n) begin
        written <= 1'b0;
      end else if (write_enable && write_addr == address) begin
        written <= 1'b1;
      end
    end

    // Check every read that the next edge takes
    always_comb begin
      if (started && reset_n && read_enable && read_addr == address) begin
        assert (written);
      end
    end

    // Reach a compressor read and an accumulator read of the word
    always_comb begin
      cover (started && reset_n && read_enable && read_addr == address && dut.read_slot);
      cover (started && reset_n && read_enable && read_addr == address && !dut.read_slot);
    end

    // Inductive strengthening. The tracked pair is loaded, pending in the
    // accumulator, covered by the running firing, and its age is counted.
    assign pair_load = dut.g_channel[channel].u_accumulator.pair_load
                       && {dut.u_gate_reader.sample_half, dut.u_gate_reader.sample_offset[9:1]} == address;
    assign pending = (dut.g_channel[channel].u_accumulator.pair_valid
                      && dut.g_channel[channel].u_accumulator.pair_addr == address)
                     || (dut.g_channel[channel].u_accumulator.read_valid
                      && dut.g_channel[channel].u_accumulator.read_stage_addr == address)
                     || (dut.g_channel[channel].u_accumulator.write_enable
                      && dut.g_channel[channel].u_accumulator.write_addr == address);

    always_ff @(posedge core_clk or negedge reset_n) begin
      if (!reset_n) begin
        covered <= 1'b0;
        load_age <= 4'd15;
      end else begin
        if (dut.u_gate_reader.state_next == ARMED && dut.u_gate_reader.fire) begin
          covered <= 1'b0;
        end else if (dut.u_gate_reader.flush) begin
          covered <= 1'b0;
        end else if (pair_load) begin
          covered <= 1'b1;
        end
        if (pair_load) begin
          load_age <= 4'd1;
        end else if (load_age != 4'd15) begin
          load_age <= load_age + 4'd1;
        end
      end
    end

    always_comb begin
      if (started && reset_n) begin
        // The pair stage waits at most one cycle
        if (dut.g_channel[channel].u_accumulator.pair_valid && dut.read_slot && dut.u_gate_reader.state == RELEASED) begin
          assert (!dut.u_gate_reader.sample_offset[0]);
        end

        // Pending writes of the tracked word are recent and belong to the
        // running firing while it is released
        if (dut.g_channel[channel].u_accumulator.pair_valid && dut.g_channel[channel].u_accumulator.pair_addr == address) begin
          assert (load_age <= 4'd2);
          if (load_age == 4'd2) begin
            assert (!dut.read_slot);
          end
        end
        if (dut.g_channel[channel].u_accumulator.read_valid && dut.g_channel[channel].u_accumulator.read_stage_addr == address) begin
          assert (load_age <= 4'd3);
        end
        if (dut.g_channel[channel].u_accumulator.write_enable && dut.g_channel[channel].u_accumulator.write_addr == address) begin
          assert (load_age <= 4'd4);
        end
        if (dut.u_gate_reader.state == ARMED || dut.u_gate_reader.state == HELD) begin
          if (fire_q_age == 4'd15) begin
            assert (load_age == 4'd15);
          end else begin
            assert (load_age > fire_q_age);
          end
        end
        if (dut.u_gate_reader.state == RELEASED && pending) begin
          assert (covered);
        end

        // Words of the running firing, from the load of their pair on
        if (covered) begin
          assert (written || pending);
          assert (address[9] == dut.u_gate_reader.sample_half && dut.u_gate_reader.sample_keep[channel]);
        end
        if (dut.u_gate_reader.state == RELEASED && dut.u_gate_reader.sample_keep[channel]
            && dut.u_gate_reader.sample_half == address[9] && dut.u_gate_reader.skip == '0
            && dut.u_gate_reader.sample_offset > {address[8:0], 1'b1}) begin
          assert (covered);
        end
        if (dut.u_gate_reader.state == IDLE && dut.u_gate_reader.firing_complete
            && dut.u_gate_reader.sample_keep[channel] && dut.u_gate_reader.sample_half == address[9]
            && address[8:0] <= dut.u_gate_reader.last_offset[9:1]) begin
          assert (covered);
        end

        // Halves that hold summed firings
        for (int half = 0; half < 2; half++) begin
          if (address[9] == 1'(half) && dut.u_half_control.record_keep[half][channel]
              && address[8:0] <= last_word_of(dut.u_half_control.record_gate_blocks[half])) begin
            if (dut.u_half_control.state[half] == ACCUMULATING && dut.u_half_control.firings[half] != '0) begin
              assert (written || pending);
              if (dut.u_gate_reader.state == RELEASED) begin
                assert (written);
              end
            end
            if (dut.u_half_control.state[half] == FULL) begin
              assert (written || pending);
            end
            if (dut.u_half_control.state[half] == COMPRESSING) begin
              assert (written);
            end
          end
        end
        if (dut.u_half_control.start) begin
          assert (dut.u_half_control.state[dut.u_half_control.start_half] == COMPRESSING);
        end

        // The pair read that skips a fresh half
        if (dut.g_channel[channel].u_accumulator.pair_valid && !dut.g_channel[channel].u_accumulator.pair_first
            && dut.g_channel[channel].u_accumulator.pair_addr == address) begin
          assert (written);
        end

        // Words that the compressor may still read
        if (dut.u_compressor.u_reader.keep[channel] && dut.u_compressor.u_reader.half == address[9]
            && address[8:0] <= dut.u_compressor.u_reader.last_word) begin
          assert (written);
        end
      end
    end
  end

endmodule
