// Counterexample port sequence
module replay_script (
  output wire        core_clk,
  output wire [3:0]  lane_clk,
  output wire        core_rst_n,
  output wire [3:0]  lane_rst_n,
  output wire [3:0]  lane_valid,
  output wire [3:0]  lane_mark,
  output wire        fire_strobe,
  output wire        reg_req,
  output wire        reg_write,
  output wire [7:0]  reg_addr,
  output wire [31:0] reg_wdata,
  output wire        checking
);

  // Count steps of 5 ns, so that step s is time 5s ns of the block simulation
  reg [9:0] s = 10'd0;

  always @($global_clock) begin
    if (s != 10'd1023) begin
      s <= s + 10'd1;
    end
  end

  wire lane_clk_early = s[1:0] == 2'd1 || s[1:0] == 2'd2;
  wire lane_clk_late = s[1:0] == 2'd2 || s[1:0] == 2'd3;
  wire lane0_reset = s >= 10'd202 && s < 10'd283;
  wire write_timeout = s >= 10'd74 && s < 10'd76;
  wire write_control = s >= 10'd82 && s < 10'd84;
  wire read_status = s >= 10'd232 && s < 10'd234;

  // Clocks: core_clk rises at 5 + 10k ns, lane_clk2 at 5 + 20k ns on a core_clk
  // edge, the other lane clocks at 10 + 20k ns
  assign core_clk = s[0];
  assign lane_clk = {lane_clk_late, lane_clk_early, lane_clk_late, lane_clk_late};

  // Resets rise at 340 ns, lane 0 is reset again from 1010 to 1415 ns
  assign core_rst_n = s >= 10'd68;
  assign lane_rst_n = {3'b111, !lane0_reset} & {4{s >= 10'd68}};
  assign lane_valid = {3'b111, !(s >= 10'd204 && s < 10'd284)} & {4{s >= 10'd72}};

  // Markers: lane 2 from 615 to 635 ns, the others from 840 to 860 ns
  assign lane_mark[2] = s >= 10'd123 && s < 10'd127;
  assign lane_mark[0] = s >= 10'd168 && s < 10'd172;
  assign lane_mark[1] = lane_mark[0];
  assign lane_mark[3] = lane_mark[0];

  // Fire from 500 to 510 ns
  assign fire_strobe = s >= 10'd100 && s < 10'd102;

  // DESKEW_TIMEOUT = 255 at 370 ns, CONTROL = 1 at 410 ns, STATUS read at 1160 ns
  assign reg_req = write_timeout || write_control || read_status;
  assign reg_write = write_timeout || write_control;
  assign reg_addr = write_timeout ? 8'h06 : write_control ? 8'h01 : 8'h07;
  assign reg_wdata = write_timeout ? 32'd255 : write_control ? 32'd1 : 32'd0;

  assign checking = s >= 10'd4;

endmodule
