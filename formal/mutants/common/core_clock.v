// Core clock for multiclock proofs
module core_clock (
  output reg clk
);

  initial clk = 1'b0;

  // Toggle at every solver step
  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
