// Core reset synchronizer window check
module window_reset_sync (
  input  logic global_clk,
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode
);

  logic gold_rst_sync_n;
  logic gate_rst_sync_n;
  logic clk_q = 1'b0;
  logic rst_q = 1'b0;
  logic started = 1'b0;
  logic closed = 1'b0;
  logic clk_rise;

  gold_fmc_reset_sync gold (
    .clk, .rst_n, .test_mode,
    .rst_sync_n (gold_rst_sync_n)
  );

  gate_fmc_reset_sync_late gate (
    .clk, .rst_n, .test_mode,
    .rst_sync_n (gate_rst_sync_n)
  );

  // Note each rising clock edge that samples the reset low
  assign clk_rise = clk && !clk_q;

  always_ff @(posedge global_clk) begin
    clk_q <= clk;
    rst_q <= rst_n;
    started <= 1'b1;
    if (rst_n) begin
      closed <= 1'b0;
    end else if (clk_rise && !rst_q && started) begin
      closed <= 1'b1;
    end
  end

  // Start in reset, and release only after a rising edge has sampled the
  // reset low, as the top's synchronizer does
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started && rst_n && !rst_q) begin
      assume (closed);
    end
  end

  // Outside the window from a reset fall to that edge the outputs agree,
  // and inside it the design's output is asserted
  always_comb begin
    if (started && (rst_n || closed)) begin
      assert (gold_rst_sync_n == gate_rst_sync_n);
    end
    if (started && !rst_n) begin
      assert (gold_rst_sync_n == test_mode);
    end
  end

  // Reach the window with the mutant's output still high
  always_comb begin
    cover (started && !rst_n && !test_mode && gate_rst_sync_n);
  end

endmodule
