// Core and lane clocks
module lane_clocks (
  output wire       core_clk,
  output wire       lane_clk,
  output wire [1:0] lane_phase,
  output wire       startup
);

  (* anyconst *) reg [1:0] phase;
  reg [1:0] count = 2'd0;
  reg [3:0] steps = 4'd0;

  always @($global_clock) begin
    count <= count + 2'd1;
    if (steps != 4'd15) begin
      steps <= steps + 4'd1;
    end
  end

  // Toggle core_clk every 5 ns step and lane_clk every two steps, with a free
  // fixed phase. An odd phase puts every lane rising edge on a core rising
  // edge, where each side samples the other's old value. An even phase puts
  // it halfway between two core edges.
  assign core_clk = count[0];
  assign lane_clk = count[1] ^ phase[1] ^ (phase[0] & count[0]);
  assign lane_phase = phase;
  assign startup = steps < 4'd8;

endmodule
