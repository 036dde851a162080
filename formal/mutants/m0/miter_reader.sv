// Sample reader miter
module miter_reader
  import fmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_half,
  input  logic [3:0]  start_keep,
  input  logic [5:0]  start_blocks,
  input  logic        read_slot,
  input  logic [31:0] read_data,
  input  logic        sample_take
);

  logic                gold_read_enable, gate_read_enable;
  logic [1:0]          gold_read_channel, gate_read_channel;
  logic [9:0]          gold_read_addr, gate_read_addr;
  logic                gold_sample_valid, gate_sample_valid;
  logic                gold_sample_pending, gate_sample_pending;
  logic [SUM_BITS-1:0] gold_sample, gate_sample;
  logic                gold_sample_first, gate_sample_first;
  logic                gold_sample_last, gate_sample_last;
  logic [1:0]          gold_sample_channel, gate_sample_channel;
  logic                reset_seen = 1'b0;

  gold_fmc_sample_reader gold (
    .clk, .rst_n, .start, .start_half, .start_keep, .start_blocks, .read_slot, .read_data, .sample_take,
    .read_enable (gold_read_enable), .read_channel (gold_read_channel), .read_addr (gold_read_addr),
    .sample_valid (gold_sample_valid), .sample_pending (gold_sample_pending), .sample (gold_sample),
    .sample_first (gold_sample_first), .sample_last (gold_sample_last), .sample_channel (gold_sample_channel)
  );

  gate_fmc_sample_reader gate (
    .clk, .rst_n, .start, .start_half, .start_keep, .start_blocks, .read_slot, .read_data, .sample_take,
    .read_enable (gate_read_enable), .read_channel (gate_read_channel), .read_addr (gate_read_addr),
    .sample_valid (gate_sample_valid), .sample_pending (gate_sample_pending), .sample (gate_sample),
    .sample_first (gate_sample_first), .sample_last (gate_sample_last), .sample_channel (gate_sample_channel)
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

  // Compare every output after the first reset. The sample word has no
  // reset, so it is compared while it is valid.
  always_comb begin
    if (reset_seen && rst_n) begin
      assert (gold_read_enable == gate_read_enable);
      assert (gold_read_channel == gate_read_channel);
      assert (gold_read_addr == gate_read_addr);
      assert (gold_sample_valid == gate_sample_valid);
      assert (gold_sample_pending == gate_sample_pending);
      assert (gold_sample_first == gate_sample_first);
      assert (gold_sample_last == gate_sample_last);
      assert (gold_sample_channel == gate_sample_channel);
      assert (!gold_sample_valid || gold_sample == gate_sample);
    end
  end

endmodule
