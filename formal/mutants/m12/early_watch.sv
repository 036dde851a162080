// Early read watch
module early_watch (
  input logic       clk,
  input logic [1:0] state,
  input logic       fire,
  input logic       abandon,
  input logic       head_valid,
  input logic       head_mark,
  input logic       head_gap
);

  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] RELEASED = 2'd3;

  logic early;

  assign early = abandon && !fire && head_valid;

  // Check that the condition never occurs, so that a failure is a trace to it
  always_comb begin
`ifdef WATCH_ARMED
    assert (!(state == ARMED && early && head_gap && !head_mark));
`else
    assert (!(state == RELEASED && early && head_gap));
`endif
  end

endmodule
