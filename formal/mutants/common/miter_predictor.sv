// Predictor miter
module miter_predictor
  import fmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [STEP_BITS-1:0] start_step,
  input  logic                 run,
  input  logic                 sample_valid,
  input  logic                 sample_pending,
  input  logic [SUM_BITS-1:0]  sample,
  input  logic                 sample_first,
  input  logic                 sample_last,
  input  logic [1:0]           sample_channel
);

  logic                gold_sample_take, gate_sample_take;
  logic                gold_residual_write, gate_residual_write;
  logic [SUM_BITS-1:0] gold_residual, gate_residual;
  logic                gold_residual_first, gate_residual_first;
  logic                gold_residual_last, gate_residual_last;
  logic [1:0]          gold_residual_channel, gate_residual_channel;
  logic                reset_seen = 1'b0;

  gold_fmc_predictor gold (
    .clk, .rst_n, .start, .start_step, .run, .sample_valid, .sample_pending, .sample, .sample_first,
    .sample_last, .sample_channel,
    .sample_take (gold_sample_take), .residual_write (gold_residual_write), .residual (gold_residual),
    .residual_first (gold_residual_first), .residual_last (gold_residual_last),
    .residual_channel (gold_residual_channel)
  );

  gate_fmc_predictor gate (
    .clk, .rst_n, .start, .start_step, .run, .sample_valid, .sample_pending, .sample, .sample_first,
    .sample_last, .sample_channel,
    .sample_take (gate_sample_take), .residual_write (gate_residual_write), .residual (gate_residual),
    .residual_first (gate_residual_first), .residual_last (gate_residual_last),
    .residual_channel (gate_residual_channel)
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
    if (reset_seen && rst_n) begin
      assert (gold_sample_take == gate_sample_take);
      assert (gold_residual_write == gate_residual_write);
      assert (gold_residual == gate_residual);
      assert (gold_residual_first == gate_residual_first);
      assert (gold_residual_last == gate_residual_last);
      assert (gold_residual_channel == gate_residual_channel);
    end
  end

endmodule
