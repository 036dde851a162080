// Idle state of the compressor
module drain_compressor
  import fmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic        start_half,
  input  logic [3:0]  start_keep,
  input  logic [5:0]  start_blocks,
  input  logic [7:0]  start_step,
  input  logic [3:0]  start_tx,
  input  logic [15:0] start_seq,
  input  logic [7:0]  start_tag,
  input  logic [4:0]  start_firings,
  input  logic [3:0]  start_saturated,
  input  logic        start_early,
  input  logic        read_slot,
  input  logic [31:0] read_data,
  input  logic        grp_ready
);

  logic       busy;
  logic       done;
  logic       idle;
  logic       upstream_empty;
  logic [1:0] final_channel;
  logic [3:0] consume_mask;
  logic [3:0] fetch_mask;
  logic [2:0] queue_count;
  logic [2:0] stored_words;
  logic       reset_seen = 1'b0;

  gold_fmc_compressor gold (
    .clk, .rst_n, .test_enable, .start, .start_half, .start_keep, .start_blocks, .start_step, .start_tx,
    .start_seq, .start_tag, .start_firings, .start_saturated, .start_early, .read_slot, .read_data, .grp_ready,
    .busy, .done, .read_enable (), .read_channel (), .read_addr (), .grp_valid (), .grp_data (),
    .grp_last (), .grp_chan (), .grp_seg (), .grp_bits (), .grp_firings (), .grp_flags (), .grp_tx (),
    .grp_seq (), .grp_tag ()
  );

  function automatic logic [1:0] highest(input logic [3:0] mask);
    highest = 2'd0;
    for (int c = 0; c < 4; c++) begin
      if (mask[c]) begin
        highest = 2'(c);
      end
    end
  endfunction

  // Start from a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Take the start rule from the half control
  always_comb begin
    if (reset_seen && start) begin
      assume (!busy);
    end
  end

  // Check that nothing is left in flight once the half is handed back
  assign idle = gold.u_reader.fetch_mask == 4'd0
             && !gold.u_reader.read_enable
             && gold.u_reader.arrival == 2'b00
             && !gold.u_reader.sample_valid
             && gold.u_reader.write_pointer == gold.u_reader.read_pointer
             && gold.u_predictor.stage_valid == '0
             && !gold.u_block.write_valid
             && !gold.u_block.read_active
             && !gold.u_block.mapped_valid
             && !gold.u_coder.code_valid
             && !gold.u_packer.spill
             && gold.u_framer.write_pointer == gold.u_framer.read_pointer
             && gold.u_framer.run;

  always_comb begin
    if (reset_seen && !busy) begin
      assert (idle);
    end
  end

  // Follow the last sample of the half down the pipeline. Wherever it is,
  // every stage behind it is empty, so handing the half back leaves the
  // compressor idle.
  assign final_channel = gold.u_framer.final_channel;
  assign consume_mask = gold.u_reader.consume_mask;
  assign fetch_mask = gold.u_reader.fetch_mask;
  assign stored_words = gold.u_reader.write_pointer - gold.u_reader.read_pointer;
  assign queue_count = gold.u_framer.write_pointer - gold.u_framer.read_pointer;
  assign upstream_empty = consume_mask == 4'd0
                       && gold.u_predictor.stage_valid == '0
                       && !gold.u_block.write_valid;

  always_comb begin
    if (reset_seen) begin
      // Reader counts
      assert ((fetch_mask & ~consume_mask) == 4'd0);
      assert (consume_mask == 4'd0 || highest(consume_mask) == final_channel);
      assert (consume_mask == 4'd0 || (gold.u_reader.last_sample[4:0] == 5'h1F
              && gold.u_reader.last_word == {gold.u_reader.last_sample[9:5], 4'hF}));
      assert (gold.u_reader.odd_sample == gold.u_reader.sample_index[0]);
      assert (stored_words <= 3'd4);
      assert (gold.u_reader.outstanding <= 3'd4);
      assert (4'(gold.u_reader.outstanding) == 4'(gold.u_reader.read_enable) + 4'(gold.u_reader.arrival[0])
              + 4'(gold.u_reader.arrival[1]) + 4'(stored_words));
      assert (fetch_mask == consume_mask || fetch_mask == (consume_mask & (consume_mask - 4'd1)));
      if (fetch_mask == consume_mask) begin
        assert (10'(gold.u_reader.fetch_word) == 10'(gold.u_reader.sample_index[9:1])
                + 10'(gold.u_reader.outstanding));
      end else begin
        assert (10'(gold.u_reader.last_word) + 10'd1 + 10'(gold.u_reader.fetch_word)
                == 10'(gold.u_reader.sample_index[9:1]) + 10'(gold.u_reader.outstanding));
      end
      assert (fetch_mask != 4'd0 || gold.u_reader.fetch_word == 9'd0);
      assert (gold.u_reader.fetch_word <= gold.u_reader.last_word || fetch_mask == 4'd0);
      assert (gold.u_reader.sample_index <= gold.u_reader.last_sample || consume_mask == 4'd0);
      assert (consume_mask != 4'd0 || (gold.u_reader.sample_index == 10'd0 && !gold.u_reader.sample_pending));
      assert (gold.u_reader.sample_valid == (stored_words != 3'd0));

      // Predictor stages
      for (int s = 0; s <= UPDATE_DELAY; s++) begin
        if (gold.u_predictor.stage_valid[s] && gold.u_predictor.stage_last[s]
            && gold.u_predictor.stage_channel[s] == final_channel) begin
          assert (consume_mask == 4'd0);
          for (int j = 0; j < s; j++) begin
            assert (!gold.u_predictor.stage_valid[j]);
          end
        end
      end

      // Rice block writer, reader and output
      if (gold.u_block.write_valid && gold.u_block.write_last && gold.u_block.write_channel == final_channel) begin
        assert (consume_mask == 4'd0 && gold.u_predictor.stage_valid == '0);
      end
      if (gold.u_block.read_active && gold.u_block.read_trace_end && gold.u_block.read_channel == final_channel) begin
        assert (upstream_empty);
      end
      if (gold.u_block.mapped_valid && gold.u_block.mapped_frame_end && gold.u_block.mapped_trace_end
          && gold.u_block.mapped_channel == final_channel) begin
        assert (upstream_empty && !gold.u_block.read_active);
      end

      // Coder and packer
      if (gold.u_coder.code_valid && gold.u_coder.code_frame_end && gold.u_coder.code_trace_end
          && gold.u_coder.code_channel == final_channel) begin
        assert (upstream_empty && !gold.u_block.read_active && !gold.u_block.mapped_valid);
      end
      if (gold.u_packer.spill && gold.u_packer.spill_trace_end && gold.u_packer.spill_channel == final_channel) begin
        assert (upstream_empty && !gold.u_block.read_active && !gold.u_block.mapped_valid
                && !gold.u_coder.code_valid);
      end

      // Frame word queue
      assert (queue_count <= 3'd4);
      assert (!gold.u_framer.run || queue_count <= 3'd3);
      for (int i = 0; i < 4; i++) begin
        if (2'(2'(i) - gold.u_framer.read_pointer[1:0]) < queue_count && gold.u_framer.queue[i].last
            && gold.u_framer.queue[i].trace_end && gold.u_framer.queue[i].channel == final_channel) begin
          assert (2'(i) == 2'(gold.u_framer.write_pointer[1:0] - 2'd1));
          assert (upstream_empty && !gold.u_block.read_active && !gold.u_block.mapped_valid
                  && !gold.u_coder.code_valid && !gold.u_packer.spill);
        end
      end

      // Hand-back
      if (gold.u_framer.final_sent) begin
        assert (busy);
        assert (queue_count == 3'd0 && gold.u_framer.run);
        assert (upstream_empty && !gold.u_block.read_active && !gold.u_block.mapped_valid
                && !gold.u_coder.code_valid && !gold.u_packer.spill);
      end
      if (done) begin
        assert (idle);
      end
    end
  end

endmodule
