// Free predictor for the back-end scope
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

  // Take the stream from the miter's inputs. Both copies read the same
  // inputs, so they see one stream that is otherwise unconstrained.
  assign sample_take = miter_back_end.sample_take;
  assign residual_write = miter_back_end.residual_write;
  assign residual = miter_back_end.residual;
  assign residual_first = miter_back_end.residual_first;
  assign residual_last = miter_back_end.residual_last;
  assign residual_channel = miter_back_end.residual_channel;

endmodule

module gate_fmc_predictor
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

  assign sample_take = miter_back_end.sample_take;
  assign residual_write = miter_back_end.residual_write;
  assign residual = miter_back_end.residual;
  assign residual_first = miter_back_end.residual_first;
  assign residual_last = miter_back_end.residual_last;
  assign residual_channel = miter_back_end.residual_channel;

endmodule
