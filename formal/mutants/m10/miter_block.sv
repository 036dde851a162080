// Rice block buffer miter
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

  logic                   gold_mapped_valid, gate_mapped_valid;
  logic [SUM_BITS-1:0]    gold_mapped_value, gate_mapped_value;
  logic [RICE_K_BITS-1:0] gold_mapped_k, gate_mapped_k;
  logic                   gold_mapped_block_start, gate_mapped_block_start;
  logic                   gold_mapped_frame_end, gate_mapped_frame_end;
  logic                   gold_mapped_trace_end, gate_mapped_trace_end;
  logic [1:0]             gold_mapped_channel, gate_mapped_channel;
  logic [1:0]             gold_mapped_segment, gate_mapped_segment;
  logic                   reset_seen = 1'b0;

  gold_fmc_rice_block gold (
    .clk, .rst_n, .start, .run, .residual_write, .residual, .residual_first, .residual_last, .residual_channel,
    .mapped_valid (gold_mapped_valid), .mapped_value (gold_mapped_value), .mapped_k (gold_mapped_k),
    .mapped_block_start (gold_mapped_block_start), .mapped_frame_end (gold_mapped_frame_end),
    .mapped_trace_end (gold_mapped_trace_end), .mapped_channel (gold_mapped_channel),
    .mapped_segment (gold_mapped_segment)
  );

  gate_fmc_rice_block gate (
    .clk, .rst_n, .start, .run, .residual_write, .residual, .residual_first, .residual_last, .residual_channel,
    .mapped_valid (gate_mapped_valid), .mapped_value (gate_mapped_value), .mapped_k (gate_mapped_k),
    .mapped_block_start (gate_mapped_block_start), .mapped_frame_end (gate_mapped_frame_end),
    .mapped_trace_end (gate_mapped_trace_end), .mapped_channel (gate_mapped_channel),
    .mapped_segment (gate_mapped_segment)
  );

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

  // Compare every output after the first reset
  always_comb begin
    if (reset_seen) begin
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

endmodule
