// Deskew controller
module fmc_deskew (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       fire_next,
  input  logic [7:0] timeout,

  input  logic [3:0] sts_aligned,
  input  logic [3:0] sts_open,
  input  logic [3:0] sts_abandon,
  input  logic [3:0] sts_loss,
  input  logic [3:0] sts_lane_reset,

  output logic       ctl_release,
  output logic       ctl_abandon,

  output logic       timeout_event,
  output logic       fire_open_event,
  output logic       loss_event,
  output logic       lane_reset_event,
  output logic       firing_abandoned
);

  localparam logic [2:0] FIRE_GUARD = 3'd4;

  logic [3:0] open;
  logic [3:0] abandon;
  logic [3:0] loss;
  logic [3:0] lane_reset;

  logic [2:0] guard;
  logic       waiting;
  logic       tracking;
  logic [7:0] elapsed;
  logic       firing_live;
  logic       released;

  logic       guard_clear;
  logic       all_aligned;
  logic       any_aligned;
  logic       pass_abandon;
  logic       watch;
  logic       release_next;
  logic       timeout_next;
  logic       complete;

  // Register the group status except sts_aligned, which feeds the release flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= '0;
      abandon <= '0;
      loss <= '0;
      lane_reset <= '0;
    end else begin
      open <= sts_open;
      abandon <= sts_abandon;
      loss <= sts_loss;
      lane_reset <= sts_lane_reset;
    end
  end

  // Decide release, timeout and abandon
  assign guard_clear = guard == 3'd0;
  assign all_aligned = &sts_aligned;
  assign any_aligned = |sts_aligned;
  assign pass_abandon = (|abandon) && guard_clear && !fire_next;
  assign watch = waiting && guard_clear && !fire_next && !pass_abandon;
  assign release_next = watch && all_aligned;
  assign timeout_next = watch && !all_aligned && tracking && elapsed >= timeout;
  assign complete = firing_live && released && !(|open) && guard_clear;

  // Ignore group status for four cycles after a fire, because the groups
  // still show the firing that the fire has just ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard <= '0;
    end else if (fire_next) begin
      guard <= FIRE_GUARD;
    end else if (!guard_clear) begin
      guard <= guard - 3'd1;
    end
  end

  // Wait for alignment and time it from the first aligned group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      tracking <= 1'b0;
      elapsed <= '0;
    end else if (fire_next) begin
      waiting <= 1'b1;
      tracking <= 1'b0;
      elapsed <= '0;
    end else if (pass_abandon || release_next || timeout_next) begin
      waiting <= 1'b0;
      tracking <= 1'b0;
      elapsed <= '0;
    end else if (watch && tracking) begin
      if (elapsed != 8'hFF) begin
        elapsed <= elapsed + 8'd1;
      end
    end else if (watch && any_aligned) begin
      tracking <= 1'b1;
      elapsed <= 8'd1;
    end
  end

  // Count each abandoned firing once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      firing_live <= 1'b0;
      released <= 1'b0;
    end else if (fire_next) begin
      firing_live <= 1'b1;
      released <= 1'b0;
    end else if (pass_abandon || timeout_next || complete) begin
      firing_live <= 1'b0;
      released <= 1'b0;
    end else if (release_next) begin
      released <= 1'b1;
    end
  end

  assign fire_open_event = fire_next && (|open);
  assign timeout_event = timeout_next;
  assign loss_event = |loss;
  assign lane_reset_event = |lane_reset;
  assign firing_abandoned = firing_live && (fire_open_event || pass_abandon || timeout_next);

  // Drive release and abandon to all four groups from one flop each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_release <= 1'b0;
      ctl_abandon <= 1'b0;
    end else begin
      ctl_release <= release_next;
      ctl_abandon <= pass_abandon || timeout_next;
    end
  end

endmodule
