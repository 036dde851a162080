// Lane buffer cut at its core-side outputs
module gold_fmc_lane_buffer
  import fmc_pkg::*;
(
  input  logic                      lane_clk,
  input  logic                      lane_reset_n,
  input  logic                      core_reset_lane_n,
  input  logic                      test_enable,
  input  logic                      write_valid,
  input  logic                      write_mark,
  input  logic [LANE_WORD_BITS-1:0] write_word,

  input  logic                      core_clk,
  input  logic                      core_reset_n,
  input  logic                      read,
  output logic                      head_valid,
  output logic                      head_mark,
  output logic                      head_gap,
  output logic [LANE_WORD_BITS-1:0] head_word,
  output logic [LANE_PTR_BITS-1:0]  fill,
  output logic                      stopped
);

  // Left undriven on purpose: the flow makes it a free input per step
  logic [LANE_WORD_BITS+LANE_PTR_BITS+3:0] any_view;

  // Give the core side any view in every cycle
  always_ff @(posedge core_clk) begin
    {head_valid, head_mark, head_gap, head_word, fill, stopped} <= any_view;
  end

  // Keep the one relation that the buffer's read side builds in: a stopped
  // buffer shows no head word
  always_comb begin
    if (stopped) begin
      assume (!head_valid);
    end
  end

endmodule
