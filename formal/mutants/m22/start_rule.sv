// Start rule of the half control
module start_rule
  import fmc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       fire,
  input  logic                       fire_first,
  input  logic                       fire_last,
  input  logic [LANE_CHANNELS-1:0]   fire_keep,
  input  logic [3:0]                 fire_tx,
  input  logic [SEQ_BITS-1:0]        fire_seq,
  input  logic [TAG_BITS-1:0]        fire_tag,
  input  logic [GATE_START_BITS-1:0] fire_gate_start,
  input  logic [GATE_BLOCK_BITS-1:0] fire_gate_blocks,
  input  logic [STEP_BITS-1:0]       fire_step,
  input  logic                       firing_complete,
  input  logic                       firing_abandon,
  input  logic                       firing_wrote,
  input  logic [LANE_CHANNELS-1:0]   saturated,
  input  logic [LANE_CHANNELS-1:0]   saturated_half,
  input  logic [1:0]                 writes_pending,
  input  logic                       read_slot,
  input  logic [31:0]                read_data,
  input  logic                       grp_ready
);

  logic                       busy;
  logic                       done;
  logic                       start;
  logic                       start_half;
  logic [LANE_CHANNELS-1:0]   start_keep;
  logic [GATE_BLOCK_BITS-1:0] start_blocks;
  logic [STEP_BITS-1:0]       start_step;
  logic [3:0]                 start_tx;
  logic [SEQ_BITS-1:0]        start_seq;
  logic [TAG_BITS-1:0]        start_tag;
  logic [FIRING_BITS-1:0]     start_firings;
  logic [LANE_CHANNELS-1:0]   start_saturated;
  logic                       start_early;
  logic                       reset_seen = 1'b0;

  // Wire the pair as the partition does
  gold_fmc_half_control u_half_control (
    .clk, .rst_n, .fire, .fire_first, .fire_last, .fire_keep, .fire_tx, .fire_seq, .fire_tag, .fire_gate_start,
    .fire_gate_blocks, .fire_step, .firing_complete, .firing_abandon, .firing_wrote, .saturated,
    .saturated_half, .writes_pending, .accumulating (), .accumulating_half (), .accumulating_first (),
    .accumulating_keep (), .accumulating_gate_start (), .accumulating_gate_blocks (), .busy, .done, .start,
    .start_half, .start_keep, .start_blocks, .start_step, .start_tx, .start_seq, .start_tag, .start_firings,
    .start_saturated, .start_early, .sts_free (), .sts_empty ()
  );

  gold_fmc_compressor u_compressor (
    .clk, .rst_n, .test_enable, .start, .start_half, .start_keep, .start_blocks, .start_step, .start_tx,
    .start_seq, .start_tag, .start_firings, .start_saturated, .start_early, .busy, .done, .read_slot,
    .read_enable (), .read_channel (), .read_addr (), .read_data, .grp_valid (), .grp_data (), .grp_last (),
    .grp_chan (), .grp_seg (), .grp_bits (), .grp_firings (), .grp_flags (), .grp_tx (), .grp_seq (),
    .grp_tag (), .grp_ready
  );

  // Start from a reset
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

  // Reach a start and a hand-back
  always_comb begin
    if (reset_seen && rst_n) begin
      cover (start);
      cover (busy && done);
    end
  end

  // Check that a start never meets a busy compressor
  always_comb begin
    if (reset_seen && rst_n) begin
      assert (!(start && busy));
    end
  end

endmodule
