// Activation counts of the survivors in the design build
//
// Each count is the number of cycles out of reset in which a survivor's
// mutated line would take another value than the design's, so a trace that
// stays the same can be told from a mutation that never took effect.

module fmc_reader_activation (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] state,
  input logic       fire,
  input logic       abandon,
  input logic       head_valid,
  input logic       read_wanted
);

  longint count = 0;

  always @(posedge clk) begin
    if (rst_n && head_valid && read_wanted && !fire && abandon && state != 2'd0) count++;
  end

  final $display("ACTIVATION m12 %m %0d", count);

endmodule

module fmc_predictor_activation (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic       run,
  input logic       advance,
  input logic       sample_valid,
  input logic       sample_pending,
  input logic [4:0] stage_valid
);

  longint bubbles = 0;
  longint starved = 0;

  always @(posedge clk) begin
    if (rst_n && !start && advance && !stage_valid[2]) bubbles++;
    if (rst_n && !start && run && sample_pending && !sample_valid) starved++;
  end

  final begin
    $display("ACTIVATION m5 %m %0d", bubbles);
    $display("ACTIVATION m108 %m %0d", starved);
  end

endmodule

bind fmc_gate_reader fmc_reader_activation u_activation (.*);
bind fmc_predictor fmc_predictor_activation u_activation (.*);
