// Release of the top's core reset synchronizer
module release_reset_sync (
  input  logic global_clk,
  input  logic clk,
  input  logic rst_n
);

  logic rst_sync_n;
  logic clk_q = 1'b0;
  logic sync_q = 1'b0;
  logic started = 1'b0;
  logic closed = 1'b0;

  gold_fmc_reset_sync dut (
    .clk, .rst_n,
    .test_mode  (1'b0),
    .rst_sync_n (rst_sync_n)
  );

  // Note each rising clock edge that samples the output low
  always_ff @(posedge global_clk) begin
    clk_q <= clk;
    sync_q <= rst_sync_n;
    started <= 1'b1;
    if (rst_sync_n) begin
      closed <= 1'b0;
    end else if (clk && !clk_q && !sync_q && started) begin
      closed <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The output rises only after such an edge
  always_comb begin
    if (started && rst_sync_n && !sync_q) begin
      assert (closed);
    end
  end

  always_comb begin
    cover (started && rst_sync_n && !sync_q);
  end

endmodule
