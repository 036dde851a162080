// Core reset synchronizer miter
module miter_reset_sync (
  input logic clk,
  input logic rst_n,
  input logic test_mode
);

  logic gold_rst_sync_n;
  logic gate_rst_sync_n;
  logic reset_seen = 1'b0;

  gold_fmc_reset_sync gold (
    .clk, .rst_n, .test_mode,
    .rst_sync_n (gold_rst_sync_n)
  );

  gate_fmc_reset_sync_late gate (
    .clk, .rst_n, .test_mode,
    .rst_sync_n (gate_rst_sync_n)
  );

  // Start from a reset that has seen a clock edge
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

  // Compare the output in every step after the first reset
  always_comb begin
    if (reset_seen) begin
      assert (gold_rst_sync_n == gate_rst_sync_n);
    end
  end

endmodule
