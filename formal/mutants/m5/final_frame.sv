// Final frame against the compressor pipeline
module final_frame
  import fmc_pkg::*;
(
  input  logic        rst_n,
  input  logic        start_in,
  input  logic        start_half_in,
  input  logic [3:0]  start_keep_in,
  input  logic [5:0]  start_blocks_in,
  input  logic [7:0]  start_step_in,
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
  logic [31:0] read_data;
  logic        grp_ready;
  logic        read_slot;
  logic        busy;
  logic        done;
  logic        read_enable;
  logic [1:0]  read_channel;
  logic [9:0]  read_addr;
  logic        grp_valid;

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
    read_data <= read_data_in;
    grp_ready <= grp_ready_in;
  end

  // Start only while idle, as the half control does
  always_comb begin
    if (start) begin
      assume (!busy);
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

  gold_fmc_compressor u_compressor (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .start           (start),
    .start_half      (start_half),
    .start_keep      (start_keep),
    .start_blocks    (start_blocks),
    .start_step      (start_step),
    .start_tx        (4'd0),
    .start_seq       (16'd0),
    .start_tag       (8'd0),
    .start_firings   (5'd0),
    .start_saturated (4'd0),
    .start_early     (1'b0),
    .busy            (busy),
    .done            (done),
    .read_slot       (read_slot),
    .read_enable     (read_enable),
    .read_channel    (read_channel),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .grp_valid       (grp_valid),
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

  // Upstream state at the final frame
  logic [1:0] final_channel;
  logic       drained;
  logic       idle_block;

  assign final_channel = u_compressor.u_framer.final_channel;
  assign drained = u_compressor.u_reader.consume_mask == 4'd0 && u_compressor.u_predictor.stage_valid == '0
                   && u_compressor.u_predictor.stage_first == '1 && !u_compressor.u_block.write_valid;
  assign idle_block = drained && !u_compressor.u_block.read_active;

  always_comb begin
    if (reset_seen && rst_n && u_compressor.final_sent) begin
      assert (busy);
      assert (idle_block);
    end
  end

  // Count advances since the last start, on a copy of the datapath clock
  logic       datapath_clk;
  logic [2:0] advances;

  gold_fmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      advances <= 3'd0;
    end else if (start) begin
      advances <= 3'd0;
    end else if (u_compressor.u_predictor.advance && advances != 3'd7) begin
      advances <= advances + 3'd1;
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
      marker_stage[k] = u_compressor.u_predictor.stage_valid[k] && u_compressor.u_predictor.stage_last[k]
                        && u_compressor.u_predictor.stage_channel[k] == final_channel;
    end
    for (int i = 0; i < 4; i++) begin
      queue_offset[i] = 2'(i) - u_compressor.u_framer.read_pointer[1:0];
      marker_queue[i] = {1'b0, queue_offset[i]} < u_compressor.u_framer.count
                        && u_compressor.u_framer.queue[i].last && u_compressor.u_framer.queue[i].trace_end
                        && u_compressor.u_framer.queue[i].channel == final_channel;
    end
  end

  assign marker_write = u_compressor.u_block.write_valid && u_compressor.u_block.write_last
                        && u_compressor.u_block.write_channel == final_channel;
  assign marker_read = u_compressor.u_block.read_active && u_compressor.u_block.read_trace_end
                       && u_compressor.u_block.read_channel == final_channel;
  assign marker_mapped = u_compressor.u_block.mapped_valid && u_compressor.u_block.mapped_frame_end
                         && u_compressor.u_block.mapped_trace_end && u_compressor.u_block.mapped_channel == final_channel;
  assign marker_code = u_compressor.u_coder.code_valid && u_compressor.u_coder.code_frame_end
                       && u_compressor.u_coder.code_trace_end && u_compressor.u_coder.code_channel == final_channel;
  assign marker_spill = u_compressor.u_packer.spill && u_compressor.u_packer.spill_trace_end
                        && u_compressor.u_packer.spill_channel == final_channel;
  assign marker_any = marker_stage != '0 || marker_write || marker_read || marker_mapped || marker_code
                      || marker_spill || marker_queue != '0;
  assign predictor_drained = u_compressor.u_reader.consume_mask == 4'd0 && u_compressor.u_predictor.stage_valid == '0
                             && u_compressor.u_predictor.stage_first == '1;

  // Strengthen the induction
  always_comb begin
    if (reset_seen) begin
      // Channel order of the reader
      if (u_compressor.u_reader.consume_mask != 4'd0) begin
        assert ((u_compressor.u_reader.consume_mask >> final_channel) == 4'd1);
      end

      // Predictor tags
      for (int k = 0; k <= 4; k++) begin
        if (u_compressor.u_predictor.stage_valid[k]) begin
          assert (advances >= 3'(k + 1));
        end
        if (!u_compressor.u_predictor.stage_valid[k] && advances >= 3'(k + 1)) begin
          assert (u_compressor.u_predictor.stage_first[k]);
        end
        if (marker_stage[k]) begin
          assert (u_compressor.u_reader.consume_mask == 4'd0);
          assert ((u_compressor.u_predictor.stage_valid & 5'((5'd1 << k) - 5'd1)) == 5'd0);
        end
      end

      // Marker stages
      if (marker_any) begin
        assert (busy && !done && !u_compressor.final_sent);
      end
      if (marker_write) begin
        assert (predictor_drained);
      end
      if (marker_read) begin
        assert (predictor_drained && !u_compressor.u_block.write_valid);
      end
      if (marker_mapped) begin
        assert (idle_block);
      end
      if (marker_code) begin
        assert (idle_block && !u_compressor.u_block.mapped_valid);
        assert (!marker_mapped);
      end
      if (marker_spill) begin
        assert (idle_block && !u_compressor.u_block.mapped_valid && !u_compressor.u_coder.code_valid);
        assert (marker_queue == '0);
      end
      if (marker_queue != '0) begin
        assert (idle_block && !u_compressor.u_block.mapped_valid && !u_compressor.u_coder.code_valid);
        assert (!u_compressor.u_packer.spill);
      end
      if (!busy || done || u_compressor.final_sent) begin
        assert (!marker_any);
      end

      // One marker at a time, and the last word queued
      assert ($countones({marker_stage, marker_write, marker_read, marker_mapped, marker_code, marker_spill, marker_queue}) <= 1);
      for (int i = 0; i < 4; i++) begin
        if (marker_queue[i]) begin
          assert ({1'b0, queue_offset[i]} == u_compressor.u_framer.count - 3'd1);
        end
      end

      // Frame queue
      assert (u_compressor.u_framer.count <= 3'd4);
      if (u_compressor.run) begin
        assert (u_compressor.u_framer.count <= 3'd3);
      end
    end
  end

  // Strengthen the induction with the reader's bookkeeping
  logic [2:0]  stored;
  logic [2:0]  in_flight;
  logic [3:0]  consume_rest;
  logic [10:0] trace_rest;
  logic [10:0] twice_outstanding;

  assign stored = u_compressor.u_reader.write_pointer - u_compressor.u_reader.read_pointer;
  assign in_flight = 3'(u_compressor.u_reader.read_enable) + 3'(u_compressor.u_reader.arrival[0]) + 3'(u_compressor.u_reader.arrival[1]);
  assign consume_rest = u_compressor.u_reader.consume_mask & (u_compressor.u_reader.consume_mask - 4'd1);
  assign trace_rest = 11'(u_compressor.u_reader.last_sample) + 11'd1 - 11'(u_compressor.u_reader.sample_index) + 11'(u_compressor.u_reader.odd_sample);
  assign twice_outstanding = {7'd0, u_compressor.u_reader.outstanding, 1'b0};

  always_comb begin
    if (reset_seen) begin
      assert (!u_compressor.u_reader.sample_pending || u_compressor.u_reader.sample_valid);
      assert (u_compressor.u_reader.sample_valid == (stored != 3'd0));
      assert (stored <= 3'd4);
      assert (u_compressor.u_reader.outstanding == in_flight + stored);
      assert (u_compressor.u_reader.outstanding <= 3'd4);
      assert (u_compressor.u_reader.odd_sample == u_compressor.u_reader.sample_index[0]);
      assert (u_compressor.u_reader.sample_pending == (u_compressor.u_reader.sample_index != 10'd0));
      if (busy) begin
        assert (!u_compressor.u_reader.read_enable || read_slot);
        assert (!u_compressor.u_reader.arrival[0] || !read_slot);
        assert (!u_compressor.u_reader.arrival[1] || read_slot);
      end
      if (u_compressor.u_reader.consume_mask == 4'd0) begin
        assert (u_compressor.u_reader.fetch_mask == 4'd0);
        assert (u_compressor.u_reader.outstanding == 3'd0);
        assert (!u_compressor.u_reader.sample_pending);
      end else begin
        assert (u_compressor.u_reader.last_sample == {u_compressor.u_reader.last_word, 1'b1});
        assert (u_compressor.u_reader.last_word[3:0] == 4'hF);
        assert (u_compressor.u_reader.sample_index <= u_compressor.u_reader.last_sample);
        assert (u_compressor.u_reader.fetch_word <= u_compressor.u_reader.last_word);
        assert (u_compressor.u_reader.fetch_mask == u_compressor.u_reader.consume_mask || u_compressor.u_reader.fetch_mask == consume_rest);
        assert (u_compressor.u_reader.fetch_mask != 4'd0 || u_compressor.u_reader.fetch_word == 9'd0);
        if (u_compressor.u_reader.fetch_mask == u_compressor.u_reader.consume_mask) begin
          assert (twice_outstanding + 11'(u_compressor.u_reader.sample_index) == {1'b0, u_compressor.u_reader.fetch_word, 1'b0} + 11'(u_compressor.u_reader.odd_sample));
        end else begin
          assert (twice_outstanding == trace_rest + {1'b0, u_compressor.u_reader.fetch_word, 1'b0});
        end
      end
    end
  end

`ifdef REACH
  // Steer the search to one half of one trace of one block
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (start) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    assume (start_in == (reset_seen && rst_n && !started && !start));
    assume (start_keep_in == 4'd1 && start_blocks_in == 6'd1);
    assume (rst_n == reset_seen && grp_ready_in);
  end

  // Reach the marks of the final trace
  always_comb begin
    if (reset_seen && rst_n) begin
      cover (marker_stage[0]);
      cover (marker_write);
      cover (marker_read);
    end
  end
`endif

endmodule
