// Counterexample replay
module replay_block;

  logic        core_clk;
  logic [3:0]  lane_clk;
  logic        core_rst_n;
  logic [3:0]  lane_rst_n;
  logic [3:0]  lane_valid;
  logic [3:0]  lane_mark;
  logic        fire_strobe;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        checking;
  logic        design_ack, mutant_ack;
  logic [31:0] design_rdata, mutant_rdata;

  replay_script u_script (
    .core_clk, .lane_clk, .core_rst_n, .lane_rst_n, .lane_valid, .lane_mark, .fire_strobe,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .checking
  );

  block_control #(.MUTANT (1'b0)) u_design (
    .core_clk, .core_rst_n, .lane_clk, .lane_rst_n, .lane_valid, .lane_mark, .fire_strobe,
    .fire_tx (4'd0), .fire_avg (4'd0), .reg_req, .reg_write, .reg_addr, .reg_wdata,
    .reg_ack (design_ack), .reg_rdata (design_rdata)
  );

  block_control #(.MUTANT (1'b1)) u_mutant (
    .core_clk, .core_rst_n, .lane_clk, .lane_rst_n, .lane_valid, .lane_mark, .fire_strobe,
    .fire_tx (4'd0), .fire_avg (4'd0), .reg_req, .reg_write, .reg_addr, .reg_wdata,
    .reg_ack (mutant_ack), .reg_rdata (mutant_rdata)
  );

  // Compare the register port once the reset has cleared both copies
  always_comb begin
    if (checking) begin
      assert (design_ack == mutant_ack);
      assert (design_rdata == mutant_rdata);
    end
  end

endmodule
