// Lane path early read
module lane_early
  import fmc_pkg::*;
(
  input  logic                       lane_valid,
  input  logic                       lane_mark,
  input  logic                       ctl_fire,
  input  logic                       ctl_release,
  input  logic                       ctl_abandon,
  input  logic                       half_valid,
  input  logic                       half_index,
  input  logic                       half_first,
  input  logic [LANE_CHANNELS-1:0]   half_keep,
  input  logic [GATE_START_BITS-1:0] gate_start,
  input  logic [GATE_BLOCK_BITS-1:0] gate_blocks,
  input  logic                       write_presented
);

  logic       core_clk;
  logic       lane_clk;
  logic [1:0] lane_phase;
  logic       startup;

  lane_clocks u_clocks (.core_clk, .lane_clk, .lane_phase, .startup);

  lane_path u_path (
    .core_clk, .lane_clk, .core_rst_n (!startup), .lane_rst_n (!startup), .lane_valid, .lane_mark,
    .ctl_fire, .ctl_release, .ctl_abandon, .half_valid, .half_index, .half_first, .half_keep,
    .gate_start, .gate_blocks, .write_presented,
    .sts_aligned (), .sts_open (), .sts_abandon (), .sts_loss (), .sts_lane_reset (), .sts_overflow ()
  );

  control_rules u_rules (.core_clk, .startup, .ctl_fire, .ctl_release, .ctl_abandon);

  bind gold_fmc_gate_reader early_watch u_watch (
    .clk, .state (state), .fire, .abandon, .head_valid, .head_mark, .head_gap
  );

endmodule
