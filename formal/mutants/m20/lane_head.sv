// Lane buffer head while stopped
module lane_head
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
  input  logic                      read
);

  logic head_valid;
  logic stopped;

  gold_fmc_lane_buffer dut (
    .lane_clk, .lane_reset_n, .core_reset_lane_n, .test_enable, .write_valid, .write_mark, .write_word,
    .core_clk, .core_reset_n, .read, .head_valid, .stopped,
    .head_mark (),
    .head_gap  (),
    .head_word (),
    .fill      ()
  );

  always_comb begin
    assert (!(stopped && head_valid));
    cover (head_valid);
  end

endmodule
