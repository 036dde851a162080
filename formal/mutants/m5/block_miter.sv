// Predictor and Rice block buffer miter
module block_miter
  import fmc_pkg::*;
(
  input  logic                rst_n,
  input  logic                start_in,
  input  logic                start_half_in,
  input  logic [3:0]          start_keep_in,
  input  logic [5:0]          start_blocks_in,
  input  logic [7:0]          start_step_in,
  input  logic                run_in,
  input  logic                final_sent_in,
  input  logic [SUM_BITS-1:0] residual_in,
  input  logic                test_enable
);

  logic                   clk;
  logic                   reset_seen = 1'b0;
  logic                   start;
  logic                   start_half;
  logic [3:0]             start_keep;
  logic [5:0]             start_blocks;
  logic [7:0]             start_step;
  logic                   run;
  logic                   final_sent;
  logic [SUM_BITS-1:0]    residual;
  logic                   busy;
  logic                   done;
  logic                   datapath_clk;
  logic                   read_slot;
  logic                   read_enable;
  logic [1:0]             read_channel;
  logic [9:0]             read_addr;
  logic                   sample_valid;
  logic                   sample_pending;
  logic [SUM_BITS-1:0]    sample;
  logic                   sample_first;
  logic                   sample_last;
  logic [1:0]             sample_channel;

  logic                   gold_sample_take, gate_sample_take;
  logic                   gold_residual_write, gate_residual_write;
  logic                   gold_residual_first, gate_residual_first;
  logic                   gold_residual_last, gate_residual_last;
  logic [1:0]             gold_residual_channel, gate_residual_channel;

  logic                   gold_mapped_valid, gate_mapped_valid;
  logic [SUM_BITS-1:0]    gold_mapped_value, gate_mapped_value;
  logic [RICE_K_BITS-1:0] gold_mapped_k, gate_mapped_k;
  logic                   gold_mapped_block_start, gate_mapped_block_start;
  logic                   gold_mapped_frame_end, gate_mapped_frame_end;
  logic                   gold_mapped_trace_end, gate_mapped_trace_end;
  logic [1:0]             gold_mapped_channel, gate_mapped_channel;
  logic [1:0]             gold_mapped_segment, gate_mapped_segment;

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

  // Drive the inputs from core clock flops. The residual value is free,
  // because both predictors compute the same one.
  always_ff @(posedge clk) begin
    start <= start_in;
    start_half <= start_half_in;
    start_keep <= start_keep_in;
    start_blocks <= start_blocks_in;
    start_step <= start_step_in;
    run <= run_in;
    final_sent <= final_sent_in;
    residual <= residual_in;
  end

  // Start only while idle, as the half control does
  always_comb begin
    if (start) begin
      assume (!busy);
    end
  end

  // Send the final frame only after the last block has been read out, as
  // the coder, packer and framer do. By then the predictor has advanced at
  // least five times past the last sample, so it holds bubbles only.
  always_comb begin
    if (final_sent) begin
      assume (busy);
      assume (u_reader.consume_mask == 4'd0);
      assume (gold.stage_valid == '0 && gold.stage_first == '1);
      assume (!gold_block.write_valid && !gold_block.read_active);
    end
  end

  // Port A slot as in the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  // Half tracking and clock gate as in the compressor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= (start && (start_keep == 4'd0)) || final_sent;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  gold_fmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // One reader serves both, since sample_take is the same in both
  gold_fmc_sample_reader u_reader (
    .clk            (datapath_clk),
    .rst_n          (rst_n),
    .start          (start),
    .start_half     (start_half),
    .start_keep     (start_keep),
    .start_blocks   (start_blocks),
    .read_slot      (read_slot),
    .read_enable    (read_enable),
    .read_channel   (read_channel),
    .read_addr      (read_addr),
    .read_data      (32'd0),
    .sample_take    (gold_sample_take),
    .sample_valid   (sample_valid),
    .sample_pending (sample_pending),
    .sample         (sample),
    .sample_first   (sample_first),
    .sample_last    (sample_last),
    .sample_channel (sample_channel)
  );

  gold_fmc_predictor gold (
    .clk              (datapath_clk),
    .rst_n            (rst_n),
    .start            (start),
    .start_step       (start_step),
    .run              (run),
    .sample_valid     (sample_valid),
    .sample_pending   (sample_pending),
    .sample           (sample),
    .sample_first     (sample_first),
    .sample_last      (sample_last),
    .sample_channel   (sample_channel),
    .sample_take      (gold_sample_take),
    .residual_write   (gold_residual_write),
    .residual         (),
    .residual_first   (gold_residual_first),
    .residual_last    (gold_residual_last),
    .residual_channel (gold_residual_channel)
  );

  gate_fmc_predictor gate (
    .clk              (datapath_clk),
    .rst_n            (rst_n),
    .start            (start),
    .start_step       (start_step),
    .run              (run),
    .sample_valid     (sample_valid),
    .sample_pending   (sample_pending),
    .sample           (sample),
    .sample_first     (sample_first),
    .sample_last      (sample_last),
    .sample_channel   (sample_channel),
    .sample_take      (gate_sample_take),
    .residual_write   (gate_residual_write),
    .residual         (),
    .residual_first   (gate_residual_first),
    .residual_last    (gate_residual_last),
    .residual_channel (gate_residual_channel)
  );

  gold_fmc_rice_block gold_block (
    .clk                (datapath_clk),
    .rst_n              (rst_n),
    .start              (start),
    .run                (run),
    .residual_write     (gold_residual_write),
    .residual           (residual),
    .residual_first     (gold_residual_first),
    .residual_last      (gold_residual_last),
    .residual_channel   (gold_residual_channel),
    .mapped_valid       (gold_mapped_valid),
    .mapped_value       (gold_mapped_value),
    .mapped_k           (gold_mapped_k),
    .mapped_block_start (gold_mapped_block_start),
    .mapped_frame_end   (gold_mapped_frame_end),
    .mapped_trace_end   (gold_mapped_trace_end),
    .mapped_channel     (gold_mapped_channel),
    .mapped_segment     (gold_mapped_segment)
  );

  gate_fmc_rice_block gate_block (
    .clk                (datapath_clk),
    .rst_n              (rst_n),
    .start              (start),
    .run                (run),
    .residual_write     (gate_residual_write),
    .residual           (residual),
    .residual_first     (gate_residual_first),
    .residual_last      (gate_residual_last),
    .residual_channel   (gate_residual_channel),
    .mapped_valid       (gate_mapped_valid),
    .mapped_value       (gate_mapped_value),
    .mapped_k           (gate_mapped_k),
    .mapped_block_start (gate_mapped_block_start),
    .mapped_frame_end   (gate_mapped_frame_end),
    .mapped_trace_end   (gate_mapped_trace_end),
    .mapped_channel     (gate_mapped_channel),
    .mapped_segment     (gate_mapped_segment)
  );

  // Compare every output of the block buffer after the first reset
  always_comb begin
    if (reset_seen && rst_n) begin
      assert (gold_sample_take == gate_sample_take);
      assert (gold_mapped_valid == gate_mapped_valid);
      assert (gold_mapped_value == gate_mapped_value);
      assert (gold_mapped_k == gate_mapped_k);
      assert (gold_mapped_block_start == gate_mapped_block_start);
      assert (gold_mapped_frame_end == gate_mapped_frame_end);
      assert (gold_mapped_trace_end == gate_mapped_trace_end);
      assert (gold_mapped_channel == gate_mapped_channel);
      assert (gold_mapped_segment == gate_mapped_segment);
    end
  end

  // Track the window since the last start
  logic [2:0] advances;
  logic       fresh;
  logic       fresh_window;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      advances <= 3'd0;
    end else if (start) begin
      advances <= 3'd0;
    end else if (gold.advance && advances != 3'd7) begin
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
    if (gold_block.write_valid) begin
      next_first = gold_block.write_first;
    end else if (gold.stage_valid[4]) begin
      next_first = gold.stage_first[4];
    end else if (gold.stage_valid[3]) begin
      next_first = gold.stage_first[3];
    end else if (gold.stage_valid[2]) begin
      next_first = gold.stage_first[2];
    end else if (gold.stage_valid[1]) begin
      next_first = gold.stage_first[1];
    end else if (gold.stage_valid[0]) begin
      next_first = gold.stage_first[0];
    end else begin
      next_first = !sample_pending;
    end
  end

  logic [4:0] pending_count;
  logic [4:0] gold_fill;
  logic       synced;

  assign pending_count = 5'(gold_block.write_valid) + 5'(gold.stage_valid[0]) + 5'(gold.stage_valid[1])
                         + 5'(gold.stage_valid[2]) + 5'(gold.stage_valid[3]) + 5'(gold.stage_valid[4]);
  assign gold_fill = gold_block.write_index[4:0];
  assign synced = gate_block.write_index == gold_block.write_index && gate_block.block_sum == gold_block.block_sum;

  // Strengthen the induction
  always_comb begin
    if (reset_seen) begin
      // Predictor tags
      assert (gold.step == gate.step);
      assert (gold.stage_first == gate.stage_first);
      assert (gold.stage_last == gate.stage_last);
      for (int s = 0; s <= UPDATE_DELAY; s++) begin
        assert (gold.stage_channel[s] == gate.stage_channel[s]);
      end
      assert (gold.stage_valid[2:0] == gate.stage_valid[2:0]);
      assert (gate.stage_valid[3] == (advances >= 3'd1));
      assert (gate.stage_valid[4] == (advances >= 3'd2));
      for (int k = 0; k <= 4; k++) begin
        if (gold.stage_valid[k]) begin
          assert (advances >= 3'(k + 1));
        end
        if (!gold.stage_valid[k] && advances >= 3'(k + 1)) begin
          assert (gold.stage_first[k]);
        end
      end

      // A gap ahead of a sample means that the sample starts a trace
      for (int k = 0; k <= 4; k++) begin
        if (!gold.stage_valid[k]) begin
          for (int j = 0; j < k; j++) begin
            if (gold.stage_valid[j] && (gold.stage_valid & ((5'd1 << k) - (5'd2 << j))) == 5'd0) begin
              assert (gold.stage_first[j]);
            end
          end
          if ((gold.stage_valid & ((5'd1 << k) - 5'd1)) == 5'd0) begin
            assert (!sample_pending);
          end
        end
      end

      // Windows
      if (!busy) begin
        assert (u_reader.consume_mask == 4'd0);
        assert (gold.stage_valid == '0);
        assert (!gold_block.write_valid && !gold_block.read_active);
        assert (gold_fill == 5'd0);
        assert (fresh || gold.stage_first == '1);
      end
      if (done) begin
        assert (u_reader.consume_mask == 4'd0);
        assert (gold.stage_valid == '0);
        assert (!gold_block.write_valid && !gold_block.read_active);
        assert (fresh || gold.stage_first == '1);
      end
      if (fresh) begin
        assert (advances <= 3'd1);
        assert (!busy || done);
        assert (u_reader.consume_mask == 4'd0 && gold.stage_valid == '0);
        assert (!gold_block.write_valid && !gold_block.read_active);
        assert (gold_block.write_index == 10'd0 && gate_block.write_index == 10'd0);
        assert (!gate_block.write_valid && !gate_block.read_active);
      end
      if (busy && !fresh_window) begin
        for (int k = 0; k <= 4; k++) begin
          if (advances <= 3'(k)) begin
            assert (gold.stage_first[k]);
          end
        end
      end
      if (fresh_window && advances <= 3'd6) begin
        assert (gold_block.write_index == 10'd0 && !gold_block.read_active);
        assert (gate_block.write_index <= ((advances <= 3'd3) ? 10'd0 : 10'(advances - 3'd3)));
        assert (!gate_block.read_active);
      end

      // Design buffer against the sample count
      assert (5'(gold_fill + pending_count) == u_reader.sample_index[4:0]);
      if (gold_block.write_valid && gold_block.write_first) begin
        assert (gold_fill == 5'd0);
      end
      for (int j = 0; j <= 4; j++) begin
        if (gold.stage_valid[j] && gold.stage_first[j]) begin
          assert (5'(gold_fill + 5'(gold_block.write_valid) + 5'($countones(gold.stage_valid >> (j + 1)))) == 5'd0);
        end
      end
      if (next_first) begin
        assert (gold_fill == 5'd0);
      end

      // Write stage
      if (gold_block.write_valid) begin
        assert (advances >= 3'd6);
        assert (gate_block.write_valid);
        assert (gate_block.write_value == gold_block.write_value);
        assert (gate_block.write_first == gold_block.write_first);
        assert (gate_block.write_last == gold_block.write_last);
        assert (gate_block.write_channel == gold_block.write_channel);
      end
      if (gate_block.write_valid) begin
        assert (advances >= 3'd3);
      end
      if (gate_block.write_valid && !gold_block.write_valid) begin
        assert (next_first);
        assert (gate_block.write_first || (fresh_window && advances >= 3'd3 && advances <= 3'd5));
      end
      if (gate.stage_valid[4] && !gold.stage_valid[4] && !gold.stage_first[4]) begin
        assert (fresh_window && advances >= 3'd2 && advances <= 3'd4);
      end
      assert (synced || next_first);

      // Reader and stored values
      assert (gate_block.read_active == gold_block.read_active);
      assert (gate_block.read_index == gold_block.read_index);
      assert (gate_block.read_k == gold_block.read_k);
      assert (gate_block.read_channel == gold_block.read_channel);
      assert (gate_block.read_segment == gold_block.read_segment);
      assert (gate_block.read_segment_end == gold_block.read_segment_end);
      assert (gate_block.read_trace_end == gold_block.read_trace_end);
      for (int i = 0; i < BLOCK_SAMPLES; i++) begin
        if (5'(i) < gold_fill || (gold_block.read_active && 5'(i) >= gold_block.read_index)) begin
          assert (gate_block.block_store[i] == gold_block.block_store[i]);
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

  assign stored = u_reader.write_pointer - u_reader.read_pointer;
  assign in_flight = 3'(u_reader.read_enable) + 3'(u_reader.arrival[0]) + 3'(u_reader.arrival[1]);
  assign consume_rest = u_reader.consume_mask & (u_reader.consume_mask - 4'd1);
  assign trace_rest = 11'(u_reader.last_sample) + 11'd1 - 11'(u_reader.sample_index) + 11'(u_reader.odd_sample);
  assign twice_outstanding = {7'd0, u_reader.outstanding, 1'b0};

  always_comb begin
    if (reset_seen) begin
      assert (!sample_pending || sample_valid);
      assert (sample_valid == (stored != 3'd0));
      assert (stored <= 3'd4);
      assert (u_reader.outstanding == in_flight + stored);
      assert (u_reader.outstanding <= 3'd4);
      assert (u_reader.odd_sample == u_reader.sample_index[0]);
      assert (sample_pending == (u_reader.sample_index != 10'd0));
      if (busy) begin
        assert (!u_reader.read_enable || read_slot);
        assert (!u_reader.arrival[0] || !read_slot);
        assert (!u_reader.arrival[1] || read_slot);
      end
      if (u_reader.consume_mask == 4'd0) begin
        assert (u_reader.fetch_mask == 4'd0);
        assert (u_reader.outstanding == 3'd0);
        assert (!sample_pending);
      end else begin
        assert (u_reader.last_sample == {u_reader.last_word, 1'b1});
        assert (u_reader.last_word[3:0] == 4'hF);
        assert (u_reader.sample_index <= u_reader.last_sample);
        assert (u_reader.fetch_word <= u_reader.last_word);
        assert (u_reader.fetch_mask == u_reader.consume_mask || u_reader.fetch_mask == consume_rest);
        assert (u_reader.fetch_mask != 4'd0 || u_reader.fetch_word == 9'd0);
        if (u_reader.fetch_mask == u_reader.consume_mask) begin
          assert (twice_outstanding + 11'(u_reader.sample_index) == {1'b0, u_reader.fetch_word, 1'b0} + 11'(u_reader.odd_sample));
        end else begin
          assert (twice_outstanding == trace_rest + {1'b0, u_reader.fetch_word, 1'b0});
        end
      end
    end
  end

`ifdef REACH
  // Reach the extra writes and the half end that the proof covers
  always_comb begin
    if (reset_seen && rst_n) begin
      cover (gate_block.store_write && !gold_block.store_write && gate_block.write_first);
      cover (gate_block.store_write && !gold_block.store_write && !gate_block.write_first);
      cover (gold_block.block_end);
      cover (gate_block.store_write && !gold_block.store_write && gold_block.read_active && gold_block.read_index == 5'd0);
    end
  end
`endif

endmodule
