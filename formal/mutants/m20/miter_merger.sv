// Two mergers from a top reset with any buffered words
module miter_merger (
  input  logic             global_clk,
  input  logic             rst_n,
  input  logic             control_enable,
  input  logic             test_enable,
  input  logic [3:0]       grp_valid,
  input  logic [3:0][63:0] grp_data,
  input  logic [3:0]       grp_last,
  input  logic [3:0][1:0]  grp_chan,
  input  logic [3:0][1:0]  grp_seg,
  input  logic [3:0][12:0] grp_bits,
  input  logic [3:0][4:0]  grp_firings,
  input  logic [3:0][3:0]  grp_flags,
  input  logic [3:0][3:0]  grp_tx,
  input  logic [3:0][15:0] grp_seq,
  input  logic [3:0][7:0]  grp_tag,
  input  logic [3:0][7:0]  read_pointer,
  input  logic             queue_pop
);

  logic       clk = 1'b0;
  logic       started = 1'b0;
  logic       control_clk;
  logic [7:0] queue_written;

  // Core clock, one edge per step
  always_ff @(posedge global_clk) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // Gated control clock with any enable
  gold_fmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  gold_fmc_merger a (
    .clk, .control_clk, .rst_n, .grp_valid, .grp_data, .grp_last, .grp_chan, .grp_seg, .grp_bits,
    .grp_firings, .grp_flags, .grp_tx, .grp_seq, .grp_tag, .read_pointer, .queue_pop,
    .grp_ready (), .queue_valid (), .queue_region (), .queue_words (), .write_enable (),
    .write_address (), .write_data (), .busy ()
  );

  gold_fmc_merger b (
    .clk, .control_clk, .rst_n, .grp_valid, .grp_data, .grp_last, .grp_chan, .grp_seg, .grp_bits,
    .grp_firings, .grp_flags, .grp_tx, .grp_seq, .grp_tag, .read_pointer, .queue_pop,
    .grp_ready (), .queue_valid (), .queue_region (), .queue_words (), .write_enable (),
    .write_address (), .write_data (), .busy ()
  );

  // Start in reset, and pop a completed frame only while one is queued, as
  // the frame output does (queue_pop = slot_header)
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (queue_pop) begin
      assume (a.queue_valid);
    end
  end

  // Mark the completion queue entries written since the reset
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_written <= '0;
    end else if (a.queue_push) begin
      queue_written[a.queue_write_pointer[2:0]] <= 1'b1;
    end
  end

  always_comb begin
    if (started && rst_n && a.queue_valid) begin
      assume (queue_written[a.queue_read_pointer[2:0]]);
    end
  end

  // Compare every output. The frame output takes the queue head only while
  // queue_valid is high, so the head is compared then.
  always_comb begin
    if (started) begin
      assert (a.grp_ready == b.grp_ready);
      assert (a.queue_valid == b.queue_valid);
      if (a.queue_valid) begin
        assert (a.queue_region == b.queue_region);
        assert (a.queue_words == b.queue_words);
      end
      assert (a.write_enable == b.write_enable);
      assert (a.write_address == b.write_address);
      assert (a.write_data == b.write_data);
      assert (a.busy == b.busy);
    end
  end

  // Input buffer entries written since the reset, and their uses, each
  // proved to find a written entry (fresh_merger)
  for (genvar k = 0; k < 4; k++) begin : g_stream
    logic [3:0] written;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written <= '0;
      end else if (grp_valid[k]) begin
        written[a.g_stream[k].u_buffer.write_pointer[1:0]] <= 1'b1;
      end
    end

    always_comb begin
      if (started && rst_n && a.g_stream[k].u_buffer.not_empty) begin
        assume (written[a.g_stream[k].u_buffer.read_pointer[1:0]]);
      end
      if (started) begin
        for (int entry = 0; entry < 4; entry++) begin
          if (written[entry]) begin
            assert (a.g_stream[k].u_buffer.entries[entry] == b.g_stream[k].u_buffer.entries[entry]);
          end
        end
      end
    end
  end

  // Inductive strengthening: every flop with a reset agrees, the header word
  // whenever it is written next, and every queue entry written since the
  // reset
  always_comb begin
    if (started) begin
      assert (a.complete_region == b.complete_region);
      assert (a.complete_words == b.complete_words);
      assert (a.g_region[0].frame_open == b.g_region[0].frame_open);
      assert (a.g_region[0].header_slot == b.g_region[0].header_slot);
      assert (a.g_region[0].word_count == b.g_region[0].word_count);
      assert (a.g_region[0].write_pointer == b.g_region[0].write_pointer);
      assert (a.g_region[1].frame_open == b.g_region[1].frame_open);
      assert (a.g_region[1].header_slot == b.g_region[1].header_slot);
      assert (a.g_region[1].word_count == b.g_region[1].word_count);
      assert (a.g_region[1].write_pointer == b.g_region[1].write_pointer);
      assert (a.g_region[2].frame_open == b.g_region[2].frame_open);
      assert (a.g_region[2].header_slot == b.g_region[2].header_slot);
      assert (a.g_region[2].word_count == b.g_region[2].word_count);
      assert (a.g_region[2].write_pointer == b.g_region[2].write_pointer);
      assert (a.g_region[3].frame_open == b.g_region[3].frame_open);
      assert (a.g_region[3].header_slot == b.g_region[3].header_slot);
      assert (a.g_region[3].word_count == b.g_region[3].word_count);
      assert (a.g_region[3].write_pointer == b.g_region[3].write_pointer);
      assert (a.g_stream[0].u_buffer.read_pointer == b.g_stream[0].u_buffer.read_pointer);
      assert (a.g_stream[0].u_buffer.write_pointer == b.g_stream[0].u_buffer.write_pointer);
      assert (a.g_stream[1].u_buffer.read_pointer == b.g_stream[1].u_buffer.read_pointer);
      assert (a.g_stream[1].u_buffer.write_pointer == b.g_stream[1].u_buffer.write_pointer);
      assert (a.g_stream[2].u_buffer.read_pointer == b.g_stream[2].u_buffer.read_pointer);
      assert (a.g_stream[2].u_buffer.write_pointer == b.g_stream[2].u_buffer.write_pointer);
      assert (a.g_stream[3].u_buffer.read_pointer == b.g_stream[3].u_buffer.read_pointer);
      assert (a.g_stream[3].u_buffer.write_pointer == b.g_stream[3].u_buffer.write_pointer);
      assert (a.grp_ready == b.grp_ready);
      assert (a.header_address == b.header_address);
      assert (a.header_pending == b.header_pending);
      assert (a.header_region == b.header_region);
      assert (a.header_words == b.header_words);
      assert (a.header_write == b.header_write);
      assert (a.last_grant == b.last_grant);
      assert (a.queue_read_pointer == b.queue_read_pointer);
      assert (a.queue_write_pointer == b.queue_write_pointer);
      assert (a.reserved == b.reserved);
      assert (a.room == b.room);
      assert (a.write_address == b.write_address);
      assert (a.write_data == b.write_data);
      assert (a.write_enable == b.write_enable);
      if (a.header_pending) begin
        assert (a.header_word == b.header_word);
      end
      for (int entry = 0; entry < 8; entry++) begin
        if (queue_written[entry]) begin
          assert (a.queue_region_store[entry] == b.queue_region_store[entry]);
          assert (a.queue_words_store[entry] == b.queue_words_store[entry]);
        end
      end
    end
  end

  // Reach a header write in both
  always_comb begin
    cover (started && rst_n && a.write_enable && a.header_write);
  end

endmodule
