// Two Rice block buffers from a reset with any stored values
module miter_block
  import fmc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic                run,
  input  logic                residual_write,
  input  logic [SUM_BITS-1:0] residual,
  input  logic                residual_first,
  input  logic                residual_last,
  input  logic [1:0]          residual_channel
);

  logic                   started = 1'b0;
  logic [31:0]            written;
  logic [1:0]             valid;
  logic [1:0][15:0]       value;
  logic [1:0][3:0]        k;
  logic [1:0]             block_start;
  logic [1:0]             frame_end;
  logic [1:0]             trace_end;
  logic [1:0][1:0]        channel;
  logic [1:0][1:0]        segment;

  gold_fmc_rice_block a (
    .clk, .rst_n, .start, .run, .residual_write, .residual, .residual_first, .residual_last, .residual_channel,
    .mapped_valid (valid[0]), .mapped_value (value[0]), .mapped_k (k[0]), .mapped_block_start (block_start[0]),
    .mapped_frame_end (frame_end[0]), .mapped_trace_end (trace_end[0]), .mapped_channel (channel[0]),
    .mapped_segment (segment[0])
  );

  gold_fmc_rice_block b (
    .clk, .rst_n, .start, .run, .residual_write, .residual, .residual_first, .residual_last, .residual_channel,
    .mapped_valid (valid[1]), .mapped_value (value[1]), .mapped_k (k[1]), .mapped_block_start (block_start[1]),
    .mapped_frame_end (frame_end[1]), .mapped_trace_end (trace_end[1]), .mapped_channel (channel[1]),
    .mapped_segment (segment[1])
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Compare every output
  always_comb begin
    if (started) begin
      assert (valid[0] == valid[1]);
      assert (value[0] == value[1]);
      assert (k[0] == k[1]);
      assert (block_start[0] == block_start[1]);
      assert (frame_end[0] == frame_end[1]);
      assert (trace_end[0] == trace_end[1]);
      assert (channel[0] == channel[1]);
      assert (segment[0] == segment[1]);
    end
  end

  // Mark every entry written since the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (a.store_write) begin
      written[a.position[4:0]] <= 1'b1;
    end
  end

  // The coder's value comes only from written entries (fresh_block)
  always_comb begin
    if (started && rst_n && run && !start && a.read_active) begin
      assume (written[a.read_index]);
    end
  end

  // Inductive strengthening: every flop with a reset agrees, and so does
  // every entry written since the reset
  always_comb begin
    if (started) begin
      assert (a.write_valid == b.write_valid);
      assert (a.write_value == b.write_value);
      assert (a.write_first == b.write_first);
      assert (a.write_last == b.write_last);
      assert (a.write_channel == b.write_channel);
      assert (a.write_index == b.write_index);
      assert (a.block_sum == b.block_sum);
      assert (a.read_active == b.read_active);
      assert (a.read_index == b.read_index);
      assert (a.read_k == b.read_k);
      assert (a.read_channel == b.read_channel);
      assert (a.read_segment == b.read_segment);
      assert (a.read_segment_end == b.read_segment_end);
      assert (a.read_trace_end == b.read_trace_end);
      assert (a.mapped_valid == b.mapped_valid);
      assert (a.mapped_value == b.mapped_value);
      assert (a.mapped_k == b.mapped_k);
      assert (a.mapped_block_start == b.mapped_block_start);
      assert (a.mapped_frame_end == b.mapped_frame_end);
      assert (a.mapped_trace_end == b.mapped_trace_end);
      assert (a.mapped_channel == b.mapped_channel);
      assert (a.mapped_segment == b.mapped_segment);
      for (int entry = 0; entry < 32; entry++) begin
        if (written[entry]) begin
          assert (a.block_store[entry] == b.block_store[entry]);
        end
      end
    end
  end

  // Reach the last value of a block in both
  always_comb begin
    cover (started && rst_n && a.mapped_valid && a.mapped_frame_end);
  end

endmodule
