// Compressor miter from the Rice block inputs
module miter_back_end
  import fmc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                start,
  input  logic                start_half,
  input  logic [3:0]          start_keep,
  input  logic [5:0]          start_blocks,
  input  logic [7:0]          start_step,
  input  logic [3:0]          start_tx,
  input  logic [15:0]         start_seq,
  input  logic [7:0]          start_tag,
  input  logic [4:0]          start_firings,
  input  logic [3:0]          start_saturated,
  input  logic                start_early,
  input  logic                read_slot,
  input  logic [31:0]         read_data,
  input  logic                grp_ready,
  input  logic                sample_take,
  input  logic                residual_write,
  input  logic [SUM_BITS-1:0] residual,
  input  logic                residual_first,
  input  logic                residual_last,
  input  logic [1:0]          residual_channel
);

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
  logic [BLOCK_SAMPLES-1:0] block_written = '0;
  logic [3:0]  queue_written = '0;
  logic [2:0]  queue_count;
  logic        reset_seen = 1'b0;

  gold_fmc_compressor gold (
    .clk, .rst_n, .test_enable, .start, .start_half, .start_keep, .start_blocks, .start_step, .start_tx,
    .start_seq, .start_tag, .start_firings, .start_saturated, .start_early, .read_slot, .read_data, .grp_ready,
    .busy (gold_busy), .done (gold_done), .read_enable (gold_read_enable), .read_channel (gold_read_channel),
    .read_addr (gold_read_addr), .grp_valid (gold_grp_valid), .grp_data (gold_grp_data),
    .grp_last (gold_grp_last), .grp_chan (gold_grp_chan), .grp_seg (gold_grp_seg), .grp_bits (gold_grp_bits),
    .grp_firings (gold_grp_firings), .grp_flags (gold_grp_flags), .grp_tx (gold_grp_tx),
    .grp_seq (gold_grp_seq), .grp_tag (gold_grp_tag)
  );

  gate_fmc_compressor gate (
    .clk, .rst_n, .test_enable, .start, .start_half, .start_keep, .start_blocks, .start_step, .start_tx,
    .start_seq, .start_tag, .start_firings, .start_saturated, .start_early, .read_slot, .read_data, .grp_ready,
    .busy (gate_busy), .done (gate_done), .read_enable (gate_read_enable), .read_channel (gate_read_channel),
    .read_addr (gate_read_addr), .grp_valid (gate_grp_valid), .grp_data (gate_grp_data),
    .grp_last (gate_grp_last), .grp_chan (gate_grp_chan), .grp_seg (gate_grp_seg), .grp_bits (gate_grp_bits),
    .grp_firings (gate_grp_firings), .grp_flags (gate_grp_flags), .grp_tx (gate_grp_tx),
    .grp_seq (gate_grp_seq), .grp_tag (gate_grp_tag)
  );

  assign queue_count = gold.u_framer.write_pointer - gold.u_framer.read_pointer;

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

  // Track which entries of the storage without reset were written since
  // power-up. The two copies power up with independent contents, so only
  // written entries can agree.
  always_ff @(posedge gold.datapath_clk) begin
    if (gold.u_block.store_write) begin
      block_written[gold.u_block.position[4:0]] <= 1'b1;
    end
    if (gold.u_framer.push) begin
      queue_written[gold.u_framer.write_pointer[1:0]] <= 1'b1;
    end
  end

  // Hold written entries equal from power-up on
  always_comb begin
    for (int i = 0; i < BLOCK_SAMPLES; i++) begin
      if (block_written[i]) begin
        assert (gold.u_block.block_store[i] == gate.u_block.block_store[i]);
      end
      if (gold.u_block.write_index >= 10'd32 || 10'(i) < gold.u_block.write_index) begin
        assert (block_written[i]);
      end
    end
    assert (!gold.u_block.read_active || block_written == '1);
    for (int i = 0; i < 4; i++) begin
      if (queue_written[i]) begin
        assert (gold.u_framer.queue[i] == gate.u_framer.queue[i]);
      end
      if (2'(2'(i) - gold.u_framer.read_pointer[1:0]) < queue_count) begin
        assert (queue_written[i]);
      end
    end
  end

  // Hold every register pair equal except the trace end flags, which must
  // agree only where a valid flag next to them is set
  always_comb begin
    if (reset_seen) begin
      assert (gold.u_clock_gate.u_cell.enable == gate.u_clock_gate.u_cell.enable);
      assert (gold.u_reader.half == gate.u_reader.half);
      assert (gold.u_reader.fetch_mask == gate.u_reader.fetch_mask);
      assert (gold.u_reader.fetch_word == gate.u_reader.fetch_word);
      assert (gold.u_reader.last_word == gate.u_reader.last_word);
      assert (gold.u_reader.outstanding == gate.u_reader.outstanding);
      assert (gold.u_reader.read_enable == gate.u_reader.read_enable);
      assert (gold.u_reader.read_channel == gate.u_reader.read_channel);
      assert (gold.u_reader.read_addr == gate.u_reader.read_addr);
      assert (gold.u_reader.arrival == gate.u_reader.arrival);
      assert (gold.u_reader.write_pointer == gate.u_reader.write_pointer);
      assert (gold.u_reader.sample_valid == gate.u_reader.sample_valid);
      assert (gold.u_reader.read_pointer == gate.u_reader.read_pointer);
      assert (gold.u_reader.odd_sample == gate.u_reader.odd_sample);
      assert (gold.u_reader.consume_mask == gate.u_reader.consume_mask);
      assert (gold.u_reader.sample_index == gate.u_reader.sample_index);
      assert (gold.u_reader.sample_pending == gate.u_reader.sample_pending);
      assert (gold.u_reader.last_sample == gate.u_reader.last_sample);
      assert (gold.busy == gate.busy);
      assert (gold.done == gate.done);

      assert (gold.u_block.write_valid == gate.u_block.write_valid);
      assert (gold.u_block.write_value == gate.u_block.write_value);
      assert (gold.u_block.write_first == gate.u_block.write_first);
      assert (gold.u_block.write_last == gate.u_block.write_last);
      assert (gold.u_block.write_channel == gate.u_block.write_channel);
      assert (gold.u_block.write_index == gate.u_block.write_index);
      assert (gold.u_block.block_sum == gate.u_block.block_sum);
      assert (gold.u_block.read_active == gate.u_block.read_active);
      assert (gold.u_block.read_index == gate.u_block.read_index);
      assert (gold.u_block.read_k == gate.u_block.read_k);
      assert (gold.u_block.read_channel == gate.u_block.read_channel);
      assert (gold.u_block.read_segment == gate.u_block.read_segment);
      assert (gold.u_block.read_segment_end == gate.u_block.read_segment_end);
      assert (!gold.u_block.read_active || gold.u_block.read_trace_end == gate.u_block.read_trace_end);
      assert (gold.u_block.mapped_valid == gate.u_block.mapped_valid);
      assert (gold.u_block.mapped_value == gate.u_block.mapped_value);
      assert (gold.u_block.mapped_k == gate.u_block.mapped_k);
      assert (gold.u_block.mapped_block_start == gate.u_block.mapped_block_start);
      assert (gold.u_block.mapped_frame_end == gate.u_block.mapped_frame_end);
      assert (!gold.u_block.mapped_valid || gold.u_block.mapped_trace_end == gate.u_block.mapped_trace_end);
      assert (gold.u_block.mapped_channel == gate.u_block.mapped_channel);
      assert (gold.u_block.mapped_segment == gate.u_block.mapped_segment);

      assert (gold.u_coder.code_valid == gate.u_coder.code_valid);
      assert (gold.u_coder.code_bits == gate.u_coder.code_bits);
      assert (gold.u_coder.code_length == gate.u_coder.code_length);
      assert (gold.u_coder.code_frame_end == gate.u_coder.code_frame_end);
      assert (!gold.u_coder.code_valid || gold.u_coder.code_trace_end == gate.u_coder.code_trace_end);
      assert (gold.u_coder.code_channel == gate.u_coder.code_channel);
      assert (gold.u_coder.code_segment == gate.u_coder.code_segment);

      assert (gold.u_packer.pending == gate.u_packer.pending);
      assert (gold.u_packer.fill == gate.u_packer.fill);
      assert (gold.u_packer.frame_bits == gate.u_packer.frame_bits);
      assert (gold.u_packer.spill == gate.u_packer.spill);
      assert (gold.u_packer.spill_bits == gate.u_packer.spill_bits);
      assert (gold.u_packer.spill_channel == gate.u_packer.spill_channel);
      assert (gold.u_packer.spill_segment == gate.u_packer.spill_segment);
      assert (gold.u_packer.spill_trace_end == gate.u_packer.spill_trace_end);

      assert (queue_count <= 3'd4);
      assert (!gold.u_framer.run || queue_count <= 3'd3);
      assert (gold.u_framer.write_pointer == gate.u_framer.write_pointer);
      assert (gold.u_framer.read_pointer == gate.u_framer.read_pointer);
      assert (gold.u_framer.run == gate.u_framer.run);
      assert (gold.u_framer.ready_returned == gate.u_framer.ready_returned);
      assert (gold.u_framer.credit == gate.u_framer.credit);
      assert (gold.u_framer.saturated == gate.u_framer.saturated);
      assert (gold.u_framer.early == gate.u_framer.early);
      assert (gold.u_framer.final_channel == gate.u_framer.final_channel);
      assert (gold.u_framer.final_sent == gate.u_framer.final_sent);
    end
  end

  // Reach a stale trace end in the block and in the coder
  always_comb begin
    if (reset_seen && rst_n) begin
      cover (gold.u_block.read_trace_end != gate.u_block.read_trace_end);
      cover (gold.u_block.mapped_trace_end != gate.u_block.mapped_trace_end);
      cover (gold.u_coder.code_trace_end != gate.u_coder.code_trace_end);
    end
  end

  // Compare every output after the first reset
  always_comb begin
    if (reset_seen) begin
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

endmodule
