// Predictor cut at its outputs
module gold_fmc_predictor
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
  input  logic [1:0]           sample_channel,
  output logic                 sample_take,
  output logic                 residual_write,
  output logic [SUM_BITS-1:0]  residual,
  output logic                 residual_first,
  output logic                 residual_last,
  output logic [1:0]           residual_channel
);

  // Left undriven on purpose: the flow makes it a free input per step
  logic [SUM_BITS+5:0] any_output;

  // Take samples and give residuals at will
  always_ff @(posedge clk) begin
    {sample_take, residual_write, residual, residual_first, residual_last, residual_channel} <= any_output;
  end

endmodule
