// Partition control rules
module control_rules (
  input logic core_clk,
  input logic startup,
  input logic ctl_fire,
  input logic ctl_release,
  input logic ctl_abandon
);

  logic [4:0] since_fire;

  always_ff @(posedge core_clk) begin
    if (startup) begin
      since_fire <= 5'd31;
    end else if (ctl_fire) begin
      since_fire <= 5'd0;
    end else if (since_fire != 5'd31) begin
      since_fire <= since_fire + 5'd1;
    end
  end

  // Restrict the control inputs to what the top can drive. The transmit
  // sequencer takes a strobe at most every 17 cycles. The deskew controller
  // never drives ctl_release and ctl_abandon together, and drives neither in
  // the cycle of ctl_fire nor in the 4 cycles after it (its guard).
  always_comb begin
    assume (!(ctl_fire && since_fire < 5'd16));
    assume (!(ctl_release && ctl_abandon));
    assume (!((ctl_release || ctl_abandon) && (ctl_fire || since_fire < 5'd4)));
  end

endmodule
