// Compressor miter
module comp_miter
  import fmc_pkg::*;
(
  input  logic        rst_n,
  input  logic        start_in,
  input  logic        start_half_in,
  input  logic [3:0]  start_keep_in,
  input  logic [5:0]  start_blocks_in,
  input  logic [7:0]  start_step_in,
  input  logic [3:0]  start_tx_in,
  input  logic [15:0] start_seq_in,
  input  logic [7:0]  start_tag_in,
  input  logic [4:0]  start_firings_in,
  input  logic [3:0]  start_saturated_in,
  input  logic        start_early_in,
  input  logic [31:0] read_data_in,
  input  logic        grp_ready_in,
  input  logic        test_enable
);

  logic        clk;
  logic        reset_seen = 1'b0;
  logic        start;
  logic        start_half;
  logic [3:0]  start_keep;
  logic [5:0]  start_blocks;
  logic [7:0]  start_step;
  logic [3:0]  start_tx;
  logic [15:0] start_seq;
  logic [7:0]  start_tag;
  logic [4:0]  start_firings;
  logic [3:0]  start_saturated;
  logic        start_early;
  logic [31:0] read_data;
  logic        grp_ready;
  logic        read_slot;
  logic        busy;
  logic        done;
  logic        datapath_clk;

  logic        gold_busy, gate_busy;
  logic        gold_done, gate_done;
  logic        gold_read_enable, gate_read_enable;
  logic [1:0]  gold_read_channel, gate_read_channel;
  logic [9:0]  gold_read_addr, gate_read_addr;
  logic        gold_grp_valid, gate_grp_valid;
  logic [63:0] gold_grp_data, gate_grp_data;
  logic        gold_grp_last, gate_grp_last;
  logic [1:0]  gold_grp_chan, gate_grp_chan;
  logic [1:0]  gold_grp_seg, gate_grp_seg;
  logic [12:0] gold_grp_bits, gate_grp_bits;
  logic [4:0]  gold_grp_firings, gate_grp_firings;
  logic [3:0]  gold_grp_flags, gate_grp_flags;
  logic [3:0]  gold_grp_tx, gate_grp_tx;
  logic [15:0] gold_grp_seq, gate_grp_seq;
  logic [7:0]  gold_grp_tag, gate_grp_tag;

  core_clock u_core_clock (
    .clk (clk)
  );

  // Start from a reset, then let resets come at any time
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

  // Hold scan shift off, as in functional mode
  always_comb begin
    assume (!test_enable);
  end

  // Drive the inputs from core clock flops
  always_ff @(posedge clk) begin
    start <= start_in;
    start_half <= start_half_in;
    start_keep <= start_keep_in;
    start_blocks <= start_blocks_in;
    start_step <= start_step_in;
    start_tx <= start_tx_in;
    start_seq <= start_seq_in;
    start_tag <= start_tag_in;
    start_firings <= start_firings_in;
    start_saturated <= start_saturated_in;
    start_early <= start_early_in;
    read_data <= read_data_in;
    grp_ready <= grp_ready_in;
  end

  // Start only while idle, as the half control does
  always_comb begin
    if (start) begin
      assume (!busy);
    end
  end

  // Hold the two residuals equal. The script cuts both, which removes the
  // multiplier datapaths, and the predictor equivalence proves them equal.
  always_comb begin
    assume (u_gold.residual == u_gate.residual);
  end

  // Port A slot as in the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  gold_fmc_compressor u_gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .start           (start),
    .start_half      (start_half),
    .start_keep      (start_keep),
    .start_blocks    (start_blocks),
    .start_step      (start_step),
    .start_tx        (start_tx),
    .start_seq       (start_seq),
    .start_tag       (start_tag),
    .start_firings   (start_firings),
    .start_saturated (start_saturated),
    .start_early     (start_early),
    .busy            (gold_busy),
    .done            (gold_done),
    .read_slot       (read_slot),
    .read_enable     (gold_read_enable),
    .read_channel    (gold_read_channel),
    .read_addr       (gold_read_addr),
    .read_data       (read_data),
    .grp_valid       (gold_grp_valid),
    .grp_data        (gold_grp_data),
    .grp_last        (gold_grp_last),
    .grp_chan        (gold_grp_chan),
    .grp_seg         (gold_grp_seg),
    .grp_bits        (gold_grp_bits),
    .grp_firings     (gold_grp_firings),
    .grp_flags       (gold_grp_flags),
    .grp_tx          (gold_grp_tx),
    .grp_seq         (gold_grp_seq),
    .grp_tag         (gold_grp_tag),
    .grp_ready       (grp_ready)
  );

  gate_fmc_compressor u_gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .start           (start),
    .start_half      (start_half),
    .start_keep      (start_keep),
    .start_blocks    (start_blocks),
    .start_step      (start_step),
    .start_tx        (start_tx),
    .start_seq       (start_seq),
    .start_tag       (start_tag),
    .start_firings   (start_firings),
    .start_saturated (start_saturated),
    .start_early     (start_early),
    .busy            (gate_busy),
    .done            (gate_done),
    .read_slot       (read_slot),
    .read_enable     (gate_read_enable),
    .read_channel    (gate_read_channel),
    .read_addr       (gate_read_addr),
    .read_data       (read_data),
    .grp_valid       (gate_grp_valid),
    .grp_data        (gate_grp_data),
    .grp_last        (gate_grp_last),
    .grp_chan        (gate_grp_chan),
    .grp_seg         (gate_grp_seg),
    .grp_bits        (gate_grp_bits),
    .grp_firings     (gate_grp_firings),
    .grp_flags       (gate_grp_flags),
    .grp_tx          (gate_grp_tx),
    .grp_seq         (gate_grp_seq),
    .grp_tag         (gate_grp_tag),
    .grp_ready       (grp_ready)
  );

  assign busy = gold_busy;
  assign done = gold_done;

  // Compare every output of the compressor after the first reset
  always_comb begin
    if (reset_seen && rst_n) begin
      assert (gold_busy == gate_busy);
      assert (gold_done == gate_done);
      assert (gold_read_enable == gate_read_enable);
      assert (gold_read_channel == gate_read_channel);
      assert (gold_read_addr == gate_read_addr);
      assert (gold_grp_valid == gate_grp_valid);
      assert (gold_grp_data == gate_grp_data);
      assert (gold_grp_last == gate_grp_last);
      assert (gold_grp_chan == gate_grp_chan);
      assert (gold_grp_seg == gate_grp_seg);
      assert (gold_grp_bits == gate_grp_bits);
      assert (gold_grp_firings == gate_grp_firings);
      assert (gold_grp_flags == gate_grp_flags);
      assert (gold_grp_tx == gate_grp_tx);
      assert (gold_grp_seq == gate_grp_seq);
      assert (gold_grp_tag == gate_grp_tag);
    end
  end

  // Copy the datapath clock for the harness counters
  gold_fmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // Track the window since the last start
  logic [2:0] advances;
  logic       fresh;
  logic       fresh_window;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      advances <= 3'd0;
    end else if (start) begin
      advances <= 3'd0;
    end else if (u_gold.u_predictor.advance && advances != 3'd7) begin
      advances <= advances + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      fresh_window <= 1'b0;
    end else if (start) begin
      fresh <= fresh && (start_keep == 4'd0);
      fresh_window <= fresh;
    end
  end

  // Tell whether the next residual stored by the design starts a trace
  logic next_first;

  always_comb begin
    if (u_gold.u_block.write_valid) begin
      next_first = u_gold.u_block.write_first;
    end else if (u_gold.u_predictor.stage_valid[4]) begin
      next_first = u_gold.u_predictor.stage_first[4];
    end else if (u_gold.u_predictor.stage_valid[3]) begin
      next_first = u_gold.u_predictor.stage_first[3];
    end else if (u_gold.u_predictor.stage_valid[2]) begin
      next_first = u_gold.u_predictor.stage_first[2];
    end else if (u_gold.u_predictor.stage_valid[1]) begin
      next_first = u_gold.u_predictor.stage_first[1];
    end else if (u_gold.u_predictor.stage_valid[0]) begin
      next_first = u_gold.u_predictor.stage_first[0];
    end else begin
      next_first = !u_gold.sample_pending;
    end
  end

  logic [4:0] pending_count;
  logic [4:0] gold_fill;
  logic       synced;

  assign pending_count = 5'(u_gold.u_block.write_valid) + 5'(u_gold.u_predictor.stage_valid[0]) + 5'(u_gold.u_predictor.stage_valid[1])
                         + 5'(u_gold.u_predictor.stage_valid[2]) + 5'(u_gold.u_predictor.stage_valid[3]) + 5'(u_gold.u_predictor.stage_valid[4]);
  assign gold_fill = u_gold.u_block.write_index[4:0];
  assign synced = u_gate.u_block.write_index == u_gold.u_block.write_index && u_gate.u_block.block_sum == u_gold.u_block.block_sum;

  // Strengthen the induction
  always_comb begin
    if (reset_seen) begin
      // Predictor tags
      assert (u_gold.u_predictor.step == u_gate.u_predictor.step);
      assert (u_gold.u_predictor.stage_first == u_gate.u_predictor.stage_first);
      assert (u_gold.u_predictor.stage_last == u_gate.u_predictor.stage_last);
      for (int s = 0; s <= UPDATE_DELAY; s++) begin
        assert (u_gold.u_predictor.stage_channel[s] == u_gate.u_predictor.stage_channel[s]);
      end
      assert (u_gold.u_predictor.stage_valid[2:0] == u_gate.u_predictor.stage_valid[2:0]);
      assert (u_gate.u_predictor.stage_valid[3] == (advances >= 3'd1));
      assert (u_gate.u_predictor.stage_valid[4] == (advances >= 3'd2));
      for (int k = 0; k <= 4; k++) begin
        if (u_gold.u_predictor.stage_valid[k]) begin
          assert (advances >= 3'(k + 1));
        end
        if (!u_gold.u_predictor.stage_valid[k] && advances >= 3'(k + 1)) begin
          assert (u_gold.u_predictor.stage_first[k]);
        end
      end

      // A gap ahead of a sample means that the sample starts a trace
      for (int k = 0; k <= 4; k++) begin
        if (!u_gold.u_predictor.stage_valid[k]) begin
          for (int j = 0; j < k; j++) begin
            if (u_gold.u_predictor.stage_valid[j] && (u_gold.u_predictor.stage_valid & ((5'd1 << k) - (5'd2 << j))) == 5'd0) begin
              assert (u_gold.u_predictor.stage_first[j]);
            end
          end
          if ((u_gold.u_predictor.stage_valid & ((5'd1 << k) - 5'd1)) == 5'd0) begin
            assert (!u_gold.sample_pending);
          end
        end
      end

      // Windows
      if (!busy) begin
        assert (u_gold.u_reader.consume_mask == 4'd0);
        assert (u_gold.u_predictor.stage_valid == '0);
        assert (!u_gold.u_block.write_valid && !u_gold.u_block.read_active);
        assert (gold_fill == 5'd0);
        assert (fresh || u_gold.u_predictor.stage_first == '1);
      end
      if (done) begin
        assert (u_gold.u_reader.consume_mask == 4'd0);
        assert (u_gold.u_predictor.stage_valid == '0);
        assert (!u_gold.u_block.write_valid && !u_gold.u_block.read_active);
        assert (fresh || u_gold.u_predictor.stage_first == '1);
      end
      if (fresh) begin
        assert (advances <= 3'd1);
        assert (!busy || done);
        assert (u_gold.u_reader.consume_mask == 4'd0 && u_gold.u_predictor.stage_valid == '0);
        assert (!u_gold.u_block.write_valid && !u_gold.u_block.read_active);
        assert (u_gold.u_block.write_index == 10'd0 && u_gate.u_block.write_index == 10'd0);
        assert (!u_gate.u_block.write_valid && !u_gate.u_block.read_active);
      end
      if (busy && !fresh_window) begin
        for (int k = 0; k <= 4; k++) begin
          if (advances <= 3'(k)) begin
            assert (u_gold.u_predictor.stage_first[k]);
          end
        end
      end
      if (fresh_window && advances <= 3'd6) begin
        assert (u_gold.u_block.write_index == 10'd0 && !u_gold.u_block.read_active);
        assert (u_gate.u_block.write_index <= ((advances <= 3'd3) ? 10'd0 : 10'(advances - 3'd3)));
        assert (!u_gate.u_block.read_active);
      end

      // Design buffer against the sample count
      assert (5'(gold_fill + pending_count) == u_gold.u_reader.sample_index[4:0]);
      if (u_gold.u_block.write_valid && u_gold.u_block.write_first) begin
        assert (gold_fill == 5'd0);
      end
      for (int j = 0; j <= 4; j++) begin
        if (u_gold.u_predictor.stage_valid[j] && u_gold.u_predictor.stage_first[j]) begin
          assert (5'(gold_fill + 5'(u_gold.u_block.write_valid) + 5'($countones(u_gold.u_predictor.stage_valid >> (j + 1)))) == 5'd0);
        end
      end
      if (next_first) begin
        assert (gold_fill == 5'd0);
      end

      // Write stage
      if (u_gold.u_block.write_valid) begin
        assert (advances >= 3'd6);
        assert (u_gate.u_block.write_valid);
        assert (u_gate.u_block.write_value == u_gold.u_block.write_value);
        assert (u_gate.u_block.write_first == u_gold.u_block.write_first);
        assert (u_gate.u_block.write_last == u_gold.u_block.write_last);
        assert (u_gate.u_block.write_channel == u_gold.u_block.write_channel);
      end
      if (u_gate.u_block.write_valid) begin
        assert (advances >= 3'd3);
      end
      if (u_gate.u_block.write_valid && !u_gold.u_block.write_valid) begin
        assert (next_first);
        assert (u_gate.u_block.write_first || (fresh_window && advances >= 3'd3 && advances <= 3'd5));
      end
      if (u_gate.u_predictor.stage_valid[4] && !u_gold.u_predictor.stage_valid[4] && !u_gold.u_predictor.stage_first[4]) begin
        assert (fresh_window && advances >= 3'd2 && advances <= 3'd4);
      end
      assert (synced || next_first);

      // Reader and stored values
      assert (u_gate.u_block.read_active == u_gold.u_block.read_active);
      assert (u_gate.u_block.read_index == u_gold.u_block.read_index);
      assert (u_gate.u_block.read_k == u_gold.u_block.read_k);
      assert (u_gate.u_block.read_channel == u_gold.u_block.read_channel);
      assert (u_gate.u_block.read_segment == u_gold.u_block.read_segment);
      assert (u_gate.u_block.read_segment_end == u_gold.u_block.read_segment_end);
      assert (u_gate.u_block.read_trace_end == u_gold.u_block.read_trace_end);
      for (int i = 0; i < BLOCK_SAMPLES; i++) begin
        if (5'(i) < gold_fill || (u_gold.u_block.read_active && 5'(i) >= u_gold.u_block.read_index)) begin
          assert (u_gate.u_block.block_store[i] == u_gold.u_block.block_store[i]);
        end
      end
    end
  end

  // Strengthen the induction with the reader's bookkeeping
  logic [2:0]  stored;
  logic [2:0]  in_flight;
  logic [3:0]  consume_rest;
  logic [10:0] trace_rest;
  logic [10:0] twice_outstanding;

  assign stored = u_gold.u_reader.write_pointer - u_gold.u_reader.read_pointer;
  assign in_flight = 3'(u_gold.u_reader.read_enable) + 3'(u_gold.u_reader.arrival[0]) + 3'(u_gold.u_reader.arrival[1]);
  assign consume_rest = u_gold.u_reader.consume_mask & (u_gold.u_reader.consume_mask - 4'd1);
  assign trace_rest = 11'(u_gold.u_reader.last_sample) + 11'd1 - 11'(u_gold.u_reader.sample_index) + 11'(u_gold.u_reader.odd_sample);
  assign twice_outstanding = {7'd0, u_gold.u_reader.outstanding, 1'b0};

  always_comb begin
    if (reset_seen) begin
      assert (!u_gold.sample_pending || u_gold.sample_valid);
      assert (u_gold.sample_valid == (stored != 3'd0));
      assert (stored <= 3'd4);
      assert (u_gold.u_reader.outstanding == in_flight + stored);
      assert (u_gold.u_reader.outstanding <= 3'd4);
      assert (u_gold.u_reader.odd_sample == u_gold.u_reader.sample_index[0]);
      assert (u_gold.sample_pending == (u_gold.u_reader.sample_index != 10'd0));
      if (busy) begin
        assert (!u_gold.u_reader.read_enable || read_slot);
        assert (!u_gold.u_reader.arrival[0] || !read_slot);
        assert (!u_gold.u_reader.arrival[1] || read_slot);
      end
      if (u_gold.u_reader.consume_mask == 4'd0) begin
        assert (u_gold.u_reader.fetch_mask == 4'd0);
        assert (u_gold.u_reader.outstanding == 3'd0);
        assert (!u_gold.sample_pending);
      end else begin
        assert (u_gold.u_reader.last_sample == {u_gold.u_reader.last_word, 1'b1});
        assert (u_gold.u_reader.last_word[3:0] == 4'hF);
        assert (u_gold.u_reader.sample_index <= u_gold.u_reader.last_sample);
        assert (u_gold.u_reader.fetch_word <= u_gold.u_reader.last_word);
        assert (u_gold.u_reader.fetch_mask == u_gold.u_reader.consume_mask || u_gold.u_reader.fetch_mask == consume_rest);
        assert (u_gold.u_reader.fetch_mask != 4'd0 || u_gold.u_reader.fetch_word == 9'd0);
        if (u_gold.u_reader.fetch_mask == u_gold.u_reader.consume_mask) begin
          assert (twice_outstanding + 11'(u_gold.u_reader.sample_index) == {1'b0, u_gold.u_reader.fetch_word, 1'b0} + 11'(u_gold.u_reader.odd_sample));
        end else begin
          assert (twice_outstanding == trace_rest + {1'b0, u_gold.u_reader.fetch_word, 1'b0});
        end
      end
    end
  end


  // Upstream state at the final frame
  logic [1:0] final_channel;
  logic       drained;
  logic       idle_block;

  assign final_channel = u_gold.u_framer.final_channel;
  assign drained = u_gold.u_reader.consume_mask == 4'd0 && u_gold.u_predictor.stage_valid == '0
                   && u_gold.u_predictor.stage_first == '1 && !u_gold.u_block.write_valid;
  assign idle_block = drained && !u_gold.u_block.read_active;

  always_comb begin
    if (reset_seen && rst_n && u_gold.final_sent) begin
      assert (busy);
      assert (idle_block);
    end
  end

  // Mark the last residual of the half at every stage
  logic [4:0] marker_stage;
  logic       marker_write;
  logic       marker_read;
  logic       marker_mapped;
  logic       marker_code;
  logic       marker_spill;
  logic [3:0] marker_queue;
  logic       marker_any;
  logic       predictor_drained;

  logic [1:0] queue_offset [4];

  always_comb begin
    for (int k = 0; k <= 4; k++) begin
      marker_stage[k] = u_gold.u_predictor.stage_valid[k] && u_gold.u_predictor.stage_last[k]
                        && u_gold.u_predictor.stage_channel[k] == final_channel;
    end
    for (int i = 0; i < 4; i++) begin
      queue_offset[i] = 2'(i) - u_gold.u_framer.read_pointer[1:0];
      marker_queue[i] = {1'b0, queue_offset[i]} < u_gold.u_framer.count
                        && u_gold.u_framer.queue[i].last && u_gold.u_framer.queue[i].trace_end
                        && u_gold.u_framer.queue[i].channel == final_channel;
    end
  end

  assign marker_write = u_gold.u_block.write_valid && u_gold.u_block.write_last
                        && u_gold.u_block.write_channel == final_channel;
  assign marker_read = u_gold.u_block.read_active && u_gold.u_block.read_trace_end
                       && u_gold.u_block.read_channel == final_channel;
  assign marker_mapped = u_gold.u_block.mapped_valid && u_gold.u_block.mapped_frame_end
                         && u_gold.u_block.mapped_trace_end && u_gold.u_block.mapped_channel == final_channel;
  assign marker_code = u_gold.u_coder.code_valid && u_gold.u_coder.code_frame_end
                       && u_gold.u_coder.code_trace_end && u_gold.u_coder.code_channel == final_channel;
  assign marker_spill = u_gold.u_packer.spill && u_gold.u_packer.spill_trace_end
                        && u_gold.u_packer.spill_channel == final_channel;
  assign marker_any = marker_stage != '0 || marker_write || marker_read || marker_mapped || marker_code
                      || marker_spill || marker_queue != '0;
  assign predictor_drained = u_gold.u_reader.consume_mask == 4'd0 && u_gold.u_predictor.stage_valid == '0
                             && u_gold.u_predictor.stage_first == '1;

  // Strengthen the induction
  always_comb begin
    if (reset_seen) begin
      // Channel order of the reader
      if (u_gold.u_reader.consume_mask != 4'd0) begin
        assert ((u_gold.u_reader.consume_mask >> final_channel) == 4'd1);
      end

      // Predictor tags
      for (int k = 0; k <= 4; k++) begin
        if (u_gold.u_predictor.stage_valid[k]) begin
          assert (advances >= 3'(k + 1));
        end
        if (!u_gold.u_predictor.stage_valid[k] && advances >= 3'(k + 1)) begin
          assert (u_gold.u_predictor.stage_first[k]);
        end
        if (marker_stage[k]) begin
          assert (u_gold.u_reader.consume_mask == 4'd0);
          assert ((u_gold.u_predictor.stage_valid & 5'((5'd1 << k) - 5'd1)) == 5'd0);
        end
      end

      // Marker stages
      if (marker_any) begin
        assert (busy && !done && !u_gold.final_sent);
      end
      if (marker_write) begin
        assert (predictor_drained);
      end
      if (marker_read) begin
        assert (predictor_drained && !u_gold.u_block.write_valid);
      end
      if (marker_mapped) begin
        assert (idle_block);
      end
      if (marker_code) begin
        assert (idle_block && !u_gold.u_block.mapped_valid);
        assert (!marker_mapped);
      end
      if (marker_spill) begin
        assert (idle_block && !u_gold.u_block.mapped_valid && !u_gold.u_coder.code_valid);
        assert (marker_queue == '0);
      end
      if (marker_queue != '0) begin
        assert (idle_block && !u_gold.u_block.mapped_valid && !u_gold.u_coder.code_valid);
        assert (!u_gold.u_packer.spill);
      end
      if (!busy || done || u_gold.final_sent) begin
        assert (!marker_any);
      end

      // One marker at a time, and the last word queued
      assert ($countones({marker_stage, marker_write, marker_read, marker_mapped, marker_code, marker_spill, marker_queue}) <= 1);
      for (int i = 0; i < 4; i++) begin
        if (marker_queue[i]) begin
          assert ({1'b0, queue_offset[i]} == u_gold.u_framer.count - 3'd1);
        end
      end

      // Frame queue
      assert (u_gold.u_framer.count <= 3'd4);
      if (u_gold.run) begin
        assert (u_gold.u_framer.count <= 3'd3);
      end
    end
  end


  // Keep the two compressors' state equal outside the block buffer
  logic [1:0] gate_queue_offset [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      gate_queue_offset[i] = 2'(i) - u_gold.u_framer.read_pointer[1:0];
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (u_gold.u_reader.half == u_gate.u_reader.half);
      assert (u_gold.u_reader.fetch_mask == u_gate.u_reader.fetch_mask);
      assert (u_gold.u_reader.fetch_word == u_gate.u_reader.fetch_word);
      assert (u_gold.u_reader.last_word == u_gate.u_reader.last_word);
      assert (u_gold.u_reader.read_enable == u_gate.u_reader.read_enable);
      assert (u_gold.u_reader.read_channel == u_gate.u_reader.read_channel);
      assert (u_gold.u_reader.read_addr == u_gate.u_reader.read_addr);
      assert (u_gold.u_reader.outstanding == u_gate.u_reader.outstanding);
      assert (u_gold.u_reader.arrival == u_gate.u_reader.arrival);
      assert (u_gold.u_reader.write_pointer == u_gate.u_reader.write_pointer);
      assert (u_gold.u_reader.read_pointer == u_gate.u_reader.read_pointer);
      assert (u_gold.u_reader.sample_valid == u_gate.u_reader.sample_valid);
      assert (u_gold.u_reader.odd_sample == u_gate.u_reader.odd_sample);
      assert (u_gold.u_reader.consume_mask == u_gate.u_reader.consume_mask);
      assert (u_gold.u_reader.sample_index == u_gate.u_reader.sample_index);
      assert (u_gold.u_reader.sample_pending == u_gate.u_reader.sample_pending);
      assert (u_gold.u_reader.last_sample == u_gate.u_reader.last_sample);

      assert (u_gold.u_block.mapped_valid == u_gate.u_block.mapped_valid);
      assert (u_gold.u_block.mapped_value == u_gate.u_block.mapped_value);
      assert (u_gold.u_block.mapped_k == u_gate.u_block.mapped_k);
      assert (u_gold.u_block.mapped_block_start == u_gate.u_block.mapped_block_start);
      assert (u_gold.u_block.mapped_frame_end == u_gate.u_block.mapped_frame_end);
      assert (u_gold.u_block.mapped_trace_end == u_gate.u_block.mapped_trace_end);
      assert (u_gold.u_block.mapped_channel == u_gate.u_block.mapped_channel);
      assert (u_gold.u_block.mapped_segment == u_gate.u_block.mapped_segment);

      assert (u_gold.u_coder.code_valid == u_gate.u_coder.code_valid);
      assert (u_gold.u_coder.code_bits == u_gate.u_coder.code_bits);
      assert (u_gold.u_coder.code_length == u_gate.u_coder.code_length);
      assert (u_gold.u_coder.code_frame_end == u_gate.u_coder.code_frame_end);
      assert (u_gold.u_coder.code_trace_end == u_gate.u_coder.code_trace_end);
      assert (u_gold.u_coder.code_channel == u_gate.u_coder.code_channel);
      assert (u_gold.u_coder.code_segment == u_gate.u_coder.code_segment);

      assert (u_gold.u_packer.pending == u_gate.u_packer.pending);
      assert (u_gold.u_packer.fill == u_gate.u_packer.fill);
      assert (u_gold.u_packer.frame_bits == u_gate.u_packer.frame_bits);
      assert (u_gold.u_packer.spill == u_gate.u_packer.spill);
      assert (u_gold.u_packer.spill_bits == u_gate.u_packer.spill_bits);
      assert (u_gold.u_packer.spill_channel == u_gate.u_packer.spill_channel);
      assert (u_gold.u_packer.spill_segment == u_gate.u_packer.spill_segment);
      assert (u_gold.u_packer.spill_trace_end == u_gate.u_packer.spill_trace_end);

      assert (u_gold.u_framer.write_pointer == u_gate.u_framer.write_pointer);
      assert (u_gold.u_framer.read_pointer == u_gate.u_framer.read_pointer);
      assert (u_gold.u_framer.run == u_gate.u_framer.run);
      assert (u_gold.u_framer.ready_returned == u_gate.u_framer.ready_returned);
      assert (u_gold.u_framer.credit == u_gate.u_framer.credit);
      assert (u_gold.u_framer.saturated == u_gate.u_framer.saturated);
      assert (u_gold.u_framer.early == u_gate.u_framer.early);
      assert (u_gold.u_framer.final_channel == u_gate.u_framer.final_channel);
      assert (u_gold.u_framer.final_sent == u_gate.u_framer.final_sent);
      for (int i = 0; i < 4; i++) begin
        if ({1'b0, gate_queue_offset[i]} < u_gold.u_framer.count) begin
          assert (u_gold.u_framer.queue[i] == u_gate.u_framer.queue[i]);
        end
      end
    end
  end

endmodule
